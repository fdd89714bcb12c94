Release 1.3, record runs of both grades
=======================================

Runs, side by side on 2026-12-27, each on a fresh clone of commit b088466
into an empty build folder, with an empty home folder and no other
environment than the tool paths:

* ``make signoff RECORD=1 THREADS=4 JOBS=7``, the 1.125 GHz grade, 88
  minutes;
* ``make signoff GRADE=1200 RECORD=1 THREADS=4 JOBS=7
  OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``, the 1.2 GHz grade, 89
  minutes.

::

   PASS hand-off manifest: 24 files, commit b088466 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit b088466 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS zomba_lane: 298 pins, size 65.556 x 113.04, obstruction layers LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
   PASS zomba_fe: 678 pins, size 632.988 x 241.38, obstruction layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   PASS outlines: both levels equal those of the 1.125 GHz build
   sign-off passed: zomba_lane, zomba_fe and the own checks

A first start of both runs, a minute earlier, was stopped during the
lanes' synthesis and both build folders emptied, because its environment
lacked the platform and kit paths that ``.ci/run`` sets; nothing of it is
used.

All four configurations are signed off, every power goal is met and every
own check passes at both grades. ``signoff/pending`` is empty. The runs
renewed the rows of ``zomba_lane`` and ``zomba_fe`` in ``runs/signoff.csv``
(the lane's are unchanged) and added those of ``zomba_lane_1200`` and
``zomba_fe_1200``.

The 1.125 GHz lane is release 1.2's lane: its RTL, synthesis and pins are
unchanged, and every figure of its sign-off equals that of runs/39. Both
grades' LEF views of both levels also equal release 1.2's (the comparison
run against the build of release 1.2's commit 5e4fc56, outside make). The
final DEFs have SHA-256 ``80299d09...`` (lane, the same as release 1.2's) and
``e09a7027...`` (top) at 1.125 GHz, and ``55cb10b0...`` and ``e0e15ec3...``
at 1.2 GHz.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.125 GHz
     - 1.2 GHz
   * - Lane setup at SS, hold at FF, sign-off
     - 0
     - +12.2 ps, +8.3 ps
     - +12.3 ps, +9.6 ps
   * - Top setup at SS, hold at FF, sign-off
     - 0
     - +52.4 ps, +9.3 ps
     - +25.8 ps, +9.0 ps
   * - Flat setup at SS, hold at FF
     - 0
     - +4.0 ps, +8.5 ps
     - +6.5 ps, +9.9 ps
   * - Lane placed (floorplan check), routed
     - band 56% to 60%
     - 58.9%, 60.4%
     - 56.3%, 57.8%
   * - Cells, lane synthesized and routed
     -
     - 27,497 and 30,553
     - 32,438 and 35,334
   * - Cells, top synthesized and routed
     -
     - 19,391 and 37,484
     - 19,386 and 38,396
   * - Hold buffers, share of cell area
     - under 10%
     - lane 2.08%, top 6.13%
     - lane 2.03%, top 7.46%
   * - SLVT share
     - at most 32%
     - lane 6.9%, top 3.4%
     - lane 6.3%, top 5.1%
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     - 492.2 ps
     - 521.7 ps
   * - Skew apart from the offsets, SS and FF
     - 100 ps
     - 32.7 ps, 26.7 ps
     - 53.4 ps, 40.1 ps
   * - MACRO_EARLY, worst pin against plan, SS and FF
     - 20 ps
     - 7.1 ps, 4.2 ps before the trim, 7.0 ps, 5.5 ps after
     - 28.9 ps, 20.1 ps before the trim, 17.7 ps, 7.6 ps after
   * - Lane power at TT in the workload
     - 13.0 mW; 12.87 mW at 1.2 GHz
     - 12.795 mW
     - 11.740 mW
   * - Chip power (memories estimated), the top's own cells
     - 280 and 13.0 mW; 268.9 and 12.85 mW at 1.2 GHz
     - 267.23 mW, 11.82 mW
     - 259.78 mW, 12.71 mW
   * - Static drop, lane and top
     - 1.0%, 2.0%
     - 0.40%, 1.02%
     - 0.27%, 1.03%
   * - Spare cells, lane and top
     - 1% to 2%
     - 1.40%, 1.40%
     - 1.46%, 1.39%
   * - Workload rate, history read address to path sum
     - 61.44 Msps, 12 cycles
     - 61.44 Msps, 10 cycles
     - 61.44 Msps, 10 cycles
   * - Mutants caught, all and in control, lane and top
     - 26 of 30 and 14 of 20
     - 28 and 16, 28 and 18
     - 28 and 16, 28 and 18
   * - Lines and branches covered, lane and top
     - 90%
     - 100% and 100%, 99.3% and 97.9%
     - 100% and 100%, 98.7% and 96.8%
   * - Scan chains
     - 18, shifted through
     - 18 of 1,833 to 2,846 flops, no error
     - the same

The mutant and coverage counts include the extra bench runs; the release run
counts the design's own bench alone.

Worst paths at sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``zomba_lane``
     - ``u_fd_filter.hist_q[67]`` to ``u_fd_filter.low_q_q[2][25]``
     - ``u_path_mac.high_q[2][12]`` to ``u_path_mac.high_q[2][13]``
       (scan input)
   * - ``zomba_fe``
     - ``u_path_engine.rec_delay[27]`` to ``u_path_engine.tap_base[9]``
     - ``gen_carrier[6].u_input_buffer.storage[4][31]`` to
       ``write_binary[0]`` (scan input)
   * - ``zomba_lane_1200``
     - ``u_cordic.direction_q[3][0]`` to ``u_cordic.y_q[4][19]``
     - ``u_fd_filter.hist_q[37]`` to ``u_fd_filter.hist_q[33]`` (scan
       input)
   * - ``zomba_fe_1200``
     - ``u_reset_fifo_core.stage2`` to
       ``gen_carrier[7].u_input_buffer.sample[19]``, the reset fan-out
       across the die
     - ``u_path_engine.u_rate_file.read_data[19]`` to
       ``advance_phase_rate[13]`` (scan input)

Against runs/45
---------------

The grade's lane now has release 1.2's pins. Against runs/45, whose lane had
the pins that the pin placer gave its own netlist, it loses 1.9 ps of setup
(+12.3 against +14.2 ps) and 0.5 ps of hold (+9.6 against +10.1 ps), and
draws 0.07 mW more (11.740 against 11.668 mW). It places at the same
56.3%, with hold buffers at the same 2.03% and 6.3% of SLVT against 6.4%. The top's build of
runs/47 with the roots placed and the earlier pins (a trial, not a record)
kept runs/45's lane: that lane, and the difference between the two trials'
lanes, is the pins alone. Every lane figure stays inside its limit and goal.

The top's own cells draw 12.71 mW against 12.00 mW in runs/45, 0.14 mW under
the goal of 12.85 mW, and the chip 259.78 mW against 258.46 mW. At 1.125 GHz
the top's own cells came down from release 1.2's 12.43 mW to 11.82 mW. The
tables by group are in ``doc/power.rst``.

Before its trim the grade's MACRO_EARLY was 28.9 ps off plan at SS, at the
four banks of carrier 0. The memory branch arrives flat, within 9 ps from
west to east, while the routed register tree comes about 25 ps later in the
west carriers than in the east, inside the tree's skew bound, so the
offsets of the west banks are larger. The trim corrects each pin, and the
offset is built 17.7 ps off plan at worst, with 2.3 ps to the limit. The
1.125 GHz top has no such gradient and is 7.1 ps off before the trim.

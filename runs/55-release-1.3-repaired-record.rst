Release 1.3, record runs of both grades after the repairs
=========================================================

Runs, side by side on 2026-12-28 from 03:20, each on a fresh clone of
commit 306b9a3 into an empty build folder, with an empty home folder and no
other environment than the tool paths:

* ``make signoff RECORD=1 THREADS=4 JOBS=7``, the 1.125 GHz grade, 104
  minutes;
* ``make signoff GRADE=1200 RECORD=1 THREADS=4 JOBS=7
  OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``, the 1.2 GHz grade, 104
  minutes.

::

   PASS hand-off manifest: 24 files, commit 306b9a3 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 4136 cells, 341.6 um2 = 6.69% of 5108.5 um2 cell area (limit under 10%)
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit 306b9a3 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 3498 cells, 288.0 um2 = 5.78% of 4986.2 um2 cell area (limit under 10%)
   PASS zomba_lane: 298 pins, size 65.556 x 113.04, obstruction layers LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
   PASS zomba_fe: 678 pins, size 632.988 x 241.38, obstruction layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   PASS outlines: both levels equal those of the 1.125 GHz build
   sign-off passed: zomba_lane, zomba_fe and the own checks

All four configurations are signed off, every power goal is met and every
own check passes at both grades. ``signoff/pending`` is empty. The runs
renewed the rows of all four configurations in ``runs/signoff.csv``
(e188449). The hand-off of each grade carries SDCs at its own period, which
its manifest check read. The final DEFs have SHA-256 ``f2f5bda3...`` (lane)
and ``30e6ee36...`` (top) at 1.125 GHz, and ``55cb10b0...`` (lane, the same
as runs/51's) and ``f6d2c67b...`` (top) at 1.2 GHz.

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
     - +14.7 ps, +10.1 ps
     - +12.3 ps, +9.6 ps
   * - Top setup at SS, hold at FF, sign-off
     - 0
     - +91.7 ps, +9.4 ps
     - +40.0 ps, +5.3 ps
   * - Flat setup at SS, hold at FF
     - 0
     - +7.2 ps, +10.1 ps
     - +6.4 ps, +9.9 ps
   * - Lane placed (floorplan check), routed
     - band 56% to 60%
     - 59.0%, 60.2%
     - 56.3%, 57.8%
   * - Cells, lane synthesized and routed
     -
     - 27,586 and 30,479
     - 32,438 and 35,334
   * - Cells, top synthesized and routed
     -
     - 19,475 and 38,163
     - 19,440 and 37,516
   * - Hold buffers, share of cell area
     - under 10%
     - lane 2.18%, top 6.69%
     - lane 2.03%, top 5.78%
   * - SLVT share
     - at most 32%
     - lane 6.8%, top 4.4%
     - lane 6.3%, top 4.8%
   * - ``clk_core`` insertion, flat at SS and FF
     - 595 ps at SS
     - 496.2 ps, 308.0 ps
     - 547.6 ps, 346.6 ps
   * - Mean ``clk_core`` arrival at the top's registers, SS and FF
     -
     - 476 ps, 288 ps
     - 529 ps, 327 ps
   * - Skew apart from the offsets, SS and FF
     - 100 ps
     - 32.8 ps, 30.3 ps
     - 34.2 ps, 30.5 ps
   * - MACRO_EARLY, worst pin against plan, SS and FF
     - 20 ps
     - 6.2 ps, 8.4 ps, the trim changing nothing
     - 10.0 ps, 13.9 ps before the trim, 6.5 ps, 9.8 ps after
   * - Lane power at TT in the workload
     - 13.0 mW; 12.87 mW at 1.2 GHz
     - 12.740 mW
     - 11.739 mW
   * - Chip power (memories estimated), the top's own cells
     - 280 and 13.0 mW; 268.9 and 12.85 mW at 1.2 GHz
     - 267.07 mW, 12.08 mW
     - 259.29 mW, 12.24 mW
   * - Static drop, lane and top
     - 1.0%, 2.0%
     - 0.32%, 1.02%
     - 0.27%, 1.02%
   * - Spare cells, lane and top
     - 1% to 2%
     - 1.40%, 1.38%
     - 1.46%, 1.41%
   * - Workload rate, history read address to path sum
     - 61.44 Msps, 12 cycles
     - 61.44 Msps, 10 cycles
     - 61.44 Msps, 10 cycles
   * - Mutants caught, all and in control, lane and top
     - 26 of 30 and 14 of 20
     - 27 and 16, 28 and 19
     - 27 and 16, 28 and 19
   * - Lines and branches covered, lane and top
     - 90%
     - 100% and 100%, 99.3% and 98.0%
     - 100% and 100%, 98.7% and 97.0%
   * - Scan chains
     - 18, shifted through
     - 18 of 1,833 to 2,849 flops, no error
     - the same

The mutant and coverage counts include the extra bench runs; the release
runs count the design's own bench alone.

Against runs/51
---------------

The 1.125 GHz lane's RTL is unchanged, but its synthesis weighs power by
the workload's activity at lane 0's ports, and the repaired top holds the
lanes' enables until the start, so the netlist differs from release 1.2's:
+2.5 ps of setup, +1.8 ps of hold and 0.055 mW less. The 1.2 GHz lane is
runs/51's, the same DEF. The 1.2 GHz top has +14.2 ps of setup and 3.7 ps
less hold (+5.3 ps against +9.0 ps), hold buffers at 5.78% against 7.46%,
26 ps more insertion (547.6 ps against 521.7 ps), and MACRO_EARLY 6.5 ps off
plan after the trim against 17.7 ps, with the roots placed again after the
tree (runs/54). Its own cells draw 12.24 mW against 12.71 mW. At 1.125 GHz
the top's own cells draw 12.08 mW against 11.82 mW. The top's mutants are
drawn afresh from the changed RTL (runs/53): top 101 is runs/51's top 100.

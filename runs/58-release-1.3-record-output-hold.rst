Release 1.3, record runs of both grades after the output hold and COMMIT repairs
===============================================================================

Runs, side by side on 2026-12-28, with an empty home folder and no other
environment than the tool paths, at 4 threads and 7 cores each:

* ``make signoff RECORD=1``, the 1.125 GHz grade;
* ``make signoff GRADE=1200 RECORD=1 OUTLINE_REFERENCE_BUILD=<the 1.125 GHz
  build>``, the 1.2 GHz grade.

The first pair ran from 08:32 on fresh clones of bc04849 into empty build
folders. Both lanes passed, and both tops failed the design check, whose
bench may hold 12 runs, on the 14 that the design's own bench then had::

   FAIL  design       13 of 14 items passed, 82 s
           fail bench/runs: 14 runs (at most 12)

The two new runs went back among the top's extra bench runs (05bcc5e), and
the runs were stopped. The second pair ran from 09:20 on the same clones,
pulled to 05bcc5e, in the same build folders. The content stamps found the
layout inputs unchanged: only the workload activity ran again, since its
stamp hashes ``design.json``, and every layout stage and view was kept. Each
run then took 88 minutes.

::

   PASS hand-off manifest: 24 files, commit 05bcc5e (clean), /work/rec1125/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 4186 cells, 337.0 um2 = 6.59% of 5111.3 um2 cell area (limit under 10%)
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit 05bcc5e (clean), /work/rec1200/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 5908 cells, 474.7 um2 = 8.89% of 5339.3 um2 cell area (limit under 10%)
   PASS outlines: both levels equal those of /var/cache/zomba-rec1125
   sign-off passed: zomba_lane, zomba_fe and the own checks

All four configurations are signed off, every power goal is met and every
own check passes at both grades. ``signoff/pending`` is empty. The runs
renewed the rows of all four configurations in ``runs/signoff.csv``. The
final DEFs have SHA-256 ``e9feb7dc...`` (lane) and ``e7000ace...`` (top) at
1.125 GHz, and ``1736dc9d...`` (lane) and ``f2a90eff...`` (top) at 1.2 GHz.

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
     - +18.6 ps, +6.0 ps
     - +12.4 ps, +9.0 ps
   * - Top setup at SS, hold at FF, sign-off
     - 0
     - +70.0 ps, +9.2 ps
     - +24.4 ps, +9.5 ps
   * - Flat setup at SS, hold at FF
     - 0
     - +12.1 ps, +10.0 ps
     - +4.9 ps, +9.4 ps
   * - Lane placed (floorplan check), routed
     - band 56% to 60%
     - 58.6%, 60.6%
     - 56.2%, 58.4%
   * - Cells, lane synthesized and routed
     -
     - 27,462 and 30,371
     - 32,317 and 35,503
   * - Cells, top synthesized and routed
     -
     - 19,385 and 39,083
     - 19,477 and 40,873
   * - Hold buffers, share of cell area
     - under 10%
     - lane 2.02%, top 6.59%
     - lane 2.33%, top 8.89%
   * - SLVT share
     - at most 32%
     - lane 6.8%, top 7.2%
     - lane 6.0%, top 5.4%
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     - 506.0 ps
     - 524.2 ps
   * - Skew apart from the offsets, SS and FF
     - 100 ps
     - 37.9 ps, 27.4 ps
     - 34.3 ps, 27.5 ps
   * - MACRO_EARLY, worst pin against plan, SS and FF, after the trim
     - 20 ps
     - 8.7 ps, 6.4 ps
     - 7.4 ps, 7.9 ps
   * - Lane power at TT in the workload
     - 13.0 mW; 12.87 mW at 1.2 GHz
     - 12.797 mW
     - 11.773 mW
   * - Chip power (memories estimated), the top's own cells
     - 280 and 13.0 mW; 268.9 and 12.85 mW at 1.2 GHz
     - 267.38 mW, 11.94 mW
     - 259.85 mW, 12.54 mW
   * - Static drop, lane and top
     - 1.0%, 2.0%
     - 0.39%, 1.02%
     - 0.42%, 1.02%
   * - Spare cells, lane and top
     - 1% to 2%
     - 1.41%, 1.38%
     - 1.46%, 1.32%
   * - Workload rate
     - 61.44 Msps
     - 61.44 Msps
     - 61.44 Msps
   * - Mutants caught by the design's own bench, all and in control, lane and top
     - 26 of 30 and 14 of 20
     - 28 and 16, 26 and 19
     - 28 and 16, 26 and 19
   * - Lines and branches covered, lane and top, with the extra runs
     - 90%
     - 100% and 100%, 99.3% and 98.0%
     - 100% and 100%, 98.7% and 97.0%
   * - Scan chains
     - 18, shifted through
     - 18 of 1,833 to 2,848 flops, no error
     - the same

The top's mutant count by its own bench is at the release bar: mutant 6, in
the COMMIT refusal, is caught by the extra run ``commit_in_reset`` alone,
and survivors 11 and 30 (all) and 101 (control) are those that the proofs in
``formal/`` call top 10, 30 and 100 (runs/57).

Against runs/55
---------------

Both lanes have new netlists. Their RTL differs only by the new assertion,
but the lane's synthesis weighs power by the workload's activity at lane 0's
ports, and the top now holds the lanes' ``rst_core_n`` from the power-up
release to the start. The 1.125 GHz lane has +3.9 ps of setup and 4.1 ps
less hold (+6.0 ps, in shift at FF; +7.5 ps in func) and draws 0.057 mW
more; flat hold across the hierarchy is +10.0 ps. The 1.2 GHz lane draws
0.034 mW more.

The 1.2 GHz top's hold buffers rose from 5.78% to 8.89% of its cell area,
and its own cells draw 12.54 mW against 12.24 mW. Counted by the register
that drives the first buffer of each chain, 975 chains start at the input
buffers' flops against 101 in runs/55, while the other groups stayed about
the same. The roots were placed as planned (the three controllers within
8 um of each other). We did not trace those paths further in this run; the
share stays under the limit. Setup at the 1.2 GHz top is +24.4 ps against
+40.0 ps, and flat setup +4.9 ps against +6.4 ps.

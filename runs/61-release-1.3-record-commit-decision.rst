Release 1.3, record runs of both grades after the repair of the COMMIT decision
================================================================================

Runs, side by side on 2026-12-28 from 15:35 to 17:08, with no other
environment than the tool paths, at 4 threads and 4 cores each, on clones of
a6707bd:

* ``make signoff RECORD=1``, the 1.125 GHz grade;
* ``make signoff GRADE=1200 RECORD=1 OUTLINE_REFERENCE_BUILD=<the 1.125 GHz
  build>``, the 1.2 GHz grade.

Each ran in the build folder of runs/58. The content stamps found the
lanes' inputs unchanged: the workload activity ran again and gave the same
file, and every lane stage and view was kept, so both lanes are runs/58's
(final DEF SHA-256 ``e9feb7dc...`` at 1.125 GHz and ``1736dc9d...`` at
1.2 GHz). Each top ran from synthesis to its views, then the sign-off
command ran on both levels and the own checks on the routed levels.

::

   PASS hand-off manifest: 24 files, commit a6707bd (clean), /work/rec1125/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 3562 cells, 287.9 um2 = 5.73% of 5022.5 um2 cell area (limit under 10%)
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit a6707bd (clean), /work/rec1200/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold-buffer area zomba_fe: 3666 cells, 298.5 um2 = 5.79% of 5157.6 um2 cell area (limit under 10%)
   PASS outlines: both levels equal those of /var/cache/zomba-rec1125
   sign-off passed: zomba_lane, zomba_fe and the own checks

All four configurations are signed off, every power goal is met and every
own check passes at both grades. ``signoff/pending`` is empty. The runs
renewed the tops' rows in ``runs/signoff.csv``; the lanes' rows came out
unchanged. The tops' final DEFs have SHA-256 ``bd032845...`` (1.125 GHz)
and ``767d259f...`` (1.2 GHz).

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
     - +53.5 ps, +9.7 ps
     - +54.9 ps, +9.1 ps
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
     - 19,683 and 37,934
     - 19,456 and 38,623
   * - Hold buffers, share of cell area
     - under 10%
     - lane 2.02%, top 5.73%
     - lane 2.33%, top 5.79%
   * - SLVT share
     - at most 32%
     - lane 6.8%, top 4.9%
     - lane 6.0%, top 6.0%
   * - ``clk_core`` insertion, flat, SS (FF)
     - 595 ps at SS
     - 483.8 ps (299.9 ps)
     - 499.0 ps (312.8 ps)
   * - Mean ``clk_core`` register arrival at the top, SS and FF
     -
     - 446 ps, 272 ps
     - 460 ps, 283 ps
   * - Skew apart from the offsets, SS and FF
     - 100 ps
     - 34.7 ps, 30.5 ps
     - 35.4 ps, 32.7 ps
   * - MACRO_EARLY, worst pin against plan, SS and FF, as kept
     - 20 ps
     - 9.3 ps, 9.2 ps (trimmed)
     - 14.1 ps, 7.9 ps (untrimmed)
   * - Lane power at TT in the workload
     - 13.0 mW; 12.87 mW at 1.2 GHz
     - 12.797 mW
     - 11.773 mW
   * - Chip power (memories estimated), the top's own cells
     - 280 and 13.0 mW; 268.9 and 12.85 mW at 1.2 GHz
     - 267.24 mW, 11.81 mW
     - 259.71 mW, 12.39 mW
   * - Static drop, lane and top
     - 1.0%, 2.0%
     - 0.39%, 1.03%
     - 0.42%, 1.02%
   * - Spare cells, lane and top
     - 1% to 2%
     - 1.41%, 1.40%
     - 1.46%, 1.36%
   * - Workload rate
     - 61.44 Msps
     - 61.44 Msps
     - 61.44 Msps
   * - Mutants caught by the design's own bench, all and in control, lane and top
     - 26 of 30 and 14 of 20
     - 28 and 16, 26 and 19
     - 28 and 16, 26 and 19
   * - Mutants caught with the extra runs, top
     -
     - 28 and 19
     - 28 and 19
   * - Lines and branches covered, lane and top, with the extra runs
     - 90%
     - 100% and 100%, 99.3% and 98.0%
     - 100% and 100%, 98.7% and 97.0%
   * - Scan chains
     - 18, shifted through
     - 18 of 1,833 to 2,849 flops, no error
     - the same

The top's mutant count by its own bench is at the release bar, as in
runs/58: survivors 11 and 30 (all) and 101 (control) are those that the
proofs in ``formal/`` call top 10, 30 and 100, and mutant 6, in the COMMIT
refusal, is caught by the extra run ``commit_in_reset`` alone.

Against runs/58
---------------

The tops' RTL differs by the register of the core reset in ``hclk``, and the
synthesis gave 298 more cells at 1.125 GHz and 21 fewer at 1.2 GHz. The
1.2 GHz top's hold buffers fell from 8.89% to 5.79% of its cell area, and
its setup slack rose from +24.4 to +54.9 ps; the 1.125 GHz top has 5.73%
against 6.59%, and +53.5 ps against +70.0 ps. Insertion fell by 22 and
25 ps. Neither change was traced to a cause beyond the new synthesis and
placement. The lanes, and so the flat timing across the hierarchy, which
the lanes bind, are as in runs/58.

At 1.2 GHz the macro clock trim measured the history banks 4.8 to 14.1 ps
earlier than plan at SS. Its trimmed layout came out 16.9 ps off at worst,
further than the 14.1 ps before it, so the stage kept the untrimmed layout,
as it is written to. Both are within the 20 ps limit.

The skew schedules ``doc/skew_schedule.rst`` and
``doc/skew_schedule_1200.rst`` were generated from these runs' clock check
tables, and the pictures in ``doc/images`` were drawn from their tops'
final DEFs.

The 1.2 GHz grade built with its plan's lane
============================================

Commit 1c4af4c lifts the bar on the ``xp`` and ``x1p`` sizes in the lane's
synthesis for ``GRADE=1200``, as the grade's plan decides. We ran ``make
signoff GRADE=1200 THREADS=4 JOBS=12`` on a fresh clone of that commit into
an empty build folder (75 minutes). Both levels were built from the RTL to
GDS at 833.33 ps, and the sign-off command and our own checks ran on them.
The lane passes 27 checks and the top 28, and every own check passes. Each
level fails on ``record`` alone, since ``runs/signoff.csv`` holds no row for
the grade's configurations, and the top fails ``levels`` because the lane's
run fails::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zomba_lane_1200: run once with --record, and commit it
   SIGNOFF FAIL zomba_lane_1200 (not signed off): 27 passed; failed: record
   FAIL  levels       0 of 1 items passed, 0 s
           fail zomba_lane: build/signoff/zomba_lane_1200/report.json says FAIL
   SIGNOFF FAIL zomba_fe_1200 (not signed off): 28 passed; failed: levels, record

No row was recorded, because the grade's closure is still to come, so the
grade is not signed off.

.. list-table:: Figures at 833.33 ps
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - synthesis
     - 32,438 cells
     - 19,386 cells
   * - placed (floorplan check), routed
     - 56.3%, 57.8% (4,056.9 um2)
     - cell area 5,210.3 um2
   * - setup at SS, hold at FF, sign-off
     - +14.2 ps, +10.1 ps
     - +26.8 ps, +7.2 ps
   * - threshold recovery, in its own extraction
     - +6.1 ps after 2,253 flip-flop and 4,394 logic swaps
     -
   * - SLVT, hold buffers
     - 6.4%, 2.03%
     - 5.0%, 9.98%
   * - power at TT in the workload
     - 11.668 mW
     - 258.46 mW in all (memories 153.1 mW, an estimate), own cells 11.998 mW
   * - flat, whole hierarchy
     - setup +6.2 ps at SS, hold +10.2 ps at FF
     -
   * - flat, across the boundary
     - setup +31.9 ps at SS (``u_path_engine.rec_first`` to ``u_lane_0/freq_q``)
     -
   * - insertion, skew apart from offsets
     -
     - 572.8 ps at SS, 41.5 ps at SS and 40.7 ps at FF
   * - MACRO_EARLY after the trim
     -
     - -77.2 to -53.2 ps at SS, -55.9 to -39.4 ps at FF, 16.8 and 8.9 ps
       off plan

Against the first layout of runs/44, the lane lost 262 um2 of placed area
and 1.32 mW, and the lane's equivalence checker proof, the sign-off
command's equiv check, the scan shift through all 18 chains, the four-state
reset run and the capture count all pass. Every power goal of the grade's
configurations passes (``goals``, 2 and 4 items).

Two figures moved toward their limits, and neither is traced:

* The top's hold buffers went from 362.0 to 520.1 um2, 9.98% of its cell
  area against under 10%. The clock tree stage's hold repair in mode shift
  found 1,383 failing endpoints against 1,067 on the first layout (worst
  -96.5 ps at an input buffer's write-pointer synchronizer) and inserted
  4,035 buffers against 2,743.
* The clock insertion at SS went from 511.7 to 572.8 ps, at
  ``u_lane_1/u_path_mac.low_q[3][4]``, against 595 ps.

Before its trim the top's MACRO_EARLY was 20.3 ps off plan at SS, over the
limit of 20 ps; the trim brought it to 16.8 ps. The sign-off command's equiv
check on the lane notes that 1,100 of 11,129 compare points rest on 20,000
random cycles; our own proof of the final lane against its RTL passes in
full.

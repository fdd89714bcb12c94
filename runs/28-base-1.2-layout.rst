Layout of the 1.2 base
======================

We built head's layout once, to have the figures of the base of release 1.2
with the flow as it now stands: the dont-use list in every stage that sizes
or inserts cells (runs/26) and the delay of the core clock controller's
registers ahead of its gate (runs/24). Commands, on a fresh clone of commit
21f7cdb into an empty build folder at 4 threads::

   make handoff THREADS=4 JOBS=4
   make -k own-checks check-floorplan check-dont-use lane-scan-shift top-scan-shift
   signoff run signoff/zomba_lane.toml --only slack,electrical,clocks -j 4 --out build/signoff/h12_lane
   signoff run signoff/zomba_fe.toml --only slack,electrical,clocks -j 4 --out build/signoff/h12_top

Both levels reached GDS and views in 9 minutes, and every step above exited
0. The later commits of this base change the bench's cases, the mutant
proofs, the power tables and documents, and no input of a layout stage.

Sign-off command::

   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        30 of 30 items passed, 131 s
   PASS  clocks       13 of 13 items passed, 268 s
   figures: period_ns=0.8889 setup_slack_ns=0.01428 hold_slack_ns=0.009207
   PASS  electrical   13 of 13 items passed, 907 s
   PASS  slack        42 of 42 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 1313 s
   figures: period_ns=0.8889 setup_slack_ns=0.070407 hold_slack_ns=0.009565

Own checks::

   PASS hold-buffer area zomba_lane: 882 cells, 73.5 um2 = 1.70% of 4318.5 um2 cell area (limit under 10%)
   PASS hold-buffer area zomba_fe: 4029 cells, 335.4 um2 = 6.55% of 5120.9 um2 cell area (limit under 10%)
   PASS SLVT share zomba_lane: 2877 of 29589 logic cells = 9.7% (limit 32%; LVT 14013, RVT 12699)
   PASS SLVT share zomba_fe: 1524 of 37835 logic cells = 4.0% (limit 32%; LVT 8425, RVT 27886)
   PASS clock insertion SS: 509.7 ps at u_lane_5/drain_count[0]$_SDFFE_PP0P_/CLK (limit 595 ps)
   PASS offset MACRO_EARLY SS: built -80.5 to -69.4 ps against plan -80 ps, worst 10.6 ps off at gen_carrier[7].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 44.7 ps across 32670 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -50.9 to -41.9 ps against plan -42 ps, worst 8.9 ps off at gen_carrier[6].u_history.gen_bank[1].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 36.0 ps across 32670 sinks apart from scheduled offsets (limit 100 ps)
   PASS flat timing setup SS, mode func: WNS 9.7 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold FF, mode func: WNS 9.7 ps (limit 0 ps; top routed, lane routed)
   XCHECK PASS: no unknown control output in 1300 samples after reset (limit 0)
   CAPTURE PASS: 4 captures, 2 pulses for each of 3 controllers
   OPEN: utilization 60.5% outside 56 to 60% (signoff/pending, zomba_lane_utilization)
   PASS dont-use zomba_lane: no barred cell among 29587 cells of build/zomba_lane/place/zomba_lane.def
   PASS dont-use zomba_fe: no barred cell among 54152 cells of build/zomba_fe/place/zomba_fe.def
   scan shift passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (runs/20)
     - 1.2 base, commit 21f7cdb
   * - Lane setup at SS, hold at FF (sign-off slack check)
     - +13.5 ps, +6.0 ps
     - +14.3 ps, +9.2 ps
   * - Top setup at SS, hold at FF (sign-off slack check)
     - +72.4 ps, +10.2 ps
     - +70.4 ps, +9.6 ps
   * - Flat setup at SS, hold at FF
     - +7.8 ps, +10.2 ps
     - +9.7 ps, +9.7 ps
   * - Skew apart from the offsets, SS and FF
     - 78.8 ps, 56.8 ps
     - 44.7 ps, 36.0 ps
   * - clk_core insertion, flat at SS
     - 504.2 ps
     - 509.7 ps
   * - Hold buffers, lane and top
     - 1.6%, 6.6%
     - 1.70%, 6.55%
   * - SLVT share, lane and top
     - 10.3%, 7.4%
     - 9.7%, 4.0%
   * - Cells, lane synthesized and routed
     - 26,843, 29,395
     - 26,843, 29,589
   * - Cells, top synthesized and routed
     - 19,384, 38,557
     - 19,410, 37,878
   * - Scan chains
     - 1,828 to 2,843 flops
     - 1,829 to 2,843 flops (``stat_clamp`` is now a scan register)

Lane hold at FF rose from +6.0 to +9.2 ps. runs/24 traced the 1.1 figure to
the capture clock of ``gain_q[15]``; we did not trace which path sets the
figure of this build.

Not run: the sign-off command as a whole (design, bench, gate-level runs,
equivalence, routing, DRC, LVS, power, static drop and the record), so head
is not signed off. The power figures of the base come from the 1.1 flow on
commit 89a9837 (runs/23), not from this build.

CI on the base
--------------

``.ci/run`` ran on a clean clone of commit d93e98b with an empty home
folder, with the machine otherwise idle, and exited 0 after 504 s. Its
sign-off bench runs give the coverage and mutant figures of the bench as
it is locked for release 1.2::

   zomba_lane  PASS coverage 3 of 3, PASS mutants 2 of 2: lines 100.0%, branches 100.0%, mutants 93.3%, control 85.0%
   zomba_fe    PASS coverage 3 of 3, PASS mutants 2 of 2: lines 99.3%, branches 97.9%, mutants 93.3%, control 90.0%

The top's mutant run, 502 s, is the longest step.

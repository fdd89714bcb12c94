Release 1.1, record run
=======================

Run: ``make signoff RECORD=1 THREADS=4 JOBS=4`` on a fresh clone of commit
42c9fe9 into an empty build folder, with an empty home folder and no other
environment than the tool paths, on 2026-12-21. It exited 0 after 169
minutes::

   PASS hand-off manifest: 24 files, commit 42c9fe9 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off passed: zomba_lane, zomba_fe and the own checks

The run rewrote ``runs/signoff.csv``. It took much longer than the 64
minutes of runs/12 because other jobs shared the machine: the sign-off
command took about 40 minutes on the lane and 88 on the top, most of it in
the top's 320 DRC windows, and the layouts about 25. A second fresh clone
built the same layouts in 16 minutes on a quieter machine.

The final DEFs of both levels, and the top's ECO-stage DEF, are byte for
byte those of the second clone and of the builds that the trials of runs/15
and runs/16 copied, so the trials ran on the released layouts.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, worst mode and corner
     - +13.5 ps
     - +72.4 ps
   * - Hold slack, worst mode and corner
     - +6.0 ps (shift at FF; +6.7 ps in func)
     - +10.2 ps
   * - Static drop
     - 0.30%
     - 1.34%
   * - Power in the workload
     - 14.0 mW
     - 312.0 mW
   * - Cells, synthesized and routed
     - 26,918 and 29,395
     - 19,390 and 38,557
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.3%, 97.9%
   * - Mutants caught, all and in control
     - 28 of 30, 15 of 20
     - 28 of 30, 17 of 20
   * - DRC violations
     - 0
     - 0

The survivors are the twelve of runs/10 and runs/14 under the same numbers.

Own checks
----------

::

   PASS hold-buffer area zomba_lane: 789 cells, 66.9 um2 = 1.60% of 4179.6 um2 cell area (limit under 10%)
   PASS hold-buffer area zomba_fe: 4019 cells, 331.9 um2 = 6.59% of 5036.7 um2 cell area (limit under 10%)
   PASS SLVT share zomba_lane: 3029 of 29395 logic cells = 10.3% (limit 32%; LVT 11878, RVT 14488)
   PASS SLVT share zomba_fe: 2855 of 38557 logic cells = 7.4% (limit 32%; LVT 2729, RVT 32973)
   PASS clock insertion SS: 504.2 ps at u_lane_0/u_fd_filter.hist_q[55]$_DFF_P_/CLK (limit 595 ps)
   PASS offset MACRO_EARLY SS: built -87.1 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[7].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 78.8 ps across 32677 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -51.8 to -39.4 ps against plan -42 ps, worst 9.8 ps off at gen_carrier[5].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 56.8 ps across 32677 sinks apart from scheduled offsets (limit 100 ps)
   PASS flat timing setup SS, mode func: WNS 7.8 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold FF, mode func: WNS 10.2 ps (limit 0 ps; top routed, lane routed)
   PASS served paths SS: 25 paths in 3 pin groups
   PASS served paths FF: 25 paths in 3 pin groups
   PASS spare share zomba_lane: 1.42% of standard-cell area (band 1 to 2%)
   PASS spare share zomba_fe: 1.39% of standard-cell area (band 1 to 2%)
   XCHECK PASS: no unknown control output in 1300 samples after reset (limit 0)
   CAPTURE PASS: 4 captures, 2 pulses for each of 3 controllers
   utilization 58.6% (cells 4110.2 um2, spares 59.8 um2 of them, target 58%)
   channels 11.772 11.772 11.772 11.772 11.772 11.772 11.772 um (at most 12 um)
   scan shift passed

The trim stage of this build kept its trimmed layout: it took the worst
MACRO_EARLY pin from 12.2 ps (FF) to 9.8 ps by resizing three cells of the
branch::

   trim before: worst error SS 8.1 ps, FF 12.2 ps
   trim after: worst error SS 8.8 ps, FF 9.8 ps
   trim: the trimmed layout is kept

Against release 1.0
-------------------

Setup improved at both levels and the lane's hold slack fell from 10.1 to
6.0 ps. Skew apart from the offsets rose from 53.5 to 78.8 ps at SS, inside
the 100 ps limit, and the top's setup in mode shift fell from 244 to 150 ps.
The top's SLVT share rose from 4.4% to 7.4%. The README and the release note
give every target beside its 1.0 figure.

Not checked here: the trials of runs/15 and runs/16 and the mutant proofs
of runs/14 are not part of ``make signoff``.

Release run
===========

Run: ``make signoff RELEASE=1 THREADS=4 JOBS=4`` on a fresh clone of commit
717fc40, the commit tagged ``v1.0``, into an empty build folder, with an
empty home folder and no other environment than the tool paths, on
2026-12-21. It took 54 minutes. Unlike runs/12 it applies the sign-off
command's release bars, under which no item may be open, and it compares
every sign-off figure with ``runs/signoff.csv`` as runs/12 wrote it, instead
of writing the file. Commit 717fc40 differs from the commit of runs/12 only
in documents and run records.

The run exited 0 with::

   PASS hand-off manifest: 23 files, commit 717fc40 (clean), build/handoff/manifest.txt
   sign-off passed: zomba_lane, zomba_fe and the own checks

Sign-off command
----------------

The lane, then the top::

   PASS offset MACRO_EARLY SS: built -77.8 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[6].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 53.5 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -48.0 to -40.3 ps against plan -42 ps, worst 6.0 ps off at gen_carrier[0].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 40.0 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY SS: built -77.8 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[6].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 53.5 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -48.0 to -40.3 ps against plan -42 ps, worst 6.0 ps off at gen_carrier[0].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 40.0 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  equiv        5 of 5 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 48 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  crossings    5 of 5 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        30 of 30 items passed, 300 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  bench        16 of 16 items passed, 330 s
   PASS  power        4 of 4 items passed, 330 s
   PASS  ir           2 of 2 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  constrained  19 of 19 items passed, 504 s
   PASS  clocks       13 of 13 items passed, 504 s
   PASS  sdc          21 of 21 items passed, 504 s
   PASS  drc          3 of 3 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  rtl          6 of 6 items passed, 690 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  rtl          6 of 6 items passed, 102 s
   PASS  bench        18 of 18 items passed, 105 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 182 s
   PASS  grid         7 of 7 items passed, 312 s
   PASS  power        6 of 6 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  lvs          7 of 7 items passed, 1225 s
   PASS  crossings    8 of 8 items passed, 1286 s
   PASS  electrical   13 of 13 items passed, 1370 s
   PASS  parasitics   3 of 3 items passed, 1371 s
   PASS  slack        42 of 42 items passed, 1372 s
   PASS  corners      11 of 11 items passed, 1372 s
   PASS  macros       15 of 15 items passed, 1571 s
   PASS  clocks       16 of 16 items passed, 1819 s
   PASS  constrained  19 of 19 items passed, 1820 s
   PASS  exceptions   3 of 3 items passed, 1820 s
   PASS  sdc          23 of 23 items passed, 1820 s
   PASS  ir           2 of 2 items passed, 1972 s
   PASS  routing      6 of 6 items passed, 2037 s
   PASS  drc          3 of 3 items passed, 2051 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS clock insertion SS: 496.5 ps at u_lane_5/enable_q$_SDFF_PP0_/CLK (limit 595 ps)
   PASS offset MACRO_EARLY SS: built -77.8 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[6].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 53.5 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -48.0 to -40.3 ps against plan -42 ps, worst 6.0 ps off at gen_carrier[0].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 40.0 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS clock targets: 7 checks
   PASS flat timing setup SS, mode func: WNS 5.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold SS, mode func: WNS 24.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing setup FF, mode func: WNS 316.7 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold FF, mode func: WNS 10.2 ps (limit 0 ps; top routed, lane routed)

Both reports give ``release: true``. The record check passed 17 of 17
figures at each level, so the rebuild repeated the recorded figures within
2%. Compared with runs/12, both levels' final DEFs are identical, the GDS
files differ in their header dates only, the own checks printed the same
lines, and every sign-off figure but the bench's simulation time is the
same.

Own checks
----------

::

   PASS hold-buffer area zomba_lane: 772 cells, 64.3 um2 = 1.57% of 4109.6 um2 cell area (limit under 10%)
   PASS hold-buffer area zomba_fe: 4448 cells, 358.8 um2 = 7.31% of 4906.3 um2 cell area (limit under 10%)
   PASS SLVT share zomba_lane: 2986 of 28753 logic cells = 10.4% (limit 32%; LVT 10752, RVT 15015)
   PASS SLVT share zomba_fe: 1633 of 36971 logic cells = 4.4% (limit 32%; LVT 2219, RVT 33119)
   PASS clock insertion SS: 496.5 ps at u_lane_5/enable_q$_SDFF_PP0_/CLK (limit 595 ps)
   PASS offset MACRO_EARLY SS: built -77.8 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[6].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 53.5 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -48.0 to -40.3 ps against plan -42 ps, worst 6.0 ps off at gen_carrier[0].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 40.0 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS clock targets: 7 checks
   PASS flat timing setup SS, mode func: WNS 5.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold SS, mode func: WNS 24.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing setup FF, mode func: WNS 316.7 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold FF, mode func: WNS 10.2 ps (limit 0 ps; top routed, lane routed)
   XCHECK PASS: no unknown control output in 1300 samples after reset (limit 0)
   CAPTURE PASS: 4 captures, 2 pulses for each of 3 controllers
   zomba_lane: floorplan and scan targets met
   channels 11.772 11.772 11.772 11.772 11.772 11.772 11.772 um (at most 12 um)
   zomba_fe: floorplan and scan targets met
   scan shift passed

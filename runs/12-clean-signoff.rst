Clean-checkout sign-off
=======================

Run: ``make signoff RECORD=1 THREADS=4 JOBS=4`` on a fresh clone of commit
464a012 into an empty build folder, with an empty home folder and no other
environment than the tool paths, on 2026-12-21. It took 64 minutes: both
levels from the RTL to GDS and views (8 minutes), the hand-off, the sign-off
command on the lane (13 minutes) and on the top (40 minutes), and the own
checks. The layout program ran at 4 threads and the sign-off command at 4
cores. It exited 0 with::

   PASS hand-off manifest: 23 files, commit 464a012 (clean), build/handoff/manifest.txt
   sign-off passed: zomba_lane, zomba_fe and the own checks

An earlier attempt on commit 657940d was stopped by hand during the top's
sign-off and judged nothing; the lane had passed. The build of this run
repeated the layouts of runs/11 exactly (the same stage figures and the same
flat clock figures), which the content stamps and the fixed thread count
are meant to give.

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
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 20 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  lvs          7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  equiv        5 of 5 items passed, 82 s
   PASS  crossings    5 of 5 items passed, 98 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        30 of 30 items passed, 252 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  routing      6 of 6 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  bench        16 of 16 items passed, 376 s
   PASS  constrained  19 of 19 items passed, 377 s
   PASS  clocks       13 of 13 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 377 s
   PASS  sdc          21 of 21 items passed, 377 s
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  power        4 of 4 items passed, 538 s
   PASS  ir           2 of 2 items passed, 615 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  rtl          6 of 6 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  bench        18 of 18 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 171 s
   PASS  placement    4 of 4 items passed, 314 s
   PASS  crossings    8 of 8 items passed, 419 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  grid         7 of 7 items passed, 1286 s
   PASS  parasitics   3 of 3 items passed, 1503 s
   PASS  electrical   13 of 13 items passed, 1503 s
   PASS  slack        42 of 42 items passed, 1503 s
   PASS  corners      11 of 11 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  power        6 of 6 items passed, 1579 s
   PASS  clocks       16 of 16 items passed, 2010 s
   PASS  constrained  19 of 19 items passed, 2010 s
   PASS  exceptions   3 of 3 items passed, 2010 s
   PASS  sdc          23 of 23 items passed, 2011 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  routing      6 of 6 items passed, 2380 s
   PASS  macros       15 of 15 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 2418 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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

Figures of both runs (``runs/signoff.csv``, written by this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack at SS
     - +12.2 ps
     - +27.0 ps
   * - hold slack at FF
     - +10.1 ps
     - +9.6 ps
   * - setup slack in mode shift at SS
     - +4,300 ps
     - +244 ps
   * - static drop
     - 0.31%
     - 1.34%
   * - power in the workload
     - 13.9 mW
     - 310.9 mW
   * - die area
     - 7,410.5 um2
     - 152,791 um2
   * - synthesized, routed cells
     - 26,918, 28,753
     - 19,317, 36,971
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 17 of 20
   * - lines, branches covered
     - 100%, 100%
     - 99.3%, 97.9%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks
----------

::

   PASS hold-buffer area zomba_lane: 772 cells, 64.3 um2 = 1.57% of 4109.6 um2 cell area (limit under 10%)
   PASS hold-buffer area zomba_fe: 4448 cells, 358.8 um2 = 7.31% of 4906.3 um2 cell area (limit under 10%)
   PASS SLVT share zomba_lane: 2986 of 28753 logic cells = 10.4% (limit 32%; LVT 10752, RVT 15015)
   PASS SLVT share zomba_fe: 1633 of 36971 logic cells = 4.4% (limit 32%; LVT 2219, RVT 33119)
   PASS clk_core register sinks SS: 32012 in 9 blocks (top and 8 lanes expected)
   PASS clock insertion SS: 496.5 ps at u_lane_5/enable_q$_SDFF_PP0_/CLK (limit 595 ps)
   PASS offset MACRO_EARLY SS: built -77.8 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[6].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 53.5 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS clk_core register sinks FF: 32012 in 9 blocks (top and 8 lanes expected)
   clock insertion FF: 307.8 ps at u_lane_7/u_run_sync.stage1$_DFF_P_/CLK (judged at SS only)
   PASS offset MACRO_EARLY FF: built -48.0 to -40.3 ps against plan -42 ps, worst 6.0 ps off at gen_carrier[0].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 40.0 ps across 32050 sinks apart from scheduled offsets (limit 100 ps)
   PASS clock targets: 7 checks
   PASS flat timing setup SS, mode func: WNS 5.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold SS, mode func: WNS 24.4 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing setup FF, mode func: WNS 316.7 ps (limit 0 ps; top routed, lane routed)
   PASS flat timing hold FF, mode func: WNS 10.2 ps (limit 0 ps; top routed, lane routed)
   XCHECK PASS: no unknown control output in 1300 samples after reset (limit 0)
   CAPTURE PASS: 4 captures, 2 pulses for each of 3 controllers
   die 65.556 x 113.040 um, 7410 um2
   utilization 57.7% (cells 4049.3 um2, target 58%)
   scan flops 3657, plain flops kept by rule 9
   scan chains 0: 1829, 1: 1828
   zomba_lane: floorplan and scan targets met
   die 632.988 x 241.380 um, 152791 um2
   utilization 6.3% (cells 5037.1 um2)
   channels 11.772 11.772 11.772 11.772 11.772 11.772 11.772 um (at most 12 um)
   lanes 8, macros 35
   scan flops 5686, plain flops kept by rule 92
   scan chains 16: 2843, 17: 2843
   zomba_fe: floorplan and scan targets met
   chain 0 length 1829 inverts 1 checked 65 errors 0
   chain 1 length 1828 inverts 0 checked 66 errors 0
   scan shift passed
   chain 0 length 1829 inverts 1 checked 1079 errors 0
   chain 1 length 1828 inverts 0 checked 1080 errors 0
   chain 16 length 2843 inverts 1 checked 65 errors 0
   chain 17 length 2843 inverts 1 checked 65 errors 0
   functional clock clk_core ran 16535 cycles
   functional clock smp_clk ran 3584 cycles
   functional clock hclk ran 5820 cycles
   scan shift passed

The scan shift through the routed top printed a line for each of the 18
chains, all with 0 errors; chains 0, 1, 16 and 17 are shown.

Not run here: ``signoff run --release`` (runs/13), and the CI target set,
which ran on a clean clone of commit 657940d and passed in 11 minutes.

Release 1.1.1, record run
=========================

Run: ``make signoff RECORD=1 THREADS=4 JOBS=8`` on a fresh clone of commit
4c517a4 into an empty build folder, with no other environment than the tool
paths, on 2026-12-22. Paths below are relative to the build folder
(``build/``). It exited 0 after 134 minutes: the layouts of both levels,
the base and the change, took about 20, the sign-off command about 18 on
the lane and 87 on the top, and the own checks about 11::

   base zomba_lane: routed DEF equals release 1.1's
   zomba_lane LEF equals the base's
   base zomba_fe: routed DEF equals release 1.1's
   zomba_fe LEF equals the base's
   PASS hand-off manifest: 24 files, commit 4c517a4 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_rev1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off passed: zomba_lane_rev1, zomba_fe_rev1 and the own checks on them

The run rebuilt release 1.1 from its RTL to GDS at both levels, checked the
routed DEFs against release 1.1, made the metal-only change at both levels,
wrote the changed GDS and views, gathered the hand-off, ran the sign-off
command on both changed levels and ran the project's own checks on them. It
rewrote the rows of ``zomba_lane_rev1`` and ``zomba_fe_rev1`` in
``runs/signoff.csv``; the rows of release 1.1 are those of runs/17.

Base of release 1.1
-------------------

The rebuilt routed DEFs equal those of release 1.1 by the SHA-256 sums of
runs/17 that ``flow/rev1.mk`` holds::

   base zomba_lane: routed DEF equals release 1.1's
   base zomba_fe: routed DEF equals release 1.1's

``make handoff THREADS=4 JOBS=4`` on a fresh clone of tag ``v1.1`` (commit
fc5bf22), into an empty build folder on the same day, exited 0 after 17
minutes, and its final DEFs have the same sums::

   PASS hand-off manifest: 24 files, commit fc5bf22 (clean), build/handoff/manifest.txt
   57ccf5036408ff8a74d53c5a81fe23bed92d8e70847e5338b57910fa9bfd4266  zomba_lane/final/zomba_lane.def
   d51c1d2a05e9b4e03eae76c40e2b3ff60550e0bff53fc40eac202834d3c55422  zomba_fe/final/zomba_fe.def

The metal-only change
---------------------

The change stage found its registers and spares by query. Lane
(``rev1/zomba_lane/final/metal_eco.log``)::

   spare spare_g02_nor2_1, 14.5 um from its loads
   connect spare_g02_nor2_1/A: spare_g02_lo_2 -> _03650_
   connect spare_g02_nor2_1/B: spare_g02_lo_3 -> _03647_
   connect spare_g02_nor2_1/Y: open -> saturate_writing
   spare spare_g02_nor2_0, 14.8 um from its loads
   connect spare_g02_nor2_0/A: spare_g02_lo_0 -> _03665_
   connect spare_g02_nor2_0/B: spare_g02_lo_1 -> _30490_
   connect spare_g02_nor2_0/Y: open -> saturate_kept
   spare spare_g02_nand2_1, 15.1 um from its loads
   connect spare_g02_nand2_1/A: spare_g02_lo_2 -> saturate_writing
   connect spare_g02_nand2_1/B: spare_g02_lo_3 -> saturate_kept
   connect spare_g02_nand2_1/Y: open -> saturate_next_n
   spare spare_g02_inv_3, 13.7 um from its loads
   connect spare_g02_inv_3/A: spare_g02_lo_3 -> saturate_next_n
   connect spare_g02_inv_3/Y: open -> saturate_next
   spare spare_g02_dff_1, 12.0 um from its loads
   connect spare_g02_dff_1/D: spare_g02_lo_2 -> saturate_next
   connect spare_g02_dff_1/QN: open -> u_output_fifo.clamp_written
   connect _30617_/A: _03665_ -> u_output_fifo.clamp_written
   moved cells: none
   nets with new connections: _03647_, _03650_, _03665_, _30490_, saturate_kept, saturate_next, saturate_next_n, saturate_writing, spare_g02_lo_0, spare_g02_lo_1, spare_g02_lo_2, spare_g02_lo_3, u_output_fifo.clamp_written
   drc 0 wiring_faults 0

``_03650_`` is the QN net of ``fifo_core_run``, ``_03647_`` that of
``write_q``, ``_03665_`` that of ``stat_clamp`` and ``_30490_`` the D net of
``stat_overflow``. ``_30617_`` is the inverter that led from ``stat_clamp``
to the port's buffer. ``spare_g02_dff_1`` hangs on ``clknet_leaf_50__03667_``,
a leaf of the gated branch under the lane's clock gate, the same branch as
the output FIFO's core-side registers, so its clock pin did not move.

Top (``rev1/zomba_fe/final/metal_eco.log``)::

   connect spare_host0_inv_1/Y: open -> revision_bit_0
   moved cells: none
   nets with new connections: _09262_, revision_bit_0, spare_host0_lo_1
   drc 0 wiring_faults 0

The inverter takes bit 0's tie-low net ``_09262_`` and drives the ID read
mux in its place, so ID reads 0x5A4F_1101.

The paths through the changed cells at sign-off's corners, from the
stage's reports (``metal_eco.change_setup.rpt``, ``metal_eco.change_hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``spare_g02_dff_1`` to the port ``stat_clamp``
     - +111.7 ps
     - +77.7 ps
   * - into ``spare_g02_dff_1`` (setup from ``fifo_core_run``, hold from
       ``stat_clamp``)
     - +484.6 ps
     - +33.7 ps

At the top the changed path starts at a tie cell and is constant, so the
timer found no path through it. Both LEF abstracts equal those of release
1.1 line by line::

   zomba_lane LEF equals the base's
   zomba_fe LEF equals the base's

Sign-off of the changed levels
------------------------------

Both configurations keep the locked limits of release 1.1 and judge the
frozen items against the routed 1.1 DEF, copied before the change:

.. list-table::
   :header-rows: 1

   * - Item
     - ``zomba_lane_rev1``
     - ``zomba_fe_rev1``
   * - frozen: base_layers, placement, clock_tree, ports, pins, pin_order,
       outline
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved (goals, at most 0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 13
     - 3
   * - equiv, against the patched synthesis
     - 5 of 5
     - 6 of 6
   * - levels (the top read with the changed lane's views)
     - not applicable
     - 1 of 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1.1 (1.1)
     - Top 1.1.1 (1.1)
   * - Setup slack, worst mode and corner
     - +13.5 ps (+13.5)
     - +72.4 ps (+72.4)
   * - Hold slack, worst mode and corner
     - +6.0 ps, shift at FF; +6.7 ps in func (the same)
     - +10.2 ps (+10.2)
   * - Setup in mode shift at SS
     - +4,367 ps (not in the 1.1 record)
     - +150.2 ps (+150)
   * - Static drop
     - 0.30% (0.30%)
     - 1.34% (1.34%)
   * - Power in the workload
     - 14.028 mW (14.028)
     - 311.978 mW (311.977)
   * - Cells, synthesized and routed
     - 26,843 and 29,395 (26,918 and 29,395)
     - 19,384 and 38,557 (19,390 and 38,557)
   * - Timed endpoints
     - 14,663 (14,661)
     - 30,734 (30,734)
   * - Wire length
     - 106,669 um (106,597)
     - 481,047 um (481,044)
   * - Coverage, lines and branches
     - 100%, 100% (the same)
     - 99.3%, 97.9% (the same)
   * - Mutants caught, all and in control
     - 28 of 30, 17 of 20 (28, 15)
     - 28 of 30, 17 of 20 (the same)
   * - DRC violations
     - 0
     - 0

The synthesized cell counts are those of the patched RTL, which serves as
the reference netlist; the routed cells are the 1.1 cells, spares
included. The lane times two more endpoints than in 1.1; the data pin of
the wired spare flip-flop was tied low before the change.

The sign-off command drew the lane's mutants from the patched RTL, so its
numbers differ from those of 1.1. Lane 96 of this draw is the mutant of
runs/19 (``tag_q`` reset under ``u_path_mac.rst_n`` inverted) and is caught
by ``reset_core``. Two control mutants are proved equivalent by the
command. The survivors are lane 4 and 26 (all) and 94, 106 and 107
(control): 106 and 107 make the same changes as 105 and 106 of the 1.1
draw (``drain_count[2]`` stuck at 1, bit 3 of its reset value inverted),
whose proofs in runs/14 ended undecided, and 94 is the mutant that runs/19
argues. The top's survivors are 12, 26, 91, 100 and 109 as in 1.1.

The RTL check's note is unchanged from 1.1 in kind: 1,034 of the lane's
11,021 compare points rest on 20,000 random cycles. ``clamp_written`` is
listed as retimed there, because the spare flip-flop keeps its instance
name; the equiv check and the equivalence checker prove it.

Own checks on the changed levels
--------------------------------

``make rev1-own-checks`` runs the base's own checks with the release's
folder as build folder; ``rev1-equivalence`` and ``rev1-case-gates`` prove
the changed netlists and run the directed case on them, and their tests show
each failing on the 1.1 netlists::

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
   PASS spare wiring zomba_lane: 5 used (1 nand2, 2 nor2, 1 inv, 1 dff), 523 free
   PASS spare wiring zomba_fe: 1 used (1 inv), 703 free
   XCHECK PASS: no unknown control output in 1300 samples after reset (limit 0)
   CAPTURE PASS: 4 captures, 2 pulses for each of 3 controllers
   utilization 58.6% (cells 4110.2 um2, spares 59.8 um2 of them, target 58%)
   channels 11.772 11.772 11.772 11.772 11.772 11.772 11.772 um (at most 12 um)
   chain 0 length 1829 inverts 1 checked 65 errors 0
   chain 1 length 1828 inverts 0 checked 66 errors 0
   scan shift passed
   chain 0 length 1829 inverts 1 checked 1079 errors 0
   ...
   chain 16 length 2843 inverts 1 checked 65 errors 0
   chain 17 length 2843 inverts 1 checked 65 errors 0
   scan shift passed
   equivalence: zomba_lane, metal revision 1
   equivalence: zomba_fe, metal revision 1
   lane equivalence: failed on the bad input, as it must
   top equivalence: failed on the bad input, as it must
   lane netlist rev1/zomba_lane/final/zomba_lane.v under the top's RTL
   saturated outputs dropped for carriers 0x80: OVERFLOW 0x80, SATURATE 0x7f
   saturated outputs written for carriers 0x80: OVERFLOW 0x00, SATURATE 0xff
   3508 checks, 0 failed
   top netlist rev1/zomba_fe/final/zomba_fe.v
   saturated outputs dropped for carriers 0x80: OVERFLOW 0x80, SATURATE 0x7f
   saturated outputs written for carriers 0x80: OVERFLOW 0x00, SATURATE 0xff
   3508 checks, 0 failed
   PASS directed case on netlists
   CHECK FAILED at 16007000 ps: carrier 7: SATURATE set by saturated outputs dropped at its full output FIFO (OVERFLOW 0x80, SATURATE 0xff)
   directed case on the 1.1 netlists: failed on the bad input, as it must

In the directed case carrier 7's FIFO is the one stalled; SATURATE 0x7f
after the drops comes from the other seven carriers, whose saturated
samples are written. The floorplan check reads the placement, which the
change keeps, so its utilization is the base's. The lane's scan shift ran
through the changed netlist, with chains of 1,829 and 1,828 flops as in
1.1: ``clamp_written`` is on no chain.

The changed netlists were proved equal to the patched synthesis and run
against the patched bench in the sign-off command's gatesim; the directed
case above ran on them once more with the lane netlist under the top's RTL
and with the top's netlist.

Spare cells
-----------

After the record run, ``make spare-cells-doc SPARE_RUN="runs/20 (commit
4c517a4)"`` wrote ``doc/spare_cells.rst`` from the changed levels: 5 of the
lane's 528 spares and 1 of the top's 704 are used. ``make top-picture``
drew the same picture as that of 1.1, since no change shows at its scale.

Not checked here
----------------

* The mutant proofs of runs/14 and the trials of runs/15 and runs/16 are
  not part of ``make signoff``.
* The sign-off command's DRC deck ran on windows it draws (36 of the lane's
  84 and 320 of the top's 1,600), as in 1.1; the windows over the change
  were not chosen.
* The top's timing at sign-off reads the lane by its Liberty views of the
  changed lane; the flat timing of the own checks reads both routed levels.

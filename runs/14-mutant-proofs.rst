Mutant survivors against formal equivalence
===========================================

Runs, on 2026-12-21, on the RTL of commit 24220ab (the metal revision field
of the ID register)::

   signoff run signoff/zomba_lane.toml --only lock,design,bench,mutants -j 4 --out build/lane
   signoff run signoff/zomba_fe.toml --only lock,design,bench,mutants -j 4 --out build/top
   python3 formal/prove.py formal/NAME.toml --work build/formal
   make test-mutant-proofs BUILD=build

The draws ran on the working tree before that commit, with the same RTL, and
left the twelve survivors of the record "Mutant survivors after the second
review" under the same numbers and with the same changes: lane 4, 26, 94, 96,
105, 106 and 111, top 12, 26, 91, 100 and 109. No survivor lies in the new
metal revision module. The mutants of the top that sit in a lane (26 and
91) are compared on the lane's RTL, which every lane copy shares.

Set-up
------

Each survivor has a config in ``formal/``. It names the module, the edits
that make the mutated copy from the RTL at run time (each edit must match
its line exactly once, so a moved line stops the run), the clocks, the
resets and the verdict that the proof must reach. ``formal/prove.py`` builds
a miter of the two copies with shared inputs, every register starting at
zero, the resets asserted for the first four edges of each clock and free
from then on, and one assertion that all outputs are equal at every step.
The clocks are inputs sampled at a global step (Yosys ``clk2fflogic``), so
the latch of each clock gate is modelled as written. ABC's signal
correspondence, then PDR, either proves the miter or finds a difference
within the config's budget. A bounded search is no proof, and a config
that uses one says so. An undecided run names the PDR frame it had reached,
so no difference exists within fewer steps, and every clock edge takes at
least one step.

With the module's own inputs free, the lane survivors stay undecided, and
the three top survivors outside the lane differ at their module's ports at
once. These were repeated inside the RTL that drives the module in the top,
and so were the tag and FIFO survivors of the lane:

* ``host_in_top.sv``, the AHB slave driving the host bridge. The bus follows
  AHB-Lite: hready is low while the slave holds hreadyout low.
* ``buffers_in_top.sv``, the eight input buffers with the start condition
  and reset synchronizers of the top, carrier 6 mutated.
* ``lane_in_top.sv``, a lane behind the top's reset synchronizers, with
  these rules (``core_clock.vh``, ``clock_ratio.vh``, ``lane_rules.vh``):
  clk_core toggles at every step, each sample period holds four or five
  clk_core rising edges, the record and configuration inputs change only as
  clk_core rises, and cfg_enable equals the lane's enable register at a
  first record (the lane's own input check). The mutated copy takes the
  path MAC's rounded products from the original, and these are free values.
  This is sound because none of these mutants reaches the datapath up to
  those products or the gated clock, so both copies would compute the same
  products.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Tool
     - Verdict as printed
     - Outcome
     - What was run
   * - lane 4
     - ``drain_count != 0`` stuck at 1 in gate_enable, so the clock gate
       never closes
     - Yosys, ABC
     - Property UNDECIDED (300 s, frame 16)
     - argued, not proved
     - ``lane_004``: lane ports
   * - lane 26
     - the drain count reloads in every cycle, so the gate never closes
     - Yosys, ABC
     - Property UNDECIDED (300 s, frame 16)
     - argued, not proved
     - ``lane_026``: lane ports
   * - lane 94
     - the output FIFO's stat_overflow loses its reset
     - Yosys, ABC
     - lane ports: Property UNDECIDED (300 s, frame 11); in the top's reset
       wiring: Output 0 of miter was asserted in frame 73
     - argued, not proved: the difference did not reappear in simulation
     - ``lane_094``: lane ports; ``lane_094_in_top``: bounded search, 400 s
   * - lane 96
     - tag stage 13 keeps its tag through a core reset
     - Yosys, ABC
     - lane ports: Property UNDECIDED (300 s, frame 16); in the top's reset
       wiring: Output 0 of miter was asserted in frame 55
     - argued, not proved: the difference did not reappear in simulation
     - ``lane_096``: lane ports; ``lane_096_in_top``: bounded search, 400 s
   * - lane 105
     - drain_count[2] stuck at 1, so the gate never closes
     - Yosys, ABC
     - Property UNDECIDED (300 s, frame 16)
     - argued, not proved
     - ``lane_105``: lane ports
   * - lane 106
     - bit 3 of the drain count's next value inverted, the reset value
       included
     - Yosys, ABC
     - Property UNDECIDED (300 s, frame 12)
     - argued, not proved
     - ``lane_106``: lane ports
   * - lane 111
     - enable_q stuck at 1, so the gate never closes
     - Yosys, ABC
     - Property UNDECIDED (300 s, frame 16)
     - argued, not proved
     - ``lane_111``: lane ports
   * - top 12
     - core_req_addr[11] of the host bridge stuck at 0
     - Yosys, ABC
     - bridge ports: Output 0 of miter was asserted in frame 14; with the
       AHB slave: Property proved (0.3 s)
     - proved, under the AHB-Lite rule on hready
     - ``top_012``, ``top_012_in_top``
   * - top 26
     - tag stage 12 of u_lane_2 resets to a valid tag with neither first
       nor last
     - Yosys, ABC
     - lane ports: Property UNDECIDED (300 s, frame 13); in the top's reset
       wiring: Property UNDECIDED (600 s, frame 45)
     - argued, not proved
     - ``top_026``: lane ports; ``top_026_in_top``
   * - top 91
     - the reset write of tag stage 11 of u_lane_1 never enabled
     - Yosys, ABC
     - lane ports: Property UNDECIDED (300 s, frame 16); in the top's reset
       wiring: Property UNDECIDED (600 s, frame 49)
     - argued, not proved
     - ``top_091``: lane ports; ``top_091_in_top``
   * - top 100
     - input buffer 6 marks itself started without waiting for a pop
     - Yosys, ABC
     - buffer ports: Output 0 of miter was asserted in frame 25; eight
       buffers: Property UNDECIDED (900 s, frame 27)
     - argued, not proved
     - ``top_100``, ``top_100_in_top``
   * - top 109
     - host_rf_path loads the request address in every cycle
     - Yosys, ABC
     - core register ports: Output 0 of miter was asserted in frame 1
     - argued, not proved
     - ``top_109``

One survivor is proved: top 12. Its difference at the bridge's ports needs
a request address with bit 11 set, and with the AHB slave in front no
request carries one. The first try of that proof found a difference where
hready rose while the slave still held hreadyout low, so the slave took a
new address during a core access. No AHB-Lite master does that, and the
rule was added as an assumption.

The differences at a module's own ports come from inputs that the top
never drives, or from inputs whose effect no port of the top shows: a start condition while the buffer itself is not primed (top 100), a
request address that changes without core_req_valid, at the first edge of a
core reset (top 109), and a request address with bit 11 set (top 12). None
of them can be made at the top's ports, so no bench case was written. By
our reading of the RTL, top 109's host_rf_path can still differ at the core
registers' ports in the top: the bridge loads a new address without
core_req_valid when a core reset comes in the cycle of a request. The path
engine reads host_rf_path only under a path-table request, and no proof
here contains the path engine.

Lane 94 and 96 differ in the lane model behind the top's reset wiring.
Lane 96's difference follows a core reset pulse of one step (half a
clk_core period) inside a short sample reset, close to records. We replayed
its inputs on both copies in Verilator (a scratch testbench, not kept), with
the real datapath in place of the free products, and the outputs stayed
equal. The difference is then either carried by the free products or an
effect of the model's sampling. Lane 94's difference was not replayed.
Neither mutant has a bench case, and both stay argued.

Checks of the set-up
--------------------

Two caught mutants, recorded as equivalent in ``formal/bad/``, must make
their proofs fail, and ``make test-mutant-proofs`` checks that they do::

   FAIL top_013_in_top: differs, recorded as equivalent
   mutant proof top_013_in_top: failed on the bad input, as it must
   FAIL top_092: differs, recorded as equivalent
   mutant proof top_092: failed on the bad input, as it must

Top 13 (caught by ``test=capture``) runs in the same set-up as top 12's
proof, AHB rule included, and found the difference in frame 21.
An undecided proof fails the target unless its config records it as
undecided, as top 100's first run in context did while it was recorded as
equivalent::

   FAIL top_100_in_top: undecided, recorded as equivalent

Open items:

* Eleven survivors are still argued, not proved. The lane survivors that keep
  the clock gate open (4, 26, 105, 106 and 111) change the clocking of the
  whole datapath, so the products cannot be shared, and the full lane was
  too large for PDR in the budget. An earlier bounded search of lane 111 at
  the lane's ports found no difference in 45 steps (600 s).
* The differences of lane 94 and 96 are not explained. ``--trace`` writes
  waves by a bounded run in sby, which did not finish on these two in the
  time of this run, so lane 96's inputs were read from ABC's counterexample
  instead. Both should be replayed with the bench's reset operations before
  the arguments of the earlier records are trusted.
* The rules of the lane and bus models are assumptions. The lane's input
  check is checked by the bench only, and the clock ratio follows the
  specified periods.
* ``make -j 4 mutant-proofs`` was not run as a whole; each config ran once
  by itself, with the command above. Its budgets and model builds add up to
  about two hours of single-core time.

The top's hold buffers and insertion at 1.2 GHz traced to the clock roots
=========================================================================

With the plan's lane (runs/45) the top's hold buffers rose to 9.98% of its
cell area and its clk_core insertion to 572.8 ps, against 362.0 um2 and
511.7 ps on the first layout at 833 ps (runs/44, the lane's synthesis bar
kept). We compared the two builds' databases stage by stage and reran the
top's clock tree stage on each placed top with a report of the shift-mode
hold misses ahead of their repair.

The lane is not the cause
-------------------------

The lifted bar does not reach the lane's clock path. Neither lane has an
``xp`` or ``x1p`` cell on it, and their trees and views differ by a few ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - runs/44 (bar kept)
     - runs/45 (bar lifted)
   * - Tree buffers
     - 235: BUFx4f 135, BUFx6f 84, BUFx8 12, BUFx16f 4
     - 227: BUFx4f 115, BUFx6f 102, BUFx8 4, BUFx16f 6
   * - Clock gates
     - 27, ICGx3 to ICGx8DC
     - 27, ICGx3 to ICGx8DC
   * - Levels, latency at the tree stage
     - 5, 176.2 to 188.8 ps
     - 4, 173.0 to 183.7 ps
   * - Views: clk_core insertion at SS over the slew table, pin capacitance
     - 155.5 to 189.8 ps, 8.95 fF
     - 149.2 to 182.8 ps, 9.61 fF

The lane's internal latency went down by about 6 ps. The rise of 61 ps at
``u_lane_1/u_path_mac.low_q[3][4]`` lies in the top's tree ahead of the lane
pin.

Cause
-----

The top's three clock controllers each merge a functional gate and a scan
gate in an OR that drives the root of their tree. Nothing placed these
cells, so the placer put them where their pins pulled. The core's gates and
OR came to 296.9 um in runs/44, 327.3 um in release 1.2 and 366.6 um in
runs/45, on a die 633 um wide, while the scan gates stayed beside the ports
at the middle of the north edge. The pin placer placed the lane's pins
anew for each netlist (295 of its 296 signal pins differ between runs/44
and runs/45, and all 296 between runs/44 and release 1.2), and the top's
placement, and with it the roots, followed.

* **Insertion.** The memory branch starts at a copy of the core's OR. From
  366.6 um it needed 13 levels instead of 12 to reach the memory at the far
  west end, and its latency rose from 313.4 to 352.9 ps at the tree stage.
  The offset of -80 ps is kept by delay cells ahead of the register tree,
  so five went in instead of three, and every clk_core register came 48 ps
  later (576.6 against 528.7 ps). The lanes hang on the same tree.
* **Hold buffers.** In shift, scan_clk reaches each tree through its scan
  gate, an ICGx1 that the repairs never see in mode func. The core's scan
  gate drove the wire to its root 134 um away (25.7 fF, 166 ps of slew, and
  87 ps in the OR behind it), the sample controller's only 93 um. The trees
  are aligned in mode func, so in shift the core's tree came about 60 ps
  after the sample tree and 87 ps after the bus tree. Ahead of its repair,
  the top had 1,364 shift-mode hold misses under the 10 ps margin against
  500 in mode func, among them 281 from ``u_ahb_regs`` to ``u_core_regs``
  and the write-pointer synchronizers of every input buffer (worst -68 ps)::

     u_clock_core.u_scan_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   25.65 fF  166.52   63.90   84.29 ^
     _20846_/Y (OR2x6_ASAP7_75t_SL)                                        86.72  171.02 ^
     ...
     gen_carrier[3].u_input_buffer.gen_sync[1].u_write_sync.stage1$_DFF_P_/CLK        458.15 ^
                                                                           -68.07   slack (VIOLATED)

Fix
---

The top's clock tree stage now places each controller's functional gate,
OR and scan gate side by side before the tree is built, at the middle of
the die in the channel between the lanes and the memory row: the core's at
316.5 um, the sample controller's 4 um west and the bus controller's 4 um
east, all at 149.0 um (``flow/cts.tcl``, ``clock_roots_place``). Each scan
gate then drives only its own OR, the scan and functional clocks cover the
same distance to the roots, and the memory branch starts from the middle.

At the tree stage, on each build's placed top:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - runs/44 placement, before
     - after
     - runs/45 placement, before
     - after
   * - Core root
     - 296.9 um, free
     - 316.5 um
     - 366.6 um, free
     - 316.5 um
   * - Memory branch latency
     - 313.4 to 317.1 ps
     - 313.4 to 317.1 ps
     - 352.9 to 356.3 ps
     - 323.6 to 327.1 ps
   * - Delay cells ahead of the register tree
     - 3
     - 3
     - 5
     - 4
   * - clk_core registers, mean
     - 528.7 ps
     - 528.7 ps
     - 576.6 ps
     - 529.6 ps
   * - Shift-mode hold repair
     - 1,067 endpoints, 2,743 buffers
     - 858, 2,358
     - 1,383 endpoints, 4,035 buffers
     - 851, 2,621
   * - Hold buffers after the stage
     - 228.3 um2
     - 188.8 um2
     - 341.1 um2
     - 212.5 um2

At sign-off
-----------

The grade's record run (runs/51) builds the roots as placed, with release
1.2's pins (runs/50). A trial of the roots alone on runs/45's placement
(commit bafe2bb, not a record) is given beside it:

.. list-table::
   :header-rows: 1

   * - Top at sign-off
     - Release 1.2 (runs/39)
     - runs/44
     - runs/45
     - Roots placed, runs/45's placement (trial)
     - 1.2 GHz, runs/51
     - 1.125 GHz, runs/51
   * - Hold buffers, share of cell area
     - 7.00%
     - 362.0 um2
     - 520.1 um2, 9.98%
     - 362.7 um2
     - 377.8 um2, 7.46%
     - 306.0 um2, 6.13%
   * - Shift-mode hold repair at the tree stage
     -
     - 1,067 endpoints, 2,743 buffers
     - 1,383, 4,035
     - 851, 2,621
     - 1,142, 2,914
     -
   * - clk_core insertion at SS
     - 530.1 ps
     - 511.7 ps
     - 572.8 ps
     - 510.6 ps
     - 521.7 ps
     - 492.2 ps
   * - Skew apart from the offsets, SS and FF
     - 36.5, 32.6 ps
     -
     - 41.5, 40.7 ps
     - 33.2, 31.4 ps
     - 53.4, 40.1 ps
     - 32.7, 26.7 ps
   * - MACRO_EARLY off plan before the trim, SS and FF
     -
     -
     - 20.3, 17.5 ps
     - 9.8, 8.9 ps
     - 28.9, 20.1 ps
     - 7.1, 4.2 ps
   * - MACRO_EARLY off plan after the trim, SS and FF
     - 14.8, 12.0 ps
     - 12.7, 9.2 ps
     - 16.8, 8.9 ps
     - 7.9, 8.9 ps
     - 17.7, 7.6 ps
     - 7.0, 5.5 ps

Each change was judged at the tree stage, as in the first table, at global
route and then on the whole sign-off run. At global route, by the stage's
own timing:

.. list-table::
   :header-rows: 1

   * - Top at global route
     - runs/45
     - Roots placed, trial
     - 1.2 GHz, runs/51
     - 1.125 GHz, runs/51
   * - Hold buffers
     - 519.7 um2
     - 362.0 um2
     - 377.6 um2
     - 305.7 um2
   * - Setup at SS, hold at FF
     - -7.2 ps, +10.0 ps
     - -10.7 ps, +10.1 ps
     - -6.1 ps, +10.1 ps
     - +41.1 ps, +10.1 ps

After detailed routing setup read +25.7, +6.2, +23.2 and +44.0 ps.

The hold buffers are back at release 1.2's share and the insertion under
release 1.2's. With release 1.2's pins the grade's register tree came out
about 25 ps later in the west carriers than in the east, which put
MACRO_EARLY 28.9 ps off plan before the trim at the four banks of carrier
0. The trim brings it to 17.7 ps, 2.3 ps inside the limit, and the release
note lists that margin as a risk. Its cause lies in the routed skew of the
register tree, within the tree builder's bound of 30 ps, not in the roots.

Clock tree since 1.0
====================

Skew apart from the scheduled offsets rose from 53.5 ps in release 1.0
(runs/12) to 78.8 ps in release 1.1 (runs/17) at SS, and the lane's hold
slack at FF fell from +10.1 to +6.0 ps. We rebuilt both releases and
compared their trees.

Runs, at 4 threads, on 2026-12-26:

* fresh clones of commit 464a012 (the build of runs/12) and of tag v1.1,
  each ``make lane-views top-final`` from the RTL, about 8 minutes each.
  The final DEFs of the 1.1 build equal those of release 1.1 by SHA-256
  (the sums that the flow of tag v1.1.1 checks);
* ``make check-clocks`` in both, which gave the records' figures again;
* ``make lane-gds`` and ``signoff run signoff/zomba_lane.toml --only slack``
  in both, which gave the lane's hold slack of both records again;
* three trials on copies of the 1.1 builds, described below;
* the 1.2 base, a clone of commit d96c33e with the dont-use list of runs/26
  (commits 8da9d8d and a99e064), from the RTL to the final top and ``make
  check-clocks``, before and after the fix (commit 0b54ed2).

Where the skew lies
-------------------

The skew figure is the spread of every clk_core register and every macro
clock pin less its planned offset, flat at SS. In both releases its low end
is the same five registers of the core clock controller
(``u_clock_core``: the two shift synchronizer stages, ``func_enable`` and
``pulse_count[1:0]``), and its high end is a lane register::

   1.0  min 443.0 u_clock_core.u_shift_sync.stage2$_DFF_P_/CLK, max 496.5 u_lane_5/enable_q$_SDFF_PP0_/CLK
   1.1  min 425.4 u_clock_core.u_shift_sync.stage2$_DFF_P_/CLK, max 504.2 u_lane_0/u_fd_filter.hist_q[55]$_DFF_P_/CLK

.. list-table:: Latency at SS, flat, in ps
   :header-rows: 1

   * - Sinks
     - 1.0
     - 1.1
     - 1.2 base
     - 1.2 base, fixed
   * - Five controller registers
     - 443.0
     - 425.4
     - 416.6
     - 496.8
   * - Earliest other sink
     - 463.9
     - 471.2
     - 465.1
     - 465.0
   * - Top registers, mean
     - 475.6
     - 478.8
     - 475.4
     - 476.1
   * - Lane registers, mean
     - 480.1
     - 493.3
     - 490.7
     - 491.2
   * - Latest sink
     - 496.5
     - 504.2
     - 509.0
     - 509.7
   * - Skew at SS
     - 53.5
     - 78.8
     - 92.4
     - 44.7
   * - Skew at SS without the five
     - 32.6
     - 33.0
     - 43.9
     - 44.7
   * - Skew at FF
     - 40.0
     - 56.8
     - 65.6
     - 36.0

Without the five registers the tree is as tight in 1.1 as in 1.0. The rise
is the gap between them and the rest: they moved 17.6 ps earlier, and the
lanes 13.2 ps later on average.

Cause
-----

The five registers sit on the clock root ahead of the core gate. The tree
builder hangs them on a chain of 16 buffers, sized to meet its own estimate
of the gated tree's latency. The macro clock stage then puts a delay cell
ahead of the gated tree when the macro pins are late against their
partners (HB2xp67 in 1.0, HB3xp67 in 1.1). That delays every register
behind the gate and every lane, and not the chain. Routing moves the two
sides apart again.

In 1.1 the top's register tree also came out coarser, so its estimate, and
the chain with it, was shorter, and its routed leaves were later:

.. list-table:: Top clk_core tree
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Sinks of the tree builder
     - 3,108
     - 3,159
   * - Buffers
     - 162
     - 126
   * - Register leaves, sinks per leaf (mean, largest)
     - 163 leaves, 19.3, 43
     - 117 leaves, 27.3, 63
   * - Cells from the port to a register behind the gate
     - 11 for all 3,095
     - 11 for 1,599, 12 for 1,547
   * - Skew of the tree builder's own estimate
     - 18.7 ps
     - 31.8 ps
   * - Its latency range
     - 242.8 to 433.9 ps
     - 245.9 to 423.0 ps

The 51 spare flops on clk_core are not what coarsened it. With all 96
spare flops of a copy of the 1.1 placed top taken off their clocks, the
tree builder still made 133 buffers for 3,108 sinks and estimated 28.8 ps,
so the 1.1 placement around the spare clusters is the cause. In the lane
the 72 spare flops joined 29 of the 59 register leaves, which stayed at
59, with one buffer fewer; 43 of the lane's 65 leaf nets now carry 64
sinks, against 42 in 1.0.

The trim stage has no part in the skew. It resized three cells of the macro
branch in 1.1, and the macro pins less their plan lie between 478.9 and
493.7 ps, inside the registers' range.

Lane hold
---------

The worst hold path of the 1.1 lane at sign-off is the input
``rec_gain[15]`` into ``gain_q[15]``. Its input delay (0 ps, min) counts
from a register at the mean clock arrival. The data arrive exactly as in
1.0, but the capture clock is 4.1 ps later: ``gain_q[15]`` now sits on
``clkbuf_leaf_4`` (64 sinks, 41.3 fF) behind a branch whose ten leaves
carry 630 sinks, 9 of them spare flops.

.. list-table:: rec_gain[15] to gain_q[15], mode shift at FF, sign-off
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - Input delay's reference register and its clock
     - ``u_path_mac.low_q[0][20]``, 102.2 ps
     - ``u_path_mac.sum_q[9]``, 102.4 ps
   * - Data at gain_q[15]/D (two hold buffers)
     - 143.3 ps
     - 143.3 ps
   * - Clock at gain_q[15]/CLK
     - 117.6 ps
     - 121.7 ps
   * - Slack
     - +10.2 ps (worst: +10.1 on a register path)
     - +6.0 ps (worst)

Hold repair after global routing aims at +10 ps on the flow's own
estimate. Its reference register (``delay_q[12]``, 105.1 ps at FF in the
final stage) is 2.0 ps later than sign-off's in func
(``u_cordic.x_q[6][6]``, 103.1 ps), so the flow reads the path at +8.2 ps
in func and sign-off at +6.7. A hold margin of 14 ps in place of 10 at the
route stage, tried on a copy of the 1.1 lane, gave only +6.8 ps (shift)
and +7.4 ps (func) at sign-off, for 113 more hold cells (66.9 to 75.0
um2). We do not propose it.

Fix for 1.2
-----------

The clock tree stage now delays the registers ahead of the core gate,
after the offset's delay cells, until their mean arrival meets that of the
clk_core registers behind the gate, as it already does for the smp_clk and
hclk roots (commit 0b54ed2). On the 1.2 base with the dont-use list
(runs/26), whose buffer-only delay cells had widened the gap to 92.4 ps,
three BUFx4 did it::

   clock u_clock_core ahead of the gate: 5 registers, 3 delay cells (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L), registers at 508.9 ps, clk_core registers at 510.8 ps
   PASS offset MACRO_EARLY SS: built -80.5 to -69.4 ps against plan -80 ps, worst 10.6 ps off at gen_carrier[7].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew SS: 44.7 ps across 32670 sinks apart from scheduled offsets (limit 100 ps)
   PASS offset MACRO_EARLY FF: built -50.9 to -41.9 ps against plan -42 ps, worst 8.9 ps off at gen_carrier[6].u_history.gen_bank[1].u_bank.u_bank/clk (limit 20 ps)
   PASS clock skew FF: 36.0 ps across 32670 sinks apart from scheduled offsets (limit 100 ps)

The same change on a copy of release 1.1 (one HB4xp67 there) took skew
from 78.8 to 35.8 ps at SS and from 56.8 to 37.0 ps at FF, though there
the trim left the worst macro pin 12.6 ps off plan at SS (8.8 ps in 1.1).
What remains is the spread of the tree itself, and on the 1.2 base the
lanes' lateness against the top's registers (15 ps on average) is most of
it.

.. list-table:: Top, final stage, and flat timing
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 base, fixed
   * - Setup at SS, top (flow)
     - +74.4 ps
     - +64.3 ps
   * - Hold at FF, top (flow)
     - +10.1 ps
     - +10.1 ps
   * - Flat setup at SS, flat hold at FF
     - +9.7 ps, +9.7 ps
     - +9.7 ps, +9.7 ps
   * - Clock insertion at SS
     - 509.0 ps
     - 509.7 ps

The top's worst setup path moved to ``gen_carrier[0].u_input_buffer``
and does not start or end at the five registers. Their own paths keep
room: the gate's enable from ``func_enable`` has +199.9 ps of setup at SS
(+246.2 ps in 1.1), and the worst hold into or out of them at FF is
+15.1 ps, between the two synchronizer stages (+23.4 ps in 1.1). The
committed flow rebuilt both final DEFs of the trial byte for byte.

Not checked
-----------

No sign-off ran on the fixed layouts, and the lane's hold was left as it
is. A lane stage that repairs hold on the extracted routed lane, as the
top's ECO stage does, is the next thing to try for it. The top's tree
might be brought back to the 1.0 shape by placement around the spare
clusters, which we did not try.

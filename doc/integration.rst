Integration notes
=================

Zomba-FE (``zomba_fe``) is the fading engine of one MIMO link, a hard block in
ASAP7 that the emulator chip places sixteen times. Each copy is the same
layout with separate ports, and nothing in the block relates one copy to
another. The sample router abuts the south edge, which carries the eight
input and eight output streams and the timebase strobe. The bus, the clocks, the resets and the test
ports are on the north edge. The block contains eight copies of the hardened
lane (``zomba_lane``), 32 history SRAMs and 3 path-state register files.

These notes give what the chip team needs to place, supply, clock, time and
test the block. The static drop, the clock insertion and the memory clock
offsets come from the record runs of release 1.3 at both grades (runs/61,
commit a6707bd), and every other figure of the built layout that names no
run from the ``make signoff`` run on a clean checkout of commit 464a012
(runs/12). The ports and registers are specified in the interface
document, and the arithmetic and the timing inside a sample period in the
specification.

Views
-----

``make handoff`` gathers the views of both levels from the final stage of one
build into one folder, with a manifest that gives the size, SHA-256 and
commit of each file. The lane's views are needed only to time or check the
top level by level.

.. list-table::
   :header-rows: 1

   * - View
     - Files for each level
     - Contents
   * - GDS
     - ``<level>.gds``
     - The top's holds the lanes merged. The SRAMs and register files are the
       kit's abstract memories and have no drawn layout, so the chip's GDS
       merge must supply them.
   * - Routed database
     - ``<level>.odb``
     - The final stage's database, for the chip's own extraction and checks
   * - LEF
     - ``<level>.lef``
     - Abstract with the outline, the signal pins, the supply straps, and
       all routing layers of the level blocked over the whole die
   * - Liberty
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Mode func at SS, TT and FF, each written in a session of its own
       corner, with the clock insertion of the block in its arcs
   * - Netlist
     - ``<level>.v``
     - Final Verilog after scan insertion. The top holds the lanes as
       instances of ``zomba_lane``.
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - The extraction at the slow and fast corners
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Modes func and shift as the sign-off command reads them, generated
       from ``constraints/`` at the grade's clk_core period, which each file
       sets by itself
   * - Skew schedule
     - one for the block
     - The built MACRO_EARLY offsets at SS and FF
   * - Spare cells
     - one for the block
     - Every spare cluster of both levels with its place, cells and clock
       net, generated from the routed databases
   * - Manifest
     - one for the block
     - Size and SHA-256 of each file, the commit, and whether the work tree
       had changes

The kit has one set of RC rules, so the slow and fast SPEF are the same
extraction and the corners differ in their cell libraries alone. The TT
Liberty is timed with that extraction too.

The constraints source the port budget procedures of the sign-off command's
installation (``/opt/signoff/sdc.tcl``). That file is not part of the
hand-off, and the manifest records its SHA-256. A chip flow that reads the
SDC must provide it or replace each ``at_mean_arrival`` call by the clock and
reference pin that it returns.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Routing layers
   * - ``zomba_fe``
     - 632.988 x 241.380 um
     - 152,791 um2, at most 153,100 um2
     - M1 to M7, blocked whole in the LEF
   * - ``zomba_lane``
     - 65.556 x 113.04 um, fixed
     - 7,410.5 um2
     - M1 to M6, blocked whole in the LEF

The block is placed in orientation R0, so that its south edge meets the
router. The chip routes over it on M8 and M9. Inside the block the eight
lanes stand in one row, carrier 0 at the west, with each carrier's four
history banks above its lane and the path engine with its register files at
the middle of the north strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - south
     - streams and ``timebase_strobe``
     - 545
     - M5, 0.024 x 0.384 um
     - on the 48 nm M5 tracks, centred, at a pitch of 1.152 um
   * - north
     - clocks, resets, AHB-Lite and test
     - 131
     - M4 or M5
     - by the pin placer, at least 0.192 um apart

The south pitch is the die width less 4 um, divided by 545 and rounded down
to whole tracks. The south pins run in this order, west to east:

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
   * - 1 to 272
     - input groups of carriers 0 to 7, 34 pins each: ``iq_in_valid[k]``,
       ``iq_in_ready[k]``, then ``iq_in_data[32k]`` to ``iq_in_data[32k+31]``
   * - 273
     - ``timebase_strobe``
   * - 274 to 545
     - output groups of carriers 7 down to 0, 34 pins each:
       ``iq_out_valid[k]``, ``iq_out_ready[k]``, then ``iq_out_data[32k]`` to
       ``iq_out_data[32k+31]``

The positions of the north pins are in the LEF view. Inside the top, each
lane has its 34 output stream pins on its south edge and its other ports on
its north edge, on M4 or M5 at least 0.096 um apart, with ``hist_data`` in
bit order.

Supply
------

The top's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and
M7 straps over the whole die, lanes included. The M7 straps are 0.544 um wide
and run north to south over the whole core, with one VDD and one VSS strap
in every 5.4 um. They are the block's supply pins. Each lane's
supply pins are its M6 straps at a 5.4 um pitch, which the top's M7 straps
cross and join.

The chip's grid must join the M7 straps with M8 straps that cross the whole
width of the block, spread over its height, with vias where they cross.
The drop figures below take the M7 straps as ideal sources, so any drop of
the chip's grid at those straps adds to them.

The static drop is limited to 3% per rail inside the block. The drops of the
two levels add, so the 3% is shared as below, each level measured from its
own supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured, 1.125 GHz
     - Measured, 1.2 GHz
     - Fed from
   * - ``zomba_fe``
     - 2.0%
     - 1.03%
     - 1.02%
     - the M7 straps
   * - ``zomba_lane``
     - 1.0%
     - 0.39%
     - 0.42%
     - its M6 straps
   * - block
     - 3.0%
     - 1.42%
     - 1.44%
     -

The two limits take the whole 3%, so by plan nothing of it is set aside for
the chip's grid. As built, 1.56% of the 3% is unused at either grade, and
that is the most that the chip's grid may drop at the M7 straps if the 3% is
to hold for the block's cells. The analysis is static, at 267.2 mW
(1.125 GHz) and 259.7 mW (1.2 GHz) in the sign-off workload, with the memory
clocks gated by their enables. It counts the memories' power from their
abstract models, with a fixed 2.0 mW for each history SRAM and 1.0 mW for
each register file added, which is an estimate (power document, section
'Estimates'). The measured figures are those of
the record runs of release 1.3 (runs/61).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry, north edge
     - Uncertainty, setup and hold
     - Source
   * - ``clk_core``
     - 0.8889 ns, 0.83333 ns in the 1.2 GHz grade
     - x = 321.372 um
     - 27 ps, 8 ps
     - chip PLL
   * - ``smp_clk``
     - 4.0690 ns
     - x = 318.684 um
     - 120 ps, 8 ps
     - the clock of the router's stream registers
   * - ``hclk``
     - 2.5 ns
     - x = 320.988 um
     - 75 ps, 8 ps
     - fabric
   * - ``scan_clk``
     - 10 ns
     - x = 319.452 um
     - 100 ps, 8 ps
     - tester, mode shift only

The three functional clocks are asynchronous to each other. Every crossing
between them is synchronized inside the block and bounded to one ``clk_core``
period, so the chip need not relate them. Each clock passes an on-chip clock
controller near its pin, which passes the functional clock unchanged while
``scan_mode`` is 0.

Insertion
~~~~~~~~~

The port budgets count from the mean arrival of the port's clock at the top's
own registers, not from the clock pin. The table gives the ``clk_core``
mean, measured from the clock pin in the flat clock sessions of the record
runs of release 1.3 with the 5% derates (runs/61), and the latest
``clk_core`` sink across the hierarchy. The clock tree stage delays the
``smp_clk`` and ``hclk`` roots until their registers arrive with those of
``clk_core`` (within 10 ps at placement), and ``scan_clk`` reaches the
three trees through their controllers beside the roots, so their means
follow the ``clk_core`` mean; they were not measured for release 1.3.

.. list-table::
   :header-rows: 1

   * - Grade
     - Mean ``clk_core`` register arrival at SS
     - At FF
     - Latest ``clk_core`` sink (at most 595 ps at SS)
   * - 1.125 GHz
     - 446 ps
     - 272 ps
     - 483.8 ps at SS, 299.9 ps at FF
   * - 1.2 GHz
     - 460 ps
     - 283 ps
     - 499.0 ps at SS, 312.8 ps at FF

Every register on a port path lies within 5% of the period of that mean
(44 ps for ``clk_core``, 42 ps in the 1.2 GHz grade, 203 ps for ``smp_clk``,
125 ps for ``hclk``), and the block was closed with that spread. The sign-off
command's clocks check holds every port register to it at both grades
(runs/61).

The chip's tree should clock the registers that talk to the block at the
block's mean arrival. Skew from that point comes out of the chip's side of
each budget:

* A chip register clocked later than the mean by s loses s of its input
  budget, and needs s more of minimum delay on the paths from the block's
  outputs, because the minimum budgets are 0.
* A chip register clocked earlier than the mean by s loses s of its output
  budget, and needs s more of minimum delay on its paths into the block.

The skew that the chip's tree may add at the ports is therefore bounded by
the chip's own paths within these budgets, not by the block.

``smp_clk`` must reach the block as the same clock that clocks the router's
stream registers, because the 1.83 ns budgets assume one clock at both ends.
It enters on the north edge while the streams leave on the south edge, so the
chip's ``smp_clk`` tree must be balanced between the block's pin and the
router's registers as above.

MACRO_EARLY
~~~~~~~~~~~

The ``clk_core`` clocks of the 38 memory clock pins (the 32 bank clocks and
the ``rclk`` and ``wclk`` of the three register files) are built early on
purpose, so that hold at the memory inputs is met with few hold buffers.
Since release 1.2 each of these pins is driven by a clock gate of its own,
enabled by the memory's enable.

.. list-table::
   :header-rows: 1

   * - Offset
     - Sinks
     - Planned at SS
     - Planned at FF
     - Built at SS (runs/61)
     - Built at FF (runs/61)
   * - MACRO_EARLY, 1.125 GHz
     - the 38 memory clock pins
     - -70 ps
     - -47 ps
     - -79.3 to -69.8 ps
     - -46.9 to -37.8 ps
   * - MACRO_EARLY, 1.2 GHz
     - the 38 memory clock pins
     - -70 ps
     - -47 ps
     - -84.1 to -74.8 ps
     - -54.9 to -44.6 ps

The offset is the latency of a memory clock pin less the mean latency of the
registers that exchange data with it, and it must be built within 20 ps of
plan. Its derivation is in the specification, section 'Clock tree and skew
schedule', and the offset of each pin is in the skew schedule.

For the chip this has three consequences:

* The block must be timed with its propagated clocks, from its netlist
  and SPEF or from its Liberty views. Its tree must not be rebuilt or
  rebalanced at the chip level, and no ideal clock or latency may be set on
  its inner pins, because any of these would remove the schedule.
* The memory clock pins are not part of the register mean, so the schedule
  does not move the reference of the port budgets.
* The offset was sized with the 5% early derate on its unshared branch. Hold
  at the memory inputs is about +10 ps at FF as planned, so a chip analysis
  with larger derates on the block's clock cells will show misses there that
  the block's closure does not have.

Port budgets
------------

The block was closed to the budgets below, each against the mean register
arrival of its clock, with minimum budgets of 0. The inputs are driven by a
``BUFx4_ASAP7_75t_L`` and the outputs loaded with 5 fF, the transition limit
is 320 ps at all pins, and the derates are 5% early and late on cells and
nets.

.. list-table:: Mode func
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``iq_in_valid[7:0]``, ``iq_in_data[255:0]``, ``iq_out_ready[7:0]``
     - ``smp_clk``
     - 1,830 ps
     -
   * - ``iq_in_ready[7:0]``, ``iq_out_valid[7:0]``, ``iq_out_data[255:0]``
     - ``smp_clk``
     -
     - 1,830 ps
   * - ``timebase_strobe``
     - ``clk_core``
     - 356 ps
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - ``hclk``
     - 1,380 ps
     -
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - ``hclk``
     -
     - 1,250 ps
   * - ``scan_out[17:0]``
     - ``clk_core``
     -
     - 89 ps
   * - ``rst_core_n``, ``rst_smp_n``
     - none
     - at most 888 ps to the reset synchronizers, no hold
     -
   * - ``scan_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_clk``
     -
     - held at 0
     -

The output budget of ``scan_out`` outside shift only keeps the last flop of
each chain timed. The chip need not meet it.

.. list-table:: Mode shift
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``scan_in[17:0]``, ``scan_en``
     - ``scan_clk``
     - 4,000 ps
     -
   * - ``scan_out[17:0]``
     - ``scan_clk``
     -
     - 4,000 ps
   * - the functional inputs, held still
     - ``scan_clk``
     - 4,000 ps
     -
   * - the functional outputs
     - ``scan_clk``
     -
     - 4,000 ps
   * - ``rst_core_n``, ``rst_smp_n``
     - none
     - at most 888 ps, no hold
     -
   * - ``scan_mode``
     -
     - held at 1
     -

The tester launches scan data 4 ns after the ``scan_clk`` edge and samples
``scan_out`` 4 ns before the next one, which leaves the block 6 ns of the
10 ns period. The 4 ns are the tester's alone, so the chip's wiring between
its test pins and the block comes out of the block's setup slack in shift,
which is 244 ps at SS.

Inside the block, the lanes were closed to budgets that the top's layout
meets. They matter only to a chip flow that times the top level by level
with the lane's views.

.. list-table:: Lane, mode func
   :header-rows: 1

   * - Lane ports
     - Clock
     - Input budget
     - Output budget
   * - ``rec_*``, ``hist_data``, ``cfg_*``, ``rst_core_n``,
       ``rst_fifo_core_n``
     - ``clk_core``
     - 356 ps
     -
   * - ``stat_overflow``, ``stat_clamp``
     - ``clk_core``
     -
     - 533 ps
   * - ``rst_smp_n``, ``rst_fifo_smp_n``
     - ``smp_clk``
     - 1,628 ps
     -
   * - ``iq_out_valid``, ``iq_out_ready``, ``iq_out_data``
     - ``smp_clk``
     - 2,035 ps
     - 2,035 ps

The lane's stream budget is the top's 1,830 ps plus 205 ps for the south
strip's wiring. In mode shift the lane ports have 5,000 ps, the tester's
4 ns and 1 ns for the top's wiring, except the sample-side resets, which are
held high.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Shortest pulse
     - Effect
   * - ``rst_core_n``
     - active low, asserted asynchronously, released through two-flop
       synchronizers
     - 322 ps
     - core domain and the lanes, both sides of each FIFO
   * - ``rst_smp_n``
     - as ``rst_core_n``
     - 322 ps
     - both sides of each FIFO, and the lanes until the next start, while
       the rest of the core keeps running
   * - ``hresetn``
     - active low, synchronous to ``hclk``
     - held low over one rising ``hclk`` edge
     - AHB slave, staged registers and commit request

The shortest pulse of ``rst_core_n`` and ``rst_smp_n`` is the whole
picosecond above the library's largest minimum pulse width on the clear pin
(RESETN) of the reset synchronizers' flops, DFFASRHQNx1_ASAP7_75t_L, the only
flops that take the raw resets. That width grows with the transition at the
pin: 28 to 33 ps at the slow corner at transitions of 20 ps and less, and
321.0 ps at every corner at the 320 ps transition that sign-off holds every
pin to. Such a pulse clears every one of those flops, and the interface's
rules hold for it. A shorter pulse may clear some synchronizers and not
others.

No order is needed between the three. Each can be asserted alone at any time
and has the effect given in the interface document, section 'Resets'. The
functional clocks must run while a reset is asserted, because the registers
behind the synchronizers reset synchronously.

At power-up we ask the chip to assert all three together with all clocks
running, hold them for at least 12 ``smp_clk`` cycles (48.8 ns), then release
them. This is the sequence of the four-state reset run, which finds no
unknown control output after it.

The path table is not reset, so its contents are unknown after power-up.
After the first resets the host writes the inactive page, ENABLE and the
offsets, then commits. Until then every carrier is disabled and no output is
written, but the unknown delays can set CLAMP bits, so the host clears CLAMP
after the first commit.

Metal-only changes
------------------

Both levels carry spare cells in their base layers for a later fix in
metal: 24 clusters on a grid over each lane and 32 at the top beside each
carrier's input buffer and history control, the path engine and the host
interface. Each cluster holds gates, an AO22 as a mux, a buffer and three
flops, with every input tied through the cluster's own tie cells, and the
flops on the clock leaf of the nearest registers. The specification's
physical section gives the mix and its reasons, and the hand-off's spare
cell list gives every cluster.

A metal-only change reconnects spares, routes only the nets it touches and
is judged by the sign-off command's frozen check against the released
database, with base layers kept. The layout flow's ``flow/metal_eco.tcl``
is the start of that stage. The ID register's bits 7:0 are the metal
revision, one tie cell a bit beside the host interface's spares, and a
metal-only change sets them through a spare inverter, so that software
reads which metal revision it runs on.

Release 1.1.1 was metal revision 1 on the base layers of release 1.1. It
changed one rule: a saturated output sample sets SATURATE only if it is
written into the output FIFO, and a dropped one sets OVERFLOW alone, where
release 1.1 set both. From the base of release 1.2 that rule is in the RTL,
and ID reads 0x5A4F_1200. Bits 15:8 give the base-layer release and bits 7:0
the metal revision, so host software tells 0x5A4F_1100 (release 1.1),
0x5A4F_1101 (release 1.1.1) and 0x5A4F_1200 apart, and with them the
SATURATE rule (interface document, section 'Identification'). Release 1.3
reads 0x5A4F_1300 at both grades, and the overrun window of 17 cycles is
15.11 ns at 1.125 GHz and 14.17 ns at 1.2 GHz.

Test
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``.
Each chain holds its flip-flops of other clocks first and ends on
``clk_core``. Where a chain passes from one clock tree to the next it has a
lockup latch, open while the launching clock is low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Length
     - Clocks, scan in to scan out
     - Lockup latches
   * - 2k, k = 0 to 7
     - lane k, its chain 0
     - 1,829
     - ``clk_core``
     - none
   * - 2k + 1, k = 0 to 7
     - lane k, its chain 1
     - 1,828
     - ``smp_clk``, then ``clk_core``
     - 1
   * - 16
     - top
     - 2,843
     - ``smp_clk``, then ``clk_core``
     - 1
   * - 17
     - top
     - 2,843
     - ``hclk``, then ``clk_core``
     - 1

Each scan flip-flop holds the complement of its scan input, so a chain's
output is its input delayed by its length and inverted where the length is
odd.

.. list-table::
   :header-rows: 1

   * - Pins
     - Functional
     - Shift
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_clk``
     - stopped low
     - up to 100 MHz
     - not used
   * - ``scan_in[17:0]``
     - 0
     - chain data
     - any
   * - ``clk_core``, ``smp_clk``, ``hclk``
     - running
     - running, or stopped for part of the shift
     - running at their own periods
   * - ``rst_core_n``, ``rst_smp_n``, ``hresetn``
     - as needed
     - high
     - high

* In shift the clock controllers give ``scan_clk`` to every functional tree,
  the lanes included, and the clock gates are open.
* In capture, once ``scan_en`` has fallen, each controller gives two pulses of
  its own functional clock, which it counts on that clock. Each functional
  clock must therefore give at least three edges while ``scan_en`` is high,
  so that its controller is ready for the next capture.
* ``scan_mode`` is static during test. The block is reset once before test.
* The reset synchronizers, the clock controllers and the first stages of the
  synchronizers are not scanned, and the memories are not in the chains.
  Nor are the spare flip-flops.

Path latency
------------

Inside a sample period each step has a fixed offset from the accepted
strobe. The history read of a path reaches the path sum in 10 ``clk_core``
cycles, counted from the history read-address register to the path-sum
register, and at most 12 are allowed. The emulator's minimum-delay
calibration relies on this count, so a change that moves it must keep it
within 12 and be stated with the next release of the block. The steps are
listed in the specification, section 'Timing of a period'.

Two checks in the RTL fix the count in every bench run under the simulator
with the RTL's assertions on. In the path engine, ``address_follows_record``
holds the history read-address register 8 cycles after the record register.
In each lane, the path sum must load 17 cycles after the lane takes the
record from its ports, which is 18 cycles after the record register and 10
after the read address. The sign-off proves the routed netlists equivalent
to the RTL, so the count holds in the delivered netlists.

The delay from stream to stream is elastic, because a sample waits in its
input FIFO for its strobe and its output waits in the output FIFO until the
router takes it. Only the count inside the period is fixed.

Memory models
-------------

The history banks and the path-state register files are timed with the kit's
typical view alone, at all corners, with a 10% derate early and late in
place of the 5% of the other cells. The figures through them are therefore
estimates: the setup and hold of the paths into and out of the memories, the
MACRO_EARLY margins, and the memory power in the drop analysis. The chip team
should time the block again with the memories' real views at each corner
once they exist.

Sample router
-------------

The block expects the following of the sample router.

* It abuts the south edge with the pins in the order given above.
* It keeps ``iq_in_valid`` and the data unchanged until the sample is taken.
* It delivers one sample per carrier per strobe on average, each at least
  four ``clk_core`` cycles before the strobe that should pop it, and at most
  eight ahead, which is the depth of each input FIFO. It must feed all eight
  input streams, because the start waits for every input FIFO to hold two
  samples.
* It takes output samples at least as fast as they are written, one per
  period for each enabled carrier. An output FIFO holds eight, and a sample
  that finds it full is dropped and flagged in OVERFLOW alone, never in
  SATURATE.
* It drives ``timebase_strobe`` from a register on the chip's ``clk_core``
  tree, as one rising edge per sample period, on average every 18.31 cycles
  and never fewer than 17 cycles after the last. The strobe must be low for
  at least one cycle between two edges. An earlier edge is ignored and
  counted in OVERRUN.

Fabric
------

The block expects the following of the fabric.

* An AHB-Lite master on ``hclk`` at 400 MHz, with the ``hready`` of its
  slave multiplexer on ``hready``.
* Single 32-bit word transfers. The block has no ``hburst``, ``hprot`` or
  ``hmastlock`` ports, and treats a SEQ transfer as a single one.
* Wait states and the two-cycle ERROR response. Every access to ID, CTRL,
  STATUS, ENABLE and FREQ, every read of a path word 1 and write of a path
  word 0, and every access refused for its address, size or the commit rule
  takes exactly one wait state. An access to a core resource takes up to 16.
  The first core access after an ``hresetn`` that abandoned a core access
  waits for that access to finish too, at most 32 ``hclk`` cycles in all.
  The block does not wait on a domain that is held in reset, so the fabric
  needs no time-out for it.
* Host software that follows the commit procedure of the interface document,
  and rewrites the staged values after each ``hresetn``. A COMMIT write
  that gets ERROR in a core reset has requested nothing, so the host commits
  again after the release; one that gets OKAY stays pending and applies at
  the first accepted strobe after it.

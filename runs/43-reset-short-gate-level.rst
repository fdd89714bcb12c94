Short core reset on the routed top with its delays
==================================================

Finding R4 of the clock-gate review (``doc/design_review.rst``, section
'Review of the clock gates') is about the active configuration in the top's
``core_regs``: ``active_page``, ``cfg_enable`` and ``cfg_freq`` behind the
configuration gate, whose enable ``config_load`` is set one edge after the
reset is seen. A short ``rst_core_n`` pulse can reach them at one edge only,
with the gate still closed. The fix resets them once more at the edge after,
from ``config_reset_n``, a copy of the synchronized reset one edge late
(specification, section 'Clocks and test'). The assertions and the reset
runs cover it on the RTL. We ran it on the routed netlist of release 1.2
with the extracted delays.

The lane holds none of these registers. It takes ``cfg_enable`` and
``cfg_freq`` at its pins, and its routed netlist has no ``active_page`` or
``config_reset_n`` flop, so the run is on the routed top (``zomba_fe``).
The eight lanes are stand-ins with the lane's ports
(``tests/cases/reset_short_gls_lane.v``), whose outputs rest at zero. No
path from ``rst_core_n`` to the configuration registers passes through a
lane.

Setup
-----

* Netlist ``zomba_fe/final/zomba_fe.v`` of the release build in
  ``/var/cache/zomba-rel4``, whose DEF is the one that the release's sign-off
  report hashes. SDC of the same final stage.
* SDF from OpenSTA (``flow/gls_sdf.tcl``) at SS and FF, with the SS or FF
  cells, the memory views and the lane's SS or FF view, and the sign-off
  command's extraction (``signoff/zomba_fe/parasitics/SS.spef`` and
  ``FF.spef``). The two SPEF files are the same file byte for byte, so the
  corners differ by their cells only. The port driving cells of the SDC name
  the SS library and are moved to the corner's library.
* OpenSTA leaves preset and clear arcs out unless
  ``sta_preset_clear_arcs_enabled`` is set. Without it the SDF gave the
  synchronizers' RESETN to QN a delay of 0 ps, where the library gives
  61.7 to 64.4 ps at SS. The script sets it.
* 563 drivers have no parasitics: 544 outputs of spare cells, 18 unused
  adder outputs and the port ``htrans[0]``, none of which drives a load.
* The kit's Verilog cell models (RVT, with specify blocks and timing
  checks), copied under the LVT and SLVT names at a 1 ps precision, since
  their own 10 ps would round every delay. Fill and tap cells are empty
  modules. The memories take the bench's models from ``tb/models``.
* Clocks as in the bench (``clk_core`` 0.8889 ns, ``smp_clk`` 4.069 ns,
  ``hclk`` 2.5 ns), ``scan_mode``, ``scan_en``, ``scan_in`` and
  ``scan_clk`` held at 0. Inputs change 0.8 ns after an ``hclk`` edge and
  0.45 ns after a ``clk_core`` edge, inside the window that the SDC gives
  against the internal clock pins, and no timing check fired on them.
* SS runs on the SDF's late values, FF on its early ones. Timing checks are
  reported to a file and do not make a flop unknown (see below).

The bench (``tests/cases/reset_short_gls_tb.sv``) writes ENABLE 0xA5 and a
different offset for every carrier over AHB, then for each case commits
with one strobe, checks that page 1, the enables and all eight offsets are
at the lanes' pins, and drives one ``rst_core_n`` pulse. The pulse is 120,
250, 450 or 650 ps wide or one period (889 ps), and starts 0 to 875 ps
after a ``clk_core`` port edge in steps of 25 ps: 180 cases at each corner.
Twelve cycles later page, enables and offsets must all be zero. A case also
fails if the synchronizer's output never fell, and the run fails if no case
reached ``config_load`` at one edge only, since the late copy would then be
unexercised. The bench counts the edges at which ``config_load`` took the
reset from its flop in the netlist.

Commands, at 2 threads::

   make gls-reset-short test-gls-reset-short THREADS=2 \
      GLS_LAYOUT=/var/cache/zomba-rel4 GLS_SIGNOFF=/var/cache/zomba-rel4/signoff/zomba_fe \
      GLS_OUT=/var/cache/zomba-hR4/gls

``flow/gls.mk`` was not yet included by the Makefile, and
``SIMULATE_TIMED_CMD`` not yet defined in ``tools/tools.mk``, so make read
both from a second makefile (``make -f Makefile -f EXTRA.mk``). Both
targets together took 100 s with the SDF written (about 30 s a corner), and
about 45 s once it was there.

Results
-------

The simulator found every one of the 37,321 instances of each SDF in the
netlist. The only entries it did not apply are the lane stand-ins' 296
output delays, since the stand-in has no timing. At both corners every case ended with the
configuration reset::

   SS: cases 180, configuration reset in 180, reset seen by the gate enable at one edge only in 7
       BENCH PASS
   FF: cases 180, configuration reset in 180, reset seen by the gate enable at one edge only in 1
       BENCH PASS

.. list-table::
   :header-rows: 1

   * - Corner
     - Cases passed
     - ``config_load`` set at 1, 2 or 3 edges
     - One-edge cases (width, start after the port edge)
   * - SS, late delays
     - 180 of 180
     - 7, 126, 47
     - 120 ps at 650 to 775 ps, 250 ps at 650 ps
   * - FF, early delays
     - 180 of 180
     - 1, 114, 65
     - 120 ps at 800 ps

The one-edge window follows from the routed delays. The raw reset crosses
the die on a chain of buffers to the synchronizer, and the synchronized
reset then fans out to the core registers.

.. list-table::
   :header-rows: 1

   * - From the port (OpenSTA, latest arrival)
     - SS
     - FF
   * - ``rst_core_n`` fall to the synchronizer's RESETN
     - 476 ps
     - 247 ps
   * - ``rst_core_n`` fall to the D pin of ``config_load``
     - 747 ps
     - 395 ps
   * - ``clk_core`` edge to the synchronizer's clock pin
     - 477 ps
     - 298 ps
   * - ``clk_core`` edge to the clock pin of ``config_load``
     - 451 ps
     - 286 ps

A pulse that ends before the synchronizer's edge releases the synchronizer
at that edge, while its assertion can still reach ``config_load`` after the
same edge. The synchronized reset is then low at the following edge only.
The window is about 260 ps less the pulse width at SS and 125 ps less the
width at FF, which matches the cases above. In each of them the late copy
was low at that edge and the gated edge after it reset page, enables and
offsets.

Bad input
---------

``make test-gls-reset-short`` cuts the output of ``config_reset_n`` from its
loads in a copy of the netlist (``flow/tie_output.py``) and drives them from
a TIELO cell, so the late copy always reads inactive. The same bench then
fails at both corners on exactly the one-edge cases, as it must.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SS, configuration reset
     - FF, configuration reset
   * - Release 1.2
     - 180 of 180
     - 180 of 180
   * - Late copy cut
     - 173 of 180 (the 7 one-edge cases fail)
     - 179 of 180 (the one-edge case fails)

::

   CHECK FAILED at 2018.474 ns: width 120 ps, start 650 ps after a clk_core port edge at 2008.456 ns: gate enable
      set at 1 edges, late copy low at 1: configuration kept: page 1 enable 0xa5 freq0 0x19f3678b0 ...
   SS: cases 180, configuration reset in 173, reset seen by the gate enable at one edge only in 7
   FF: cases 180, configuration reset in 179, reset seen by the gate enable at one edge only in 1

The count of the late copy in these lines is that of the cut flop, which
still toggles.

Simulators
----------

* The project's simulator (``tools/``) reads the SDF with the escaped
  instance names of the netlist, applies the interconnect delays and the
  negative timing-check limits of the cell models, and runs each corner in
  about 8 s. It works.
* Icarus Verilog 13 compiled the same files in 52 s
  (``iverilog -g2012 -gspecify -ginterconnect``, with ``$sdf_annotate`` in
  a second top) but cannot run this check. It ignores timing checks
  ("Timing checks are not supported. Delayed reference and data signals
  become copies of the original reference and data signals"), and drops the
  ``ifnone`` edge paths of the synchronizer flop ("sorry: ifnone with an
  edge-sensitive path is not supported"). ``$sdf_annotate`` takes only its
  first two arguments, so it reads the typical value, which the SDF leaves
  empty ("Chosen value not defined"). It splits the escaped instance names
  at their dots ("Submodule u_path_engine in port path not found!", 3,547
  SDF errors). After 30 minutes it had not reached the first case, did not
  stop on SIGTERM and was killed.
* Verilator reads no SDF and was not tried.

Timing checks
-------------

The runs report every violation and leave the flop's value as sampled.
Each 25 ps step moves the pulse across a flop's window, so both ways a flop
can resolve are run in neighbouring cases. Apart from the first edges of the
power-on reset, every violation is of the reset's asynchronous assertion or
release, or of a clock-domain crossing:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - Reset synchronizers at the raw release (40 flops)
     - 497
     - 304
   * - First stages of crossing synchronizers (14 flops)
     - 68
     - 51
   * - Registers with a synchronous reset at the asserting edge
     - 280 (33 flops)
     - 125 (13 flops)
   * - ``config_load`` and ``config_reset_n`` at the asserting edge
     - 15
     - 0
   * - Lane stand-in pins, from the checks of the lane's timing view
     - 619
     - 340
   * - First edges of the power-on reset, from the unknown start
     - 135
     - 0

At SS ``config_load`` and ``config_reset_n`` miss setup by at most 13 ps in
five cases each, where the assertion reaches them at their clock edge. The
synchronized reset is still low at the next edge and has then been there
for about a period, so both take it there whatever they took the edge
before, and the configuration resets at the gated edge after.

With the notifiers turned into unknown values, the synchronizer's flops go
unknown at the first release inside their removal window (the 120 ps pulse
starting 800 ps after the edge at SS), and 90 of the 180 SS cases then fail
on unknown values. That run says nothing about R4. The second flop holds 0
whichever way the release falls, and the first settles to 0 or 1, which
moves the release by one edge. The model makes both unknown.

Not checked
-----------

* Resolution of a flop inside its window to a random value. Each way is
  run only as the neighbouring 25 ps step takes it.
* The lanes. Their own reset synchronizers and their use of the
  configuration are not simulated here, and the lane has no configuration
  register of R4.
* TT, OCV derates (the SDF's late and early values come from the slews of
  one corner), the 1.2 GHz grade, and pulses narrower than 120 ps.
* The simulator reports 5,691 pairs of negative setup and hold limits in
  the cell models that its delayed signals cannot meet together, at both
  corners. Which cells these are was not examined.
* The project's simulator is the only one that ran the check. Icarus
  Verilog could not, for the reasons above.

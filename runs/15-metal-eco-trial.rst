Metal-only change on spare cells, trial
=======================================

Release 1.1 places 24 spare-cell clusters in the lane (528 cells, 1.45% of
the cell area). Each holds four INVx1 inverters with their inputs on a
tie-low net and their outputs open. Before a fix needs them, we tried the
metal-only path on a copy of the routed lane: one net is taken through two
spare inverters in series, only the changed nets are routed again, and the
sign-off command's frozen check compares the result with the routed start.
The logic is unchanged. The change is not released, and the lane of
release 1.1 stays as it was routed.

Runs, on 2026-12-21, at 4 threads and 4 sign-off cores::

   make lane-metal-eco-trial
   make test-lane-metal-eco-moved

The scripts of this record ran from the working tree ahead of their commit.
The start is a copy of the final stage of the release 1.1 lane (database,
DEF, netlist and both SPEF files). Its placement was written again after
commit 737ac50 added a second repair of the scan enable tree, and the clock
tree stage did not rerun, because the placed database's content was the
same. The DEF of the start equals that of the lane in the build of the
top's sign-off runs.

Change
------

The change list in ``eco/`` gives the net, the two spares and the loads
that move. The script checks that both spares are unused, lifts
dont_touch from the spares and their tie nets for the edit (the database
refuses any connection to a dont_touch cell, ODB-0369 and ODB-0370) and
sets it again afterwards. Given the list again on its own result, it
stopped as it must::

   CHECK FAILED: spare_g12_inv_0 is in use: its input is not on a tie-low net

Net ``_05423_`` is driven by ``_32243_/Y`` on a clk_core path from
``u_path_mac.high_q[2][20]`` to ``u_path_mac.real_q[2][29]``. Its two loads
on ``_32246_`` (A1 and C1) now hang behind ``spare_g12_inv_0`` and
``spare_g12_inv_1``, and ``_32247_/A2`` stays on the net. We picked it in a
session outside the flow from 1,998 data nets of one to three loads whose
pins all lie within 4 um (Manhattan) of the middle of a cluster's
inverters: it had 490 ps of setup slack at SS and 62 ps of hold slack at
FF, with every pin within 1.3 um of that point in cluster g12.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Names
   * - Cells created, moved, resized or removed
     - 0
     - 
   * - Spare cells used
     - 2
     - spare_g12_inv_0, spare_g12_inv_1
   * - Nets with new connections
     - 5
     - _05423_, spare_g12_lo_0 and spare_g12_lo_1 (tie-low nets that lost an
       input), spare_g12_inv_0_out and spare_g12_inv_1_out (new)
   * - Nets routed again
     - 5
     - the same five

The route is the flow's ECO round without placement: incremental global
route, ``odb::dbWire_destroy`` on the five nets, detailed route (1.7 s,
0 violations), then the router's check (0 violations) and the wiring check
(0 faults). No DRT-1231 came up, so the script's answer to it, which
destroys the wires of the nets it names and routes again for up to three
rounds, did not run. The router moved no neighbouring wire this time: in
the DEF the components are identical to the start's and only the five nets
differ. Three runs of the trial wrote the same DEF.

Frozen check
------------

The change's sign-off configuration includes the lane's limits file, points
its files at the change's folder and keeps base_layers, placement,
clock_tree, logic, ports, pins, pin_order and outline from the copied start
DEF. It leaves netlist out, since the rewire changes connections. Logic
stays in because an inverter pair is one of the differences it allows, and
a change of function will have to drop it. ``signoff validate`` passes on
the file.

The trial::

   PASS  frozen       8 of 8 items passed, 137 s
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

The variant makes the same change and also moves one cell a site to the
right: the first logic cell off the changed and clock nets with a one-site
fill cell on its right (``_30608_``, an INVxp67 at 48.978, 3.24 um). The fill
cell takes the cell's old place, so the placement stays legal, and the
cell's two nets are routed again::

   FAIL  frozen       6 of 8 items passed, 140 s
           fail base_layers: 4 changes: FILLER_8_890 (FILLERxp5_ASAP7_75t_R gone from 49.14 3.24 R0),
                _30608_ (INVxp67_ASAP7_75t_R gone from 48.978 3.24 R0), FILLER_8_890 (FILLERxp5_ASAP7_75t_R
                new at 48.978 3.24 R0), _30608_ (INVxp67_ASAP7_75t_R new at 49.032 3.24 R0)
           fail placement: 1 changes: _30608_ (was 48.978 3.24 R0, is 49.032 3.24 R0)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=7
    frozen check: failed on the bad input, as it must

Note that placement counts logic cells only. A tap cell moved by a site in a
copy of the floorplan DEF failed base_layers and passed placement, so
base_layers is the item that holds fill and taps.

Timing
------

After the change the script extracts both corners with the kit's rules, as
the final stage does, and reads them with the shift mode added. The figures
before the change are the final stage's, and those through the moved loads
come from the start's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, SS
     - +7.8 ps
     - +7.8 ps
   * - Hold WNS, FF
     - +8.2 ps
     - +8.2 ps
   * - Shift hold WNS, FF
     - +9.9 ps
     - +9.9 ps
   * - Setup through the moved loads, SS
     - +598.0 ps
     - +587.1 ps
   * - Hold through the moved loads, FF
     - +61.7 ps
     - +68.9 ps

The inverters take 15.8 and 17.3 ps on the worst setup path::

   53.56  370.23 ^ _32243_/Y (INVxp33_ASAP7_75t_R)
   15.81  386.04 v spare_g12_inv_0/Y (INVx1_ASAP7_75t_L)
   17.30  403.34 ^ spare_g12_inv_1/Y (INVx1_ASAP7_75t_L)
   44.56  447.90 ^ _32246_/Y (AO332x1_ASAP7_75t_L)

Run times
---------

Other builds shared the machine (load about 11).

.. list-table::
   :header-rows: 1

   * - Step
     - Trial
     - Variant
   * - Layout session: read, change, route, extraction, reports
     - 42 s
     - 80 s
   * - of which detailed route
     - 1.7 s
     - 3.0 s
   * - Frozen check
     - 137 s
     - 140 s
   * - make target
     - 184 s
     - 226 s

Not checked
-----------

* No GDS was written for the changed lane, so neither DRC nor LVS judged it.
  Only the router's own check and the wiring check did.
* No other sign-off check ran on the changed lane: its timing is the flow's
  report above, and equiv, gatesim, slack and electrical were not run.
* The lane's views were not written from the change, and the top does not
  use it.
* The retry after DRT-1231 has not run.
* The script wires two inverters into one net. A change of function on other
  spare kinds will need more of it.

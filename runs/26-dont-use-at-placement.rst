Dont-use list at placement
==========================

The flow's dont-use list (``DONT_USE`` in the Makefile: the ``x1p`` and
``xp`` sizes, every SDF scan flop, DFFHQx4 and the RVT and SLVT flops)
reached synthesis and every stage from the clock tree on, but not
placement. Timing-driven global placement and the repairs after it sized
and inserted cells freely, and the later stages only keep from adding more.
In the placed lane of the release 1.2 base (commit 89a9837), a third of the
cells were barred ones. The scan swap's LVT scan flops had become RVT or
SLVT (2,580 and 198 of them), the 72 spare flops RVT, and the resizer had
taken synthesized cells down to the ``xp`` sizes (531 um2 of them). At
the top, nine of the scan enable tree's drivers were HB1xp67 delay cells.

Runs, on a clone of commit d96c33e with the changes below, at 4 threads:
``make lane-place top-place``, ``make check-dont-use``, ``make
test-check-dont-use`` and ``make check-floorplan``. The build then went on
to ``make lane-views top-final`` and ``make check-clocks``. The figures
before the change come from an untouched build of commit 89a9837 at 4
threads, whose placed DEFs we checked with the same script.

Change
------

* The placement stage sets the list as the later stages do. The Makefile
  passes ``DONT_USE`` to the floorplan, placement and abstract stages, and
  the placement stamps of both levels hold it (commit 8da9d8d).
* Stages that name their own masters check them against the list: the
  spares, the scan lockups and output buffers, the port buffers, the tree's
  buffers and root buffer, and the macro clock delay cells and trim sizes.
  A barred master stops the stage.
* The list bars the HB delay cells of the macro clock branch, so its delay
  cells are now buffers alone. The top's clock tree stage of this build met
  the offset with three of them, and aligned the other roots with more::

     macro clock: 3 delay cells (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L), pins at 434.4 ps, offset to partners -80.4 ps, plan -80.0 ps
     clock smp_clk: 4 delay cells, registers at 509.5 ps, clk_core registers at 511.1 ps
     clock hclk: 13 delay cells, registers at 514.7 ps, clk_core registers at 511.1 ps

* ``scripts/check_dont_use.py`` lists the cells of a DEF whose masters
  match the list and fails on any. The scan swap's LVT SDFH twins are
  allowed, since the swap places them on purpose. ``make check-dont-use``
  runs it on the placed lane and, where it is built, the placed top. ``make
  test-check-dont-use`` runs it on ``tests/cases/dont_use_barred.def``
  (an RVT scan flop and an HB delay cell), where it must fail
  (commit a99e064).

Results
-------

::

   FAIL dont-use zomba_lane: 10068 barred cells among 29451 cells of build/zomba_lane/place/zomba_lane.def  (89a9837)
   FAIL dont-use zomba_fe: 8815 barred cells among 55536 cells of build/zomba_fe/place/zomba_fe.def  (89a9837)
   PASS dont-use zomba_lane: no barred cell among 29587 cells of build/zomba_lane/place/zomba_lane.def
   PASS dont-use zomba_fe: no barred cell among 54152 cells of build/zomba_fe/place/zomba_fe.def
   FAIL dont-use zomba_lane: 2 barred cells among 6 cells of tests/cases/dont_use_barred.def
   check_dont_use: failed on the bad input, as it must

.. list-table::
   :header-rows: 1

   * - After placement
     - Lane, 89a9837
     - Lane, list applied
     - Top, 89a9837
     - Top, list applied
   * - Barred cells
     - 10,068
     - 0
     - 8,815
     - 0
   * - clk_core setup WNS at SS
     - +34.8 ps
     - +30.5 ps
     - +49.9 ps
     - +63.8 ps
   * - TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - Cell area, taps and spares counted
     - 4,098.3 um2
     - 4,245.0 um2
     - 5,234.9 um2
     - 5,082.1 um2
   * - Utilization (floorplan check)
     - 58.4%
     - 60.5%
     - 6.5%
     - 6.3%
   * - Scan enable tree
     - 98 buffers, 13.0 um2
     - 249 cells, 22.3 um2
     - 616 cells
     - 528 cells

Both levels ran on to the final stage with the list applied (commit
a99e064). Their final DEFs hold no barred cell but the scan twins and the
half-site fill cells, which the final stage places and the check does not
judge. The final lane reads +9.4 ps setup at SS and +9.7 ps hold at FF,
the final top +74.4 ps and +10.1 ps. Synthesis to the placed top took
31 s, and the rest to the final top 6 minutes.

Open
----

* ``make check-floorplan`` now fails on the lane::

     utilization 60.5% (cells 4245.0 um2, spares 59.8 um2 of them, target 58%)
     FAIL: utilization 60.5% outside 56 to 60%

  The 58% of the specification was met with cells that the list bars.
  Without the ``xp`` sizes the placed lane is 147 um2 larger, most of it in
  XOR2, XNOR2, INV and the small AOI and OAI gates that the resizer can no
  longer shrink. Global placement that keeps none of its repairs
  (``-keep_resize_below_overflow 0``) gave 60.4% and +33.5 ps in the lane,
  and is not kept. Either the band or the list must change, and neither belongs to
  this record.
* Global placement now builds the scan enable tree of inverter pairs. The
  scan stitch removes only buffers ahead of its own repair, so that tree
  stays, larger than needed for the SE pins alone. The flow's enable check
  passes (at most 47 loads a net, 193 ps at most).
* At the top the buffer-only delay cells put more delay ahead of the gated
  tree than the HB cells did, and the five registers ahead of the core gate
  stay where the tree builder put them, so skew apart from the scheduled
  offsets read 92.4 ps at SS at commit a99e064 (limit 100 ps). Commit
  0b54ed2 brings it to 44.7 ps (runs/24).
* ``make ci-flow`` does not run ``check-dont-use`` or
  ``test-check-dont-use`` yet. Its other steps ran one by one on this build
  and passed: the stage checks on their four faults, the proof of the
  placed lane against its RTL, the floorplan check's own bad cases, the
  scan shift through both lane chains and its broken case, and the early
  sign-off of both levels. No other sign-off ran on these layouts.

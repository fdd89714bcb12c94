Outlines and pins of the two grades
===================================

The 1.2 GHz grade must drop into release 1.2's place in the chip, so each
level's LEF view must equal the 1.125 GHz grade's at one commit.
``scripts/compare_outlines.py`` compares two LEF views of a level: the
macro's name, class, foreign cell and size, every pin's name, direction,
use, layers and shapes as written, and the layers that carry obstructions.
It fails on any difference and on any statement it does not read. ``make
signoff GRADE=1200`` runs it (``make compare-outlines``) against the
1.125 GHz build named by ``OUTLINE_REFERENCE_BUILD``, and fails when that
folder or a view is missing. ``make test-compare-outlines`` (in CI) passes a
hand-written view against itself and fails on a copy with one pin moved::

   PASS outline_case: 8 pins, size 12.96 x 8.64, obstruction layers M1 M2 M3
   FAIL pin cfg_freq[1]: M5 rect (3.552 8.556 3.576 8.64) vs (3.744 8.556 3.768 8.64)
   compare_outlines: failed on the bad input, as it must

The pins followed the netlist
-----------------------------

Run on the views of earlier builds, the script found the outlines, the pin
names, directions and uses and the obstruction layers equal, but pins at
other places:

.. list-table::
   :header-rows: 1

   * - Views compared
     - Lane pins moved (of 296)
     - Top pins moved (of 676)
   * - release 1.2 and runs/44 (release 1.2's RTL at 833 ps)
     - 296
     - 126
   * - runs/44 and runs/45 (the lane's synthesis bar lifted)
     - 295
     - 121
   * - release 1.2 and runs/45
     - 286
     - 100

Each difference is one M5 rectangle that slid along its edge, by up to
27 um in the lane (``rec_phase[0]``) and 338 um at the top
(``rst_core_n``). The lane's pins and the top's north pins were placed by
the pin placer with edge constraints alone, so they moved with every
netlist, the grade's period and the lifted bar included. The top's south
pins, placed at computed positions, did not move.

Fix
---

The floorplans now place these pins from tables of release 1.2's places,
``flow/pins_zomba_lane.csv`` (296 pins) and ``flow/pins_zomba_fe.csv`` (131
north pins), which ``scripts/pin_table.py`` wrote from release 1.2's routed
DEFs (commit 5e4fc56). A port that a table lacks, or a table row that
matches no port, stops the floorplan. The outlines, the top's south pins
and the grid scripts are as in release 1.2::

   $ git diff --stat 5e4fc56 -- flow/pdn_zomba_lane.tcl flow/pdn_zomba_fe.tcl
   $ git diff 5e4fc56 -- flow/floorplan_zomba_lane.tcl flow/floorplan_zomba_fe.tcl flow/floorplan.tcl

The second shows only the pin placer's calls replaced by the tables. The
grade's lane floorplan placed all 296 pins, and its DEF gives every one at
exactly release 1.2's place.

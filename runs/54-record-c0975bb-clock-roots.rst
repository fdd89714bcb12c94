Record runs at c0975bb: the 1.2 GHz top fails the hold-buffer check
=====================================================================

Runs, side by side on 2026-12-28 from 01:31, each on a fresh clone of
commit c0975bb (the repaired RTL and every new bench run) into an empty
build folder, with an empty home folder and no other environment than the
tool paths:

* ``make signoff RECORD=1 THREADS=4 JOBS=7``;
* ``make signoff GRADE=1200 RECORD=1 THREADS=4 JOBS=7
  OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``.

An earlier start of both, at e5fc50d, was stopped 10 minutes in, during the
lanes' layout, when ``restart_pulse_taken`` was added (runs/53); nothing of
it is used.

Results
-------

::

   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off passed: zomba_lane, zomba_fe and the own checks

   SIGNOFF PASS zomba_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL hold-buffer area zomba_fe: 10286 cells, 844.8 um2 = 15.35% of 5504.0 um2 cell area (limit under 10%)
   PASS clock insertion SS: 589.4 ps at u_clock_core.u_shift_sync.stage1$_DFF_P_/CLK (limit 595 ps)
   sign-off failed: own-checks

Every other own check passed at both grades, the outline comparison
included. The 1.125 GHz top had hold buffers at 6.47% of its cell area and
491.4 ps of insertion. Neither run is a record: ``runs/signoff.csv`` is
not taken from them.

The 1.125 GHz lane's netlist changed: its synthesis weighs power by the
workload's activity at lane 0's ports, and the repaired top holds the
lanes' enables until the start, which moves ``cfg_enable``'s toggles. Its
sign-off gave +14.7 ps of setup, +10.1 ps of hold and 12.740 mW, against
+12.2 ps, +8.3 ps and 12.795 mW for release 1.2's lane. The 1.2 GHz lane's
netlist and DEF are runs/51's.

Diagnosis
---------

The top's stages already showed it: hold buffers of 844.8 um2 after global
route, against 392.8 um2 in a build of the first repair (5e7d6f8) and
326.7 um2 at 1.125 GHz. The tree stage's hold repair in shift met 1,464
endpoints at -126.4 ps (``u_write_sync.stage1`` of an input buffer) and
put in 6,534 buffers, and repair after global route 4,373 more for 189
endpoints at -92.8 ps.

A timing run of the routed top in shift at SS gave the core's registers
at 736 to 750 ps and the sample tree's at 640 ps. The clock path of
``gen_carrier[3].u_input_buffer.sample[2]`` runs from ``scan_clk`` through
the core's scan gate (ICGx1, 72 ps) and two long-wire buffers (94 ps) to the
OR. The tree builder had moved the core controller's functional gate and OR
from the planned root at 316.5 um to 386.7 um, toward its tree, and left
the scan gate at 317.4 um; the stage's own placement of the roots (runs/47)
comes before the tree. Locking the three cells before the tree did not stop
the move. In the 1.125 GHz build the builder moved them 8 um.

The moved root also lengthened the memory branch to 15 levels (385 ps,
against 12 levels and 313 ps at 1.125 GHz), and with it every register's
insertion: the registers came at 610 ps at the tree stage.

Fix and trial
-------------

The tree stage places the roots at the planned point again right after the
tree is built, and legalizes, before the memory branch and the trees'
alignment (306b9a3). On the same placements:

.. list-table::
   :header-rows: 1

   * - Tree stage and global route
     - 1.2 GHz before
     - 1.2 GHz after
     - 1.125 GHz before
     - 1.125 GHz after
   * - Memory branch levels
     - 15
     - 13
     - 12
     - 12
   * - Registers at the tree stage
     - 610.4 ps
     - 570.3 ps
     - 504.3 ps
     - 506.3 ps
   * - Shift hold repair at the tree stage
     - 1,464 endpoints, 6,534 buffers
     - 641, 1,777
     - 1,069, 2,579
     - 1,174, 2,484
   * - Hold buffers after global route
     - 844.1 um2
     - 287.4 um2
     - 326.7 um2
     - 341.3 um2

The record runs were started again on fresh clones of 306b9a3 (runs/55).

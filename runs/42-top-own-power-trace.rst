The top's own power since runs/36
=================================

The top's own cells drew 11.79 mW at TT in the workload in the record run of
runs/36 (commit cfb718f) and 12.43 mW in the record run of release 1.2
(runs/39, commit 3b8b777), with the same netlist from synthesis. We compared
the two top layouts cell by cell. Of the 0.64 mW, 0.68 mW is in the buffer
trees that carry the record bus (``rec_delay``, ``rec_phase``, ``rec_gain``)
from the path engine to all eight lanes. In 3b8b777 the route stage's setup
repair sized 874 of these buffers up to BUFx6f and BUFx12f. In cfb718f the
same step left them at BUFx2 and BUFx3. The lane inputs whose setup grew in
the new lane views (``rec_valid``, ``rec_first``, ``rst_core_n``,
``iq_out_ready``) account for 0.004 mW of the change.

Runs, on 2026-12-27:

* a fresh clone of commit cfb718f, ``make handoff THREADS=3`` into an empty
  build folder (10 minutes). Its final top has 38,002 cells with 357.8 um2 of
  hold buffers, and its final lane has 30,241 cells and 4,193.0 um2, as in
  runs/36. The two synthesis netlists of the top are the same file by
  SHA-256, and no flow file or constraint that the top's stages read
  differs between cfb718f and 3b8b777 (``flow/cts.tcl`` differs in a comment).
  Only the lane's views differ.
* ``signoff run signoff/zomba_fe.toml --only power -j 3`` and the same for
  ``zomba_lane``, each into a folder of its own, then ``make power-groups
  POWER_RUN=runs/36`` with ``POWER_LANE`` and ``POWER_TOP`` set to those
  folders.
* the release build of 3b8b777 as it stands (its final DEFs are those of
  runs/39 by SHA-256), with ``scripts/power_registers.tcl`` and
  ``scripts/power_groups.py`` run on its sign-off folders into a folder of
  our own.
* ``scripts/compare_layout_power.py`` on both power folders, their
  connection tables and the stage DEFs of both builds.
* ``scripts/lane_pin_timing.tcl`` on each final DEF, with the layout's SS
  parasitics (``final/slow.spef``), the SS libraries, that build's lane view
  and ``constraints/zomba_fe.func.sdc`` with propagated clocks and on-chip
  variation.
* ``scripts/route_repair_steps.tcl`` on each build's clock tree database, run
  by the layout tool in the route stage's environment (the Makefile's
  ``top_backend_env``, THREADS=3). It repeats the route stage's repairs on
  global routes and writes every master after each step. Both trials end
  with the instances and masters of their build's route DEF, 61,570 and
  61,115 instances, none different. Two more trials swapped the lane views
  between the databases.

The rebuild gives the figures of runs/36 again::

   PASS  power        6 of 6 items passed, 296 s
   figures: power_mw=164.81
   power groups: lane 13.287 mW, top 271.109 mW with the lanes, tables in /work/hPow/build/power/tables.rst

The top's run leaves the lanes out under ``--only power``, so its
``power_mw - macro_power_mw`` is 164.812 - 153.020 = 11.792 mW, against
11.79 mW in runs/36. The lane gives 13.287 mW and the chip 271.109 mW, as in
``doc/power.rst``.

Groups
------

.. list-table:: The top's own cells by group, TT in the workload, mW
   :header-rows: 1

   * - Group
     - cfb718f (runs/36)
     - 3b8b777 (runs/39)
     - Change
   * - Clock tree buffers and inverters
     - 3.548 (439 cells)
     - 3.462 (421 cells)
     - -0.086
   * - Clock gates
     - 0.606
     - 0.624
     - +0.018
   * - Register clock pins
     - 3.465
     - 3.469
     - +0.004
   * - Registers, data
     - 0.808
     - 0.815
     - +0.007
   * - Combinational logic
     - 3.323 (31,525 cells)
     - 4.017 (31,210 cells)
     - +0.694
   * - Leakage
     - 0.042
     - 0.041
     - -0.001
   * - Own cells
     - 11.792
     - 12.429
     - +0.637

The combinational logic rose from 1.272 to 1.720 mW of internal power and
from 2.051 to 2.298 mW of switching. The clock tree builder made 164 buffers
for the clk_core register tree against 184, which goes with the clock tree's
0.086 mW less.

Where the combinational logic went
----------------------------------

The script counts every logic cell with the loads at the end of its net, and
a repair cell with the loads of the net that it buffers. Leakage is
included here, so the rows add up to 3.340 and 4.036 mW.

.. list-table:: Logic by where its net ends, mW
   :header-rows: 1

   * - Net ends at
     - cfb718f
     - 3b8b777
     - Change
   * - Lane inputs ``rec_delay``, ``rec_phase``, ``rec_gain`` (76 bits, eight lanes)
     - 1.187
     - 1.868
     - +0.681
   * - Lane inputs ``hist_data`` (memory read data)
     - 0.259
     - 0.296
     - +0.037
   * - The other lane inputs, ``rec_valid``, ``rec_first``, ``rst_core_n`` and ``iq_out_ready`` among them
     - 0.107
     - 0.119
     - +0.012
   * - Register data pins
     - 0.475
     - 0.481
     - +0.006
   * - Memory pins
     - 0.481
     - 0.447
     - -0.034
   * - Other logic and nets with loads of several kinds
     - 0.830
     - 0.822
     - -0.008
   * - Scan enables, resets, ports
     - 0.001
     - 0.003
     - +0.002

By name and stage, the same change reads as the placement's repair buffers
and the route stage's slew buffers, because the record bus trees are built
of those. The names come from a running count, so a name in both layouts
is not the same cell. Only the synthesis names can be matched: 19,241 are
in both, 46 only in cfb718f and 60 only in 3b8b777, which the repairs took
out or rebuilt.

.. list-table:: Own logic cells by the repair that added them, count and mW
   :header-rows: 1

   * - Cells
     - cfb718f
     - 3b8b777
     - Change (mW)
   * - Repair buffers (``rebuffer*``) added at placement
     - 8,788, 1.683
     - 9,102, 2.187
     - +0.504
   * - Slew and load buffers (``load_slew*``, ``max_length*``) added at route
     - 2,704, 0.654
     - 2,248, 0.834
     - +0.180
   * - Synthesis cells, 1,041 of them with another size
     - 13,387, 0.649
     - 13,401, 0.689
     - +0.040
   * - Hold buffers, all stages
     - 4,343, 0.286
     - 4,343, 0.258
     - -0.028
   * - Gates remapped by repair, all stages
     - 215, 0.026
     - 138, 0.021
     - -0.005
   * - Other repair, slew and port buffers, scan enable tree, ties and spares
     - 2,088, 0.044
     - 1,978, 0.045
     - +0.001

The record bus trees
--------------------

Each of the 76 bits leaves a path engine register through an inverter and
reaches the eight lanes through about 21 buffers. Each bit switches 0.36
times a nanosecond on average at the lane pins. Both layouts have about the
same number of tree cells, but 3b8b777 builds them of larger buffers. The
trees take 234.4 um2 against 123.6 um2, 110.8 um2 more, while the top's cell
area grew by 97.5 um2 (5,012.3 to 5,109.8 um2).

.. list-table:: Buffers of the record bus trees by final master, count and mW
   :header-rows: 1

   * - Master
     - cfb718f
     - 3b8b777
   * - BUFx12f
     - 0
     - 395, 0.684
   * - BUFx6f
     - 4, 0.005
     - 479, 0.546
   * - BUFx3
     - 365, 0.356
     - 377, 0.352
   * - BUFx2
     - 1,179, 0.754
     - 237, 0.145
   * - BUFx4, BUFx4f, BUFx5
     - 44, 0.052
     - 92, 0.117
   * - All, internal and switching
     - 1,592, 1.167 (0.369 and 0.793)
     - 1,580, 1.843 (0.832 and 1.009)

The route stage sets these masters. Its slew and load repair on the global
routes downsizes the trees and adds buffers, which leaves the record inputs
failing in both builds. The setup repair then closes them in different ways.
In cfb718f it took out 627 buffers and rebuilt the trees with 432 new small
ones, 356 of them in these trees, and ended with the record inputs 8.5 to
36.5 ps clear. In 3b8b777 it took out 174 buffers and inverters, gave 1,130
tree buffers their final master (874 of them BUFx6f or BUFx12f) and ended
45.3 to 160.3 ps clear. Worst setup at the lane inputs after each step, in
ps, with the number of failing pins (the trial's own lines, worst over the
stage's scenes, shortened to the record inputs)::

   cfb718f
   step global_route:  rec_bank 138.9 0, rec_delay 89.4 0, rec_first 106.1 0, rec_gain 88.6 0, rec_last 107.2 0, rec_phase 74.8 0, rec_valid 56.7 0
   step repair_design: rec_bank 56.4 0, rec_delay -61.9 6, rec_first -70.4 1, rec_gain -78.5 8, rec_last -1.3 1, rec_phase -60.6 13, rec_valid -148.0 4
   step setup:         rec_bank 34.2 0, rec_delay 8.6 0, rec_first 36.5 0, rec_gain 12.0 0, rec_last 12.4 0, rec_phase 8.5 0, rec_valid 11.6 0
   3b8b777
   step global_route:  rec_bank 183.9 0, rec_delay 138.5 0, rec_first 70.6 0, rec_gain 153.0 0, rec_last 215.4 0, rec_phase 136.3 0, rec_valid 97.1 0
   step repair_design: rec_bank 69.0 0, rec_delay -83.6 6, rec_first 5.7 0, rec_gain -24.6 4, rec_last 100.0 0, rec_phase -12.8 3, rec_valid 97.1 0
   step setup:         rec_bank 130.8 0, rec_delay 53.2 0, rec_first 152.1 0, rec_gain 72.8 0, rec_last 160.3 0, rec_phase 60.0 0, rec_valid 45.3 0

.. list-table:: Final power of the tree buffers by the step that last set their master, count and mW
   :header-rows: 1

   * - Step
     - cfb718f
     - 3b8b777
   * - Setup repair on global routes
     - 1,313, 0.939
     - 1,130, 1.452
   * - Slew and load repair on global routes
     - 196, 0.143
     - 325, 0.257
   * - Earlier stages
     - 83, 0.084
     - 123, 0.133
   * - Later stages
     - 0
     - 2, 0.002

The setup repair on global routes thus accounts for 0.513 mW of the trees'
0.676 mW. Their cells were first placed by the placement's buffering, which
is why the by-name table puts 0.504 mW on it.

The lane views
--------------

The lane views changed the library setup at the lane inputs and the lane's
pin positions. The record pins moved along the lane's north edge: the
``rec_delay`` pins span x = 7.5 to 24.4 um instead of 9.4 to 22.8 um, and
one ``rec_phase`` pin moved to 27.9 um. The ``rst_core_n`` pin moved 10 um
and ``iq_out_ready`` 20 um. The final layouts time as follows (SS, mode
func, worst of the eight lanes):

.. list-table:: Lane inputs in the final layouts, ps
   :header-rows: 1

   * - Input
     - Slack, cfb718f
     - Slack, 3b8b777
     - Library setup at that pin, cfb718f
     - Library setup at that pin, 3b8b777
     - Logic ahead of the pin (mW), cfb718f and 3b8b777
   * - ``rec_valid``
     - +53.6
     - +91.2
     - 232.9
     - 251.8
     - 0.004, 0.004
   * - ``rec_first``
     - +50.0
     - +147.1
     - 226.8
     - 250.0
     - 0.005, 0.010
   * - ``rst_core_n``
     - +309.1
     - +248.5
     - 156.2
     - 182.2
     - 0.000, 0.000
   * - ``iq_out_ready``
     - +727.8
     - +563.7
     - 304.7
     - 368.1
     - 0.000, 0.000
   * - ``rec_delay``
     - +57.0
     - +111.0
     - 30.6
     - -0.9
     - 
   * - ``rec_phase``
     - +56.9
     - +120.0
     - 61.8
     - 2.6
     - 
   * - ``rec_gain``
     - +73.2
     - +114.6
     - 26.6
     - 89.5
     - 

The setup at the four inputs grew by 19 to 63 ps at the worst pins, but
their paths are short buffer trees off single registers or ports. Their
logic draws at most 0.010 mW, and ``rec_valid`` and ``rec_first`` ended
with more slack, not less. In the route stage ``rec_valid`` was the worst
input of cfb718f after the slew repair (-148.0 ps) and passed in 3b8b777
(+97.1 ps). The record bus inputs, whose setup mostly fell, are where the
power went.

The upsizing is not a direct effect of the new views. Trials of the route
stage with the views swapped gave these logic buffers after the setup
repair:

.. list-table:: Logic BUFx12f and BUFx6f after the route stage's setup repair
   :header-rows: 1

   * - Clock tree database
     - Lane views of cfb718f
     - Lane views of 3b8b777
   * - cfb718f
     - 0 and 156 (the build)
     - 0 and 166
   * - 3b8b777
     - 2 and 208
     - 417 and 739 (the build)

Cause
-----

The rise is one outcome of the route stage's setup repair. With the
placement and clock tree that the new lane views led to, and those views at
route, the slew and load repair left 13 record bus pins failing by up to
83.6 ps. The setup repair closed them by sizing the record bus trees up to
BUFx6f and BUFx12f, which it did in neither crossed trial nor in cfb718f,
where it rebuilt the trees with BUFx2 after a failure led by ``rec_valid``.
The bus switches often and reaches eight lanes, so 874 larger buffers cost
0.68 mW. Nothing of the rise comes from repairs on the paths
into ``rec_valid``, ``rec_first``, ``rst_core_n`` or ``iq_out_ready``, from
hold repair (0.028 mW less) or from the clock tree (0.086 mW less). The
top's own goal of 13.0 mW still holds. A first trial to recover the power
would keep the route stage's setup repair off the large buffers on the
record bus, which was not run.

Not run or not checked
----------------------

* The DEFs of runs/36 have no recorded checksum, so the rebuild is compared
  by its figures alone (power to 0.001 mW, cells, hold-buffer area). It used
  THREADS=3 where runs/36 used 4.
* The sign-off command ran only its power check on the rebuild. No slack,
  electrical or full run was made, and ``runs/signoff.csv`` gains no row.
* The route stage trials stop after the hold repair on global routes. Their
  masters were compared, and no power was measured on them. The crossed
  trials were not carried on to detailed routes or the final stage.
* Why the setup repair sized the trees in one case and rebuilt them in the
  other was not found. The placement's setup repair also differs (64 failing
  endpoints in cfb718f against 6), which was not traced.
* The lane input timing comes from the layout's own SS extraction, not the
  sign-off's, so it differs from the sign-off slack check (``rec_valid``
  +53.6 ps here, +43.4 ps in runs/40). Only mode func at SS was timed.
* The switching added by the larger buffers' input pins and by the moved
  lane pins' wires was not separated.
* No glitch power, as in the sign-off check.

Power by group
==============

We measured both levels at TT in the bench's workload, as the sign-off figure is measured, and
split the power by group, by unit and by threshold voltage (the document "Power"). The layouts are
those of ``make handoff-base THREADS=4 JOBS=4`` on a clone of commit 89a9837: head's RTL with
release 1.1's flow. Commands, on 2026-12-26::

   make handoff-base THREADS=4 JOBS=4
   signoff run signoff/zomba_lane.toml --only power -j 4 --out build/signoff/power_lane
   signoff run signoff/zomba_fe.toml --only power -j 4 --out build/signoff/power_top
   make power-groups
   make test-power-groups

``make power-signoff`` runs the two sign-off commands.

The first run of the lane failed before any power was computed. The bench at 89a9837 reads its
cases from ``build/rev1/src/tests/cases`` unless ``+cases`` names a folder, and only the metal
revision's flow makes that copy::

   ERROR power        0 of 1 items passed, 336 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: no operations or expected outputs read for workload

We linked that folder to ``tests/cases``, whose files at 89a9837 are the patched ones. The
bench reads ``tests/cases`` again since commit b6cd819, so the link is no longer needed and
``make power-signoff`` does not make it.

The top's run leaves the lanes out. It takes a hardened block's power only from a whole passing
run of the block, and the lane's run here judged power alone. Naming the lane's folder as the
macro's ``report`` in a copy of the configuration changed nothing, and adding the levels check
failed it::

   FAIL  levels       0 of 1 items passed, 0 s
           fail zomba_lane: no run of its own has judged this GDS; see 'signoff help levels'

So the top's total is its own run's 199.86 mW plus eight times the lane's 14.062 mW, as the
sign-off command would add them after a whole lane run. That copy of the configuration was not
kept.

We then ran the whole sign-off of the lane on the same layout (``signoff run
signoff/zomba_lane.toml -j 6``, 781 s) and the top's power check again (``--only power --out
build/signoff/power_top_full``). The lane passed 27 checks and failed only the record, whose
rows are still those of release 1.1::

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 1.0392e+05, recorded as 1.066e+05 (within 2.13e+03)
   SIGNOFF FAIL zomba_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

With that run in place the top's check counted the lanes itself, and gave the tables' sum::

   note: each zomba_lane counts with the 14.06 mW of its own run
   figures: power_mw=312.36

Report lines::

   PASS  power        4 of 4 items passed, 471 s
   figures: power_mw=14.062
   annotated: 100 % (at least 95), of 120129 pins
   PASS  power        6 of 6 items passed, 300 s
           note: the power of fakeram7_256x32, zomba_lane, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=199.86
   annotated: 100 % (at least 95), of 125648 pins
   power groups: lane 14.062 mW, top 312.357 mW with the lanes, tables in build/power/tables.rst
   FAIL power groups: tests/cases/power_missing_column/power/instances.tsv has no column total_w
   power_groups: failed on the bad input, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/17)
     - This run
   * - Lane, workload at TT
     - 14.028 mW
     - 14.062 mW
   * - Top without its lanes
     - 199.754 mW (the total less eight lanes)
     - 199.861 mW
   * - Top with its lanes
     - 311.978 mW
     - 312.357 mW
   * - Lane clock network, of it the registers' clock pins
     -
     - 5.767 mW, 4.193 mW
   * - Memories (estimate)
     -
     - 186.748 mW

The lane is synthesized from head's RTL, in which the SATURATE rule of metal revision 1 is
ordinary logic, so its netlist is not release 1.1's.

The register clock-pin split and the cells' connections come from ``scripts/power_registers.tcl``
in an OpenROAD session on each run folder's own database, parasitics, port loads and activity.
The layout program can't read the database that the sign-off command exports, so the session
runs in OpenROAD, as the command's own power session does. Every group of the tables adds up to
the report's clock, sequential, combinational and macro figures within 0.1%.

Times: the lane's check 471 s (8 minutes with its start), the top's 300 s, each at 4 cores, and
``make power-groups`` 3.6 minutes at one thread (two sessions of about 1.5 minutes and 30 s for
the tables).

Not measured:

* a whole sign-off of the lane, and so the top's figure with its lanes from the sign-off command
  itself;
* glitch power (the activity comes from a simulation without cell delays), other corners, and
  leakage at a hot corner;
* the memories' real power, since their views are abstract and typical-only;
* activity by time window: every share is over the whole workload, start and drain included, so
  the switching of idle cycles apart from busy ones is unknown;
* the other lanes' own activity: all eight count with the power of ``u_lane_0``;
* mode shift, the static drop at these figures, and any of the recovery measures, none of which
  was built.

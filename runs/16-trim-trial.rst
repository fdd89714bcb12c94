Macro clock trim on a pushed layout
===================================

Runs: ``make top-trim-trial THREADS=4`` on two routed tops, with the trial
and the trim stage of this record on commit be353f0, on 2026-12-21. One is
the v1.0 top, rebuilt from a fresh clone of 717fc40 (``BUILD=`` that clone's
build folder). The other is a copy of the ECO stage of the 1.1 build at
be353f0, with the lane's final netlist, parasitics and views beside it.

The macro clock branch runs from the gate copy through about ten levels of
BUFx12 and BUFx12f cells to a leaf buffer at each of the 38 macro clock
pins. The trim stage had only met layouts with every pin within 10 ps of
plan, so it had never changed one. The trial makes it act. On a scratch copy
of the ECO stage's database, ``flow/trim_trial.tcl`` takes the branch cell
with the fewest pins behind it (at least four) and gives it the size whose
move at SS, with placement parasitics, is the smallest of those at 20 ps or
more. It routes the changed nets, and the trial then measures all pins flat,
runs
``flow/trim.tcl`` on the result, and measures the routed trim flat again. It
fails unless at least four pins end up 15 ps or more off plan at SS and
every pin is within 10 ps of plan at both corners after the trim. On both
tops the cell was ``clkbuf_10_0__f_macro_clock``, ahead of the four bank
clocks of carrier 0, and BUFx12f became BUFx4 (24.5 ps estimated).

Trim as it stood
----------------

On the v1.0 top the trim changed nothing and the trial failed::

   trim measured: error SS 1.6 to 27.0 ps, FF -5.6 to 6.4 ps
   trim: macro_clock_gate is OR2x6_ASAP7_75t_SL, worst error 27.0 ps
   trim single pins (0 delay cells): error SS 1.6 to 27.0 ps, FF -5.6 to 6.4 ps
   FAIL trim trial: a pin is 27.0 ps off plan after the trim (limit 10 ps)

Its first step resizes only the gate copy and any delay cells in line after
it, which move every pin alike, and the gate copy was already at its
fastest size. Its second step adds delay cells, which only make a pin later.
Nothing in the stage could bring a late group forward.

The trim now starts with a group step. Every branch cell below the gate copy
with two or more pins behind it, and those pins more than 10 ps off plan, is
resized, smallest groups first. It takes the buffer size (BUFx2 to BUFx16f)
that leaves its own pins nearest to plan, provided no pin of the branch ends
further off than the worst before. The step leaves a layout with every pin
within 10 ps as it was. Run by hand on the unpushed v1.0 ECO layout, the trim
routed no net again.

With only that change, the trim on the 1.1 top gave three early pins of
carrier 5 a BUFx12f each, and the routed result was later than the trim's
estimate at both corners. A resized cell of the branch came out within
0.6 ps of its estimate.

.. list-table::
   :header-rows: 1

   * - Pin of carrier 5
     - SS estimated (ps)
     - SS routed (ps)
     - FF estimated (ps)
     - FF routed (ps)
   * - gen_bank[1] clk
     - +7.7
     - +12.1
     - -0.6
     - +2.5
   * - gen_bank[2] clk
     - +7.4
     - +11.0
     - -0.9
     - +1.4
   * - gen_bank[3] clk
     - +7.0
     - +11.4
     - -1.5
     - +1.6

A delay cell is now kept only where the estimate leaves its pin within the
trim's pin aim of 5 ps at both corners. On the 1.1 top that kept none.

Results
-------

The pushed pins are the clock pins of carrier 0's banks
(``gen_carrier[0].u_history.gen_bank[N].u_bank.u_bank/clk``). Errors are
the flat measurement against plan (-80 ps at SS, -42 ps at FF) before the
push, after it and after the trim.

.. list-table::
   :header-rows: 1

   * - Top
     - Pin
     - SS before, pushed, trimmed (ps)
     - FF before, pushed, trimmed (ps)
   * - v1.0
     - gen_bank[0]
     - +2.9, +27.0, +2.9
     - -5.0, +6.4, -5.0
   * - v1.0
     - gen_bank[1]
     - +2.5, +26.6, +2.5
     - -5.6, +5.9, -5.6
   * - v1.0
     - gen_bank[2]
     - +2.8, +27.0, +2.8
     - -5.5, +6.1, -5.5
   * - v1.0
     - gen_bank[3]
     - +2.2, +26.4, +2.2
     - -6.0, +5.5, -6.0
   * - v1.0
     - worst of all 38 pins
     - 8.8, 27.0, 8.8
     -
   * - 1.1
     - gen_bank[0]
     - -7.4, +16.8, +3.6
     - -11.5, 0.0, -5.9
   * - 1.1
     - gen_bank[1]
     - -7.6, +16.6, +3.4
     - -11.7, -0.2, -6.1
   * - 1.1
     - gen_bank[2]
     - -7.7, +16.5, +3.4
     - -11.7, -0.2, -6.1
   * - 1.1
     - gen_bank[3]
     - -8.1, +16.1, +3.0
     - -12.2, -0.7, -6.5
   * - 1.1
     - worst of all 38 pins
     - 12.2, 16.8, 9.8
     -

On v1.0 the group step put the pushed cell back to BUFx12f, and the flat
figures after the trim equal those before the push. On 1.1 it made
``clkbuf_10_0__f_macro_clock`` a BUFx8 and also resized two groups that
were over 10 ps off before the push, carrier 7 (``clkbuf_10_8__f``, BUFx12)
and carriers 6 and 7 (``clkbuf_6_3_0``, BUFx4)::

   trim groups: error SS -7.0 to 7.2 ps, FF -9.8 to 2.6 ps
   PASS offset MACRO_EARLY SS: built -87.1 to -71.2 ps against plan -80 ps, worst 8.8 ps off at gen_carrier[7].u_history.gen_bank[0].u_bank.u_bank/clk (limit 20 ps)
   PASS offset MACRO_EARLY FF: built -51.8 to -39.4 ps against plan -42 ps, worst 9.8 ps off at gen_carrier[5].u_history.gen_bank[3].u_bank.u_bank/clk (limit 20 ps)
   PASS trim trial: every pin within 10 ps of plan after the trim

The worst pin after the trim, carrier 5's bank 3 at FF, is one that the
trim did not touch (9.5 ps before the push). Run by hand on the unpushed 1.1
ECO layout, the same trim took the worst error from 12.2 to 9.8 ps, with the
same three cells resized and six nets routed again. That layout is the one
the 1.1 build's own trim had made worse (14.9 ps at SS, as the message of
commit be353f0 records) and then set aside.

Every pushed and trimmed layout routed with 0 DRC violations and no wiring
fault. The flat clk_core WNS was the same before the push, after it and
after the trim, and the trim stage's figures equal the ECO stage's. At v1.0
the stage gave +19.2 ps setup at SS and +10.2 ps hold at FF, and flat timing
5.4 ps and 10.2 ps. At 1.1 those were +63.0 ps, +10.4 ps, 7.8 ps and
10.2 ps.

Commands and times
------------------

::

   make top-trim-trial BUILD=<v1.0 clone>/build THREADS=4
   make top-trim-trial BUILD=<copy of the 1.1 files> THREADS=4

The trial reads ``eco/zomba_fe.odb``, ``.v`` and ``.spef`` of the top, and
the lane's final netlist, ``slow.spef``, ``fast.spef`` and views. It writes
only into the top's ``trim_trial`` folder and has no rule that rebuilds an
earlier stage. The last runs, with the files of this record, took 6 min 50 s
on v1.0 and 8 min 8 s on 1.1 and repeated the earlier runs' figures exactly.
Those had taken 5 min 36 s and 5 min 21 s on a less busy machine. Most of the
time goes on six flat sessions of about 40 s each, with 25 s for the push and
47 s for the trim.

Not checked
-----------

* Neither the sign-off command nor the final stage nor the GDS was run on a
  trial layout.
* The push is late only and uses one cell. No size of that cell made its
  pins earlier (BUFx16f made them 1.3 ps later at SS), so resizing can't
  push pins early.
* On v1.0 the group step only undid the push. On 1.1 it landed on other
  sizes, but it was still putting right a single resized cell.
* No delay cell was kept on a routed layout with the new rule. The 2 to
  5 ps gap between estimate and routing comes from three cells on one
  layout.
* The gate copy's resize, which the 1.1 build's own trim made, was not
  repeated here. Its estimate was not compared with the routed result.
* At 9.8 ps the 1.1 result is within 0.2 ps of the trim's aim.

Release 1.0 rebuilt
-------------------

The repository holds no ``v1.0`` tag, so the release commit was checked out
by its hash, 717fc40, the commit that the README and the release note name.
A fresh clone, with an empty build folder and an empty home folder, ran::

   env -i PATH=$PATH HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
       PYTHON_EXE=/opt/eda/bin/python3 make handoff THREADS=4

It took 19 min 46 s and exited 0 with::

   PASS hand-off manifest: 23 files, commit 717fc40 (clean), .../build/handoff/manifest.txt

Its stage figures are those of runs/11. The lane's final stage gave
+5.4 ps setup at SS, +10.3 ps hold at FF and 4,109.6 um2, and the top's
+19.2 ps and +10.2 ps, both with 0 DRC violations. The top's trim measured
SS -77.8 to -71.2 ps and FF -48.0 to -40.3 ps and changed nothing. Neither
the sign-off command nor the own checks were run on this build, and no file
was compared with the release run's.

Release 1.3, release runs of both grades
========================================

Runs, side by side on 2026-12-27, each in the clone of its record run
(runs/51), fast-forwarded from b088466 to the release commit ebf2270, with an
empty home folder and no other environment than the tool paths:

* ``make signoff RELEASE=1 THREADS=4 JOBS=7``, 61 minutes;
* ``make signoff GRADE=1200 RELEASE=1 THREADS=4 JOBS=7
  OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``, 61 minutes.

The release commit differs from b088466 in documents, run records,
``runs/signoff.csv`` and the Makefile's help lines and picture name, none of
which a layout stage hashes, so the content stamps kept every layout stage
and neither run rebuilt anything: their logs have no layout or synthesis
step, and the final DEFs are those of runs/51 (SHA-256 ``80299d09...`` and
``e09a7027...`` at 1.125 GHz, ``55cb10b0...`` and ``e0e15ec3...`` at
1.2 GHz). Both exited 0::

   PASS hand-off manifest: 24 files, commit ebf2270 (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit ebf2270 (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zomba_fe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS outlines: both levels equal those of the 1.125 GHz build
   sign-off passed: zomba_lane, zomba_fe and the own checks

All four levels were judged under the release bars (``release: true`` in
each report, nothing left unrun). The record check compared every recorded
figure with the rows of runs/51: 17 of 17 at each lane and 18 of 18 at each
top. Every own check passed again with the lines of runs/51.
``signoff/pending`` is empty.

Under the release bars the mutant and coverage checks count the design's
own bench alone:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and in control
     - Lines, branches
   * - ``zomba_lane``, ``zomba_lane_1200``
     - 27 of 30, 16 of 20 (at least 85% and 70%)
     - 100%, 100%
   * - ``zomba_fe``
     - 27 of 30, 17 of 20
     - 99.3%, 97.9%
   * - ``zomba_fe_1200``
     - 27 of 30, 17 of 20
     - 98.7%, 96.8%

Hand-off
--------

The hand-off of these runs carried release 1.2's skew schedule, which the
Makefile copied from the committed document for either grade. Commit
1c60813 generates the schedule of each grade from the record runs' clock
tables and makes the hand-off carry the grade's own. ``make handoff
GRADE=1200 THREADS=4`` in the grade's clone, fast-forwarded to dd37f4f,
rebuilt nothing and gathered the routed database, GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and the SDC of both modes of both levels, with the
grade's skew schedule (planned and built offsets of the 38 macro clock pins
at SS and FF) and the spare cell list::

   PASS hand-off manifest: 24 files, commit dd37f4f (clean), build/handoff/manifest.txt

Not run
-------

* The power tables come from ``make power-signoff power-groups`` on the
  record builds (``doc/power_tables_1125.rst``,
  ``doc/power_tables_1200.rst``), not from these runs; the power check of
  these runs gave the same lane and chip figures.
* ``make mutant-proofs`` as a whole was not run for the release. The fast
  proofs of runs/48 run in CI.

Release 1.1.1, release run
==========================

Run: ``make signoff RELEASE=1 THREADS=4 JOBS=10`` on commit 3de1206, the
release commit, on 2026-12-22, in the clone of the record run (runs/20),
fast-forwarded from 4c517a4 to 3de1206. Paths below are relative to the
build folder (``build/``). The release commit differs from 4c517a4 in
documents, run records and ``runs/signoff.csv`` alone, so the content
stamps kept every layout stage and the run rebuilt nothing: its log has no
layout step, and the changed levels' final DEFs are those of runs/20
(SHA-256 ``8866b6de...`` for the lane, ``a804d4d0...`` for the top). The
sign-off command ran at 10 cores, which changes no figure. The run exited 0
after 125 minutes::

   PASS hand-off manifest: 24 files, commit 3de1206 (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane_rev1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_fe_rev1: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off passed: zomba_lane_rev1, zomba_fe_rev1 and the own checks on them

Both changed levels were judged under the release bars (``release: true``
in both reports, nothing left unrun), and the record check compared every
recorded figure with the rows of runs/20 in ``runs/signoff.csv``: 17 of 17
at each level. Every own check passed again, with the same lines as in
runs/20: hold buffers, SLVT, insertion, MACRO_EARLY, skew, flat timing,
served paths, spare wiring, the four-state and capture checks, the
floorplan check, the scan shift through the changed lane and all 18 chains
of the changed top, the proofs of both changed netlists against the patched
synthesis and the directed SATURATE case on both, each with its failure on
the 1.1 netlists. ``signoff/pending`` is empty.

CI (``.ci/run`` on a clean clone of 3de1206, with an empty home folder)
passed in about 24 minutes while this run was going.

The release commit carries the tag ``v1.1.1``.

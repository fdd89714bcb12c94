Release 1.2, release run
========================

Run: ``make signoff RELEASE=1 THREADS=4 JOBS=12`` on commit 5e4fc56, the
release commit, on 2026-12-27, in the clone of the record run (runs/39),
fast-forwarded from 3b8b777 to 5e4fc56 with an empty home folder and no
other environment than the tool paths. The release commit differs from
3b8b777 in documents, run records, ``runs/signoff.csv`` and the barred-cell
check's allowance and bad case (commit c751903), none of which a layout
stage hashes, so the content stamps kept every layout stage and the run
rebuilt nothing: its log has no layout step, and the final DEFs are those of
runs/39 (SHA-256 ``80299d09...`` for the lane, ``e9ec4267...`` for the top).
The run exited 0 after 58 minutes::

   PASS hand-off manifest: 24 files, commit 5e4fc56 (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks

Both levels were judged under the release bars (``release: true`` in both
reports, nothing left unrun): the mutant and coverage bars count the
design's own bench alone (lane 27 of 30 and 16 of 20, top 27 of 30 and 17 of
20; lines and branches 100% and 100% at the lane, 99.3% and 97.9% at the
top). The record check compared every recorded figure with the rows of
runs/39 in ``runs/signoff.csv``: 17 of 17 at the lane and 18 of 18 at the
top. Every own check passed again with the lines of runs/39; the two proofs
of the final netlists were up to date by their content stamps, so they
printed the verdicts of runs/39 without running again. ``signoff/pending`` is empty.

The release commit carries the tag ``v1.2``.

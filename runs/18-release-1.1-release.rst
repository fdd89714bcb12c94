Release 1.1, release run
========================

Run: ``make signoff RELEASE=1 THREADS=4 JOBS=10`` on commit fc5bf22, the
release commit, in a fresh clone, on 2026-12-21. The clone's build folder
started empty: ``make handoff`` on commit dce7d0e built both levels there
first (16 minutes), and the release commit differs from it in documents, run
records and ``runs/signoff.csv`` alone, so the content stamps kept every
stage and the run rebuilt nothing. Its final DEFs equal those of the record
run of runs/17 byte for byte. The sign-off command ran at 10 cores, which
changes no figure. The run exited 0 after 124 minutes::

   PASS hand-off manifest: 24 files, commit fc5bf22 (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks

Both levels were judged under the release bars (``release: true`` in both
reports), with nothing open, and the record check compared every recorded
figure with ``runs/signoff.csv`` of runs/17: 17 of 17 at each level.
``signoff/pending`` is empty.

The release commit carries the tag ``v1.1``.

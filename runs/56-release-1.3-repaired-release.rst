Release 1.3, release runs of both grades after the repairs
==========================================================

Runs, side by side on 2026-12-28 from 05:05, in clones of the release
commit 7a8b6de whose build folders were copies of the record runs' builds
(runs/55), with an empty home folder and no other environment than the tool
paths:

* ``make signoff RELEASE=1 THREADS=4 JOBS=7``, 78 minutes;
* ``make signoff GRADE=1200 RELEASE=1 THREADS=4 JOBS=7
  OUTLINE_REFERENCE_BUILD=<the 1.125 GHz copy>``, 76 minutes.

Nothing was rebuilt: every layout stage's inputs equal those of runs/55.
A first start a minute earlier, at e188449, was stopped at its hand-off,
which carried the skew schedule of runs/51's layout; the schedules were
generated from runs/55 (7a8b6de) and the runs started again.

::

   PASS hand-off manifest: 24 files, commit 7a8b6de (clean), build/handoff/manifest.txt
   PASS  record       17 of 17 items passed
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks

   PASS hand-off manifest: 24 files, commit 7a8b6de (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zomba_fe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS outlines: both levels equal those of the 1.125 GHz build
   sign-off passed: zomba_lane, zomba_fe and the own checks

All four pass under the release bars, with every recorded figure within 2%
of runs/55's and every own check passing. The hand-off of the 1.2 GHz grade
carries SDCs at 833.33 ps, that of the 1.125 GHz grade at 888.9 ps, each
with its grade's skew schedule.

Under the release bars the design's own bench alone counts. It catches 27
of 30 mutants and 15 of 20 in control at the lane (survivors 2, 16 and 29;
94, 96, 105, 106 and 111) and 27 and 17 at the top (10, 27 and 30; 91, 95
and 101), at both grades; lane 96, top 27, 91 and 95 are caught by the
extra bench runs. Coverage by the design's own bench: lane 100% of lines
and branches, top 99.3% and 97.7% at 1.125 GHz and 98.7% and 96.7% at
1.2 GHz.

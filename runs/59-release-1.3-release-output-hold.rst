Release 1.3, release runs at c73082a
====================================

``make signoff RELEASE=1 THREADS=4 JOBS=7`` and ``make signoff GRADE=1200
RELEASE=1 THREADS=4 JOBS=7 OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``
ran side by side from 11:03 on the record clones of runs/58, pulled to
c73082a, in their build folders. Nothing was rebuilt: the hand-off was
gathered again from the record's layouts. Both exited 0.

::

   PASS hand-off manifest: 24 files, commit c73082a (clean), /work/rec1125/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks
   PASS hand-off manifest: 24 files, commit c73082a (clean), /work/rec1200/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zomba_fe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS outlines: both levels equal those of /var/cache/zomba-rec1125
   sign-off passed: zomba_lane, zomba_fe and the own checks

The per-figure comparison with the record and the own checks' lines are in
the run's logs, which are not committed, and were not copied here.

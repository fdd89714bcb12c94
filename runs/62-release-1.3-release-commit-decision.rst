Release 1.3, release runs at 81554c6
====================================

``make signoff RELEASE=1 THREADS=4 JOBS=4`` and ``make signoff GRADE=1200
RELEASE=1 THREADS=4 JOBS=4 OUTLINE_REFERENCE_BUILD=<the 1.125 GHz build>``
ran side by side on 2026-12-28 from 18:05 to 19:49 on the record clones of
runs/61, pulled to 81554c6, in their build folders. Nothing was rebuilt:
the hand-off was gathered again from the record's layouts. Both exited 0.

::

   PASS hand-off manifest: 24 files, commit 81554c6 (clean), /work/rec1125/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zomba_fe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off passed: zomba_lane, zomba_fe and the own checks
   PASS hand-off manifest: 24 files, commit 81554c6 (clean), /work/rec1200/build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zomba_fe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS outlines: both levels equal those of /var/cache/zomba-rec1125
   sign-off passed: zomba_lane, zomba_fe and the own checks

The record check passed 17 of 17 items at each lane and 18 of 18 at each
top, so every recorded figure of runs/61 was met again. The hold-buffer
shares came out as in runs/61 (lane 2.02% and top 5.73% at 1.125 GHz, lane
2.33% and top 5.79% at 1.2 GHz). The other lines of the own checks are in
the runs' logs, which are not committed.

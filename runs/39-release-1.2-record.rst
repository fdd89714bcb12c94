Release 1.2, record run
=======================

Run: ``make signoff RECORD=1 THREADS=4 JOBS=12`` on a fresh clone of commit
3b8b777 into an empty build folder, with an empty home folder and no other
environment than the tool paths, on 2026-12-27. It took 66 minutes,
with the other runs below sharing the machine at its start::

   PASS hand-off manifest: 24 files, commit 3b8b777 (clean), build/handoff/manifest.txt
   SIGNOFF PASS zomba_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zomba_fe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off passed: zomba_lane, zomba_fe and the own checks

Both levels are signed off, with the release's power goals met, and every
one of the project's own checks passed. ``signoff/pending`` is empty. The
run rewrote the ``zomba_lane`` and ``zomba_fe`` rows of
``runs/signoff.csv``.

Runs before this one
--------------------

Three earlier starts on the same day did not give the record:

* On a fresh clone of commit e53f0ae, ``make signoff RECORD=1 RELEASE=1``
  built both levels, but the sign-off command refused both runs ("CI and
  releases compare figures with the record; write it in a run of your own"),
  so the record and the release bars need two runs. The build was kept for
  the power tables' first draft and the picture's.
* A fresh clone of e53f0ae with ``RECORD=1`` alone gave SIGNOFF PASS on
  the lane, and the top's LVS check failed: "1640 n-wells reach no tap",
  one for each row pair of each lane. The threshold recovery had moved the
  lane's 1,232 taps to RVT; the lane's own check knows that master, the
  top's knows only the tap that its own rows use. Commit 3b8b777 keeps taps,
  ties and fill as placed (runs/38). Every other check of that top that had
  finished passed (slack 42 of 42, power, DRC, electrical, clocks); the run
  was stopped.
* A fresh clone of 3b8b777 gave SIGNOFF PASS on the lane, and its make was
  stopped by hand while the top's run went on, by a command meant for the
  run above. It is not counted, and this run started again from an empty
  folder.

The layouts of these builds were used only for what this record says of
them. The power tables of ``doc/power.rst``, the skew schedule, the picture
and the metal-only trial below come from the build of the third start,
whose final DEFs are those of this run byte for byte (SHA-256 below).

Figures
-------

Lane (``zomba_lane``):

* setup at SS +12.2 ps (``u_fd_filter.hist_q[67]`` to
  ``u_fd_filter.low_q_q[2][25]``), hold +8.3 ps at FF, both modes;
* power 12.795 mW at TT in the workload against the goal of 13.0 mW;
  internal 7.40, switching 5.37, leakage 0.03 mW;
* 27,497 cells from synthesis, 30,553 placed, 4,238.8 um2; 58.9% placed
  (floorplan check), 60.4% routed; wire 104,170 um;
* static drop 0.40% (VDD) and 0.37% (VSS) with ideal supplies at its pins;
* mutants 28 of 30 and 16 of 20 with the extra bench runs, 27 and 16 by the
  design's own bench, which binds at a release; lines and branches 100%.

Top (``zomba_fe``):

* setup at SS +51.7 ps (``u_path_engine.clamp_delay[0]`` to
  ``advance_low[29]``), hold +7.0 ps at FF in mode shift (``iq_out_ready[5]``
  into lane 5) and +9.1 ps in mode func; the sign-off command's minimum
  period check at the lanes' clock pin leaves 3.6 ps;
* power 267.85 mW at TT in the workload with the lanes, 255.42 mW of it in
  the blocks (the memories' 153.06 mW an estimate), and 12.43 mW in the top's
  own cells, against the goals of 280 mW and 13.0 mW;
* 19,398 cells from synthesis, 37,626 placed, 5,109.8 um2; wire 471,317 um;
* static drop 1.02% (VDD) and 0.98% (VSS), at the delay register file;
* mutants 28 of 30 and 17 of 20 with the extra bench runs, 27 and 17 by the
  design's own bench; lines 99.3%, branches 97.9%.

Own checks, on the routed levels:

* hold buffers 2.08% of the lane's cell area and 7.00% of the top's; SLVT
  6.9% and 2.8%; spares 1.40% and 1.38%, none used;
* clk_core insertion 530.1 ps at most, flat at SS; skew apart from the
  offsets 36.5 ps at SS and 32.6 ps at FF; MACRO_EARLY built -84.8 to
  -72.7 ps against -70 ps at SS (worst 14.8 ps off) and -59.0 to -45.2 ps
  against -47 ps at FF (worst 12.0 ps off); the trim found its result
  further off plan and kept the layout before it;
* flat timing across the hierarchy: setup +4.0 ps at SS, hold +8.5 ps at FF;
  the served paths of the schedule, 25 at each corner;
* the floorplan check (lane 58.9% placed), the scan shift through both
  lane chains and all 18 top chains, the four-state reset and capture
  checks;
* the final netlists proved equal to their RTL, the lane and the top with
  its lanes and memories as boxes (EQUIVALENT, exit 0).

Checksums of the final DEFs (SHA-256): lane ``80299d09...``, top ``e9ec4267...``; the
third start's build gave the same.

On the third start's build
--------------------------

* ``make power-signoff power-groups POWER_RUN=runs/39 JOBS=4``: lane
  12.795 mW, chip 267.851 mW with the lanes (``doc/power.rst``).
* ``make skew-schedule SCHEDULE_RUN="runs/39, commit 3b8b777"``: the
  committed ``doc/skew_schedule.rst``.
* ``make lane-metal-eco-trial test-lane-metal-eco-moved JOBS=4``: the
  metal-only trial on the release's lane passes the frozen check (8 of 8,
  no cell added, removed, resized or moved, 5 nets rerouted), and the
  variant that moves one cell fails it on ``base_layers``, as it must. The
  next metal-only change can use the lane's spares.
* ``make top-picture``: ``doc/images/zomba_fe_routed.png``.

Not run or not checked
----------------------

* The release bars: ``make signoff RELEASE=1`` on the release commit
  (runs/41).
* CI on the release commit; see the README for the last measured time.
* No timed gate-level simulation for review finding R4; top mutant 94 has
  neither a case nor a proof (runs/30).

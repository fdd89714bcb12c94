Runs
====

One row per run that decided something. Timing is clk_core setup at the slow
corner (SS, 5% derate, the specification's uncertainty); hold, overflow and
DRC are blank until the run reaches the stage that measures them. Records:
``01-first-synthesis.rst``, ``02-lane-placement.rst``,
``03-top-placement.rst``, ``04-mutants.rst``, ``05-lane-back-end.rst``,
``06-top-back-end.rst``, ``07-rtl-freeze.rst``, ``08-second-review.rst``,
``09-signoff-excerpts.rst``, ``10-mutants.rst``, ``11-closure-layout.rst``,
``12-clean-signoff.rst``, ``13-release.rst``, ``14-mutant-proofs.rst``,
``15-metal-eco-trial.rst``, ``16-trim-trial.rst``,
``17-release-1.1-record.rst``, ``18-release-1.1-release.rst``,
``19-lane-mutants-94-96.rst``, ``20-release-1.1.1-record.rst``,
``21-release-1.1.1-release.rst``, ``22-rollin-metal-rev1.rst``,
``23-power-by-group.rst``, ``24-clock-tree-since-1.0.rst``,
``25-lane-mutant-94-strobe.rst``, ``26-dont-use-at-placement.rst``,
``27-reset-core-restart-page.rst``, ``28-base-1.2-layout.rst``,
``29-dont-use-trial.rst``, ``30-gated-rtl-verification.rst``,
``31-lane-clock-gates.rst``, ``32-top-clock-gates.rst``,
``33-clock-tree-sizes.rst``, ``34-macro-early-plan.rst``,
``35-clock-gate-review.rst``, ``36-release-1.2-record.rst``,
``37-final-netlist-equivalence.rst``,
``38-lane-power-synthesis-and-thresholds.rst``,
``39-release-1.2-record.rst``, ``40-top-setup-fall.rst``,
``41-release-1.2-release.rst``, ``42-top-own-power-trace.rst``,
``43-reset-short-gate-level.rst``, ``44-first-layout-1200.rst``,
``45-grade-build-with-plan.rst``, ``46-grade-plan-review.rst``,
``47-top-clock-roots.rst``, ``48-mutant-survivor-proofs.rst``,
``49-overrun-window-grades.rst``, ``50-grade-outlines-and-pins.rst``,
``51-release-1.3-record.rst``, ``52-release-1.3-release.rst``,
``53-rtl-fault-repairs.rst``, ``54-record-c0975bb-clock-roots.rst``,
``55-release-1.3-repaired-record.rst``,
``56-release-1.3-repaired-release.rst``,
``57-output-hold-and-commit-in-reset.rst``,
``58-release-1.3-record-output-hold.rst``,
``59-release-1.3-release-output-hold.rst``,
``60-commit-race-at-core-reset.rst``,
``61-release-1.3-record-commit-decision.rst``,
``62-release-1.3-release-commit-decision.rst``. From
runs/11 on, every layout step ran at 4 threads and the sign-off command at 4 cores (the top's sign-off of runs/11
at 6).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2, with taps after placement)
   * - 01
     - 3274892
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,660
   * - 01
     - 3274892
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,989
   * - 01, TAPS=2
     - eca8311
     - lane
     - placement
     - -3.8
     - -5.9
     - 
     - 
     - 
     - 2,739 (synthesis)
   * - 01, TAPS=3
     - eca8311
     - lane
     - placement
     - -20.5
     - -119.2
     - 
     - 
     - 
     - 3,071 (synthesis)
   * - 02
     - 3274892
     - lane
     - placement, chains not stitched
     - +5.1
     - 0
     - 
     - 
     - 
     - 
   * - 02
     - 62a0af6
     - lane
     - placement
     - -41.0
     - -2,217
     - 
     - 
     - 
     - 3,916
   * - 03
     - 60f4002
     - top
     - placement
     - -267.2
     - -1,629
     - 
     - 
     - 
     - 
   * - 03
     - 62a0af6
     - top
     - placement
     - -41.5
     - -106
     - 
     - 
     - 
     - 4,859
   * - 05
     - dab4cf6
     - lane
     - clock tree
     - +16.2
     - 0
     - +10.0
     - 
     - 
     - 4,001
   * - 05
     - dab4cf6
     - lane
     - detailed route, final
     - +3.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,005
   * - 05
     - 12022b9
     - lane
     - sign-off, SIGNOFF PASS
     - +9.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,005
   * - 06
     - 10bc773
     - top
     - sign-off: slew and drop fail
     - +46.3
     - 0
     - +8.6
     - 0
     - 0
     - 4,626
   * - 06
     - 50374c0
     - top
     - ECO, sign-off: passes but for stale rows
     - +42.5
     - 0
     - +9.9
     - 0
     - 0
     - 4,784
   * - 06
     - d6d1bab
     - top
     - placement
     - -51.5
     - 
     - 
     - 
     - 
     - 
   * - 06
     - d6d1bab
     - top
     - clock tree
     - +6.1
     - 0
     - +10.0
     - 
     - 
     - 4,626
   * - 06
     - d6d1bab
     - top
     - global route
     - +27.2
     - 0
     - +10.4
     - 0
     - 
     - 
   * - 06
     - d6d1bab
     - top
     - detailed route, ECO, final
     - +32.5
     - 0
     - +10.2
     - 0
     - 0
     - 4,640
   * - 06
     - 79edd86
     - top
     - sign-off, SIGNOFF PASS
     - +44.0
     - 0
     - +8.2
     - 0
     - 0
     - 4,639
   * - 08
     - ee1b4b6
     - lane
     - detailed route, final
     - +4.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,112
   * - 08
     - 28fd6d3
     - lane
     - sign-off, SIGNOFF PASS
     - +10.8
     - 0
     - +9.0
     - 0
     - 0
     - 4,112
   * - 08
     - ee1b4b6
     - top
     - placement
     - -132.7
     - -766.0
     - 
     - 
     - 
     - 
   * - 08
     - ee1b4b6
     - top
     - clock tree
     - +49.0
     - 0
     - +10.0
     - 
     - 
     - 
   * - 08
     - ee1b4b6
     - top
     - global route
     - +31.2
     - 0
     - +10.2
     - 1 edge
     - 
     - 
   * - 08
     - ee1b4b6
     - top
     - detailed route, ECO, final
     - +43.1
     - 0
     - +10.2
     - 
     - 0
     - 4,916
   * - 08
     - 28fd6d3
     - top
     - sign-off, SIGNOFF PASS
     - +51.0
     - 0
     - +9.4
     - 
     - 0
     - 4,916
   * - 10
     - 6383c45, 777c749
     - both
     - bench, mutants, coverage (sign-off command): mutants caught lane 28 of 30
       and 15 of 20, top 28 of 30 and 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - 11
     - 2635f5e
     - lane
     - placement, before the schedule and setup repair
     - +7.3
     - 0
     - 
     - 
     - 
     - 
   * - 11
     - 2635f5e
     - top
     - placement, before the schedule and setup repair
     - -18.3
     - -29.2
     - 
     - 
     - 
     - 
   * - 11
     - c43f647
     - lane
     - placement
     - +37.4
     - 0
     - 
     - 
     - 
     - 4,049 (floorplan check)
   * - 11
     - c43f647
     - top
     - placement
     - +66.0
     - 0
     - 
     - 
     - 
     - 
   * - 11
     - c43f647
     - lane
     - detailed route, final
     - +5.4
     - 0
     - +10.3
     - 0
     - 0
     - 4,110
   * - 11
     - c43f647
     - top
     - clock tree
     - +33.1
     - 0
     - +10.3
     - 
     - 
     - 
   * - 11
     - c43f647
     - top
     - global route
     - +5.9
     - 0
     - +10.5
     - 0
     - 
     - 
   * - 11
     - c43f647
     - top
     - detailed route, ECO, trim, final
     - +19.2
     - 0
     - +10.2
     - 0
     - 0
     - 4,906
   * - 11
     - c43f647 (bench of 6383c45)
     - lane
     - sign-off, SIGNOFF PASS
     - +12.2
     - 0
     - +10.1
     - 0
     - 0
     - 4,110
   * - 11
     - c43f647 (bench of 6383c45)
     - top
     - sign-off, FAIL on the record check only
     - +27.0
     - 0
     - +9.6
     - 0
     - 0
     - 4,906
   * - 12
     - df8dae6, CI on a clean clone
     - both
     - CI: the sign-off bench does not build (the assertion of 292027c has a delay sequence after an implication); fixed in 657940d
     - 
     - 
     - 
     - 
     - 
     - 
   * - 12
     - 464a012, clean checkout
     - lane
     - make signoff, SIGNOFF PASS
     - +12.2
     - 0
     - +10.1
     - 0
     - 0
     - 4,110
   * - 12
     - 464a012, clean checkout
     - top
     - make signoff, SIGNOFF PASS, own checks pass
     - +27.0
     - 0
     - +9.6
     - 0
     - 0
     - 4,906
   * - 13
     - 717fc40 (v1.0), clean checkout
     - lane
     - make signoff RELEASE=1, SIGNOFF PASS, record compared
     - +12.2
     - 0
     - +10.1
     - 0
     - 0
     - 4,110
   * - 13
     - 717fc40 (v1.0), clean checkout
     - top
     - make signoff RELEASE=1, SIGNOFF PASS, record compared, own checks pass
     - +27.0
     - 0
     - +9.6
     - 0
     - 0
     - 4,906
   * - 14
     - 24220ab (RTL)
     - both
     - mutant survivors against formal equivalence: top 12 proved, 11 argued,
       not proved
     - 
     - 
     - 
     - 
     - 
     - 
   * - 15
     - 1.1 lane of 737ac50
     - lane
     - metal-only change on two spare inverters, not released: frozen passes;
       a variant with one cell moved fails it
     - +7.8
     - 0
     - +8.2
     - 
     - 0
     - 4,180
   * - 16
     - 717fc40 (v1.0), fresh clone
     - lane
     - make handoff, detailed route, final
     - +5.4
     - 0
     - +10.3
     - 
     - 0
     - 4,110
   * - 16
     - 717fc40 (v1.0), fresh clone
     - top
     - make handoff, hand-off manifest passes
     - +19.2
     - 0
     - +10.2
     - 
     - 0
     - 
   * - 16
     - v1.0 layout, trial on be353f0
     - top
     - trim trial: 4 macro clock pins pushed to 27.0 ps off plan, trimmed to
       8.8 ps worst
     - +19.2
     - 0
     - +10.2
     - 
     - 0
     - 
   * - 16
     - 1.1 layout of be353f0, trial on be353f0
     - top
     - trim trial: 4 macro clock pins pushed to 16.8 ps off plan, trimmed to
       9.8 ps worst (12.2 ps before the push)
     - +63.0
     - 0
     - +10.4
     - 
     - 0
     - 
   * - 17
     - 42c9fe9, fresh clone
     - lane
     - make signoff RECORD=1: SIGNOFF PASS, own checks pass
     - +13.5
     - 0
     - +6.0
     - 
     - 0
     - 4,180
   * - 17
     - 42c9fe9, fresh clone
     - top
     - make signoff RECORD=1: SIGNOFF PASS, own checks pass
     - +72.4
     - 0
     - +10.2
     - 
     - 0
     - 5,037
   * - 18
     - fc5bf22 (v1.1)
     - both
     - make signoff RELEASE=1: SIGNOFF PASS under the release bars, record
       17 of 17 at each level, own checks pass
     - +13.5, +72.4
     - 0
     - +6.0, +10.2
     - 
     - 0
     - 
   * - 19
     - 9677297 (RTL of 24220ab)
     - lane
     - lane mutants 94 and 96 replayed with the bench's resets: 96 reachable
       and killed by a reset_core case of the metal revision 1 patch, 94
       unreachable (strobe interval), still argued
     - 
     - 
     - 
     - 
     - 
     - 
   * - 20
     - 4c517a4, fresh clone
     - lane
     - make signoff RECORD=1: base DEF equals 1.1's, metal revision 1 on
       spares (13 nets rerouted, no cell added, removed, resized or moved),
       SIGNOFF PASS, own checks pass
     - +13.5
     - 0
     - +6.0
     - 
     - 0
     - 4,180
   * - 20
     - 4c517a4, fresh clone
     - top
     - make signoff RECORD=1: base DEF equals 1.1's, metal revision 1 on
       a spare (3 nets rerouted, no cell added, removed, resized or moved),
       SIGNOFF PASS, own checks pass
     - +72.4
     - 0
     - +10.2
     - 
     - 0
     - 5,037
   * - 20
     - fc5bf22 (v1.1), fresh clone
     - both
     - make handoff: rc 0 in 17 minutes, final DEFs equal to those of
       runs/17 by SHA-256
     - 
     - 
     - 
     - 
     - 
     - 
   * - 21
     - 3de1206 (v1.1.1)
     - both
     - make signoff RELEASE=1: SIGNOFF PASS under the release bars on the
       changed levels, record 17 of 17 at each level, own checks pass
     - +13.5, +72.4
     - 0
     - +6.0, +10.2
     - 
     - 0
     - 
   * - 22
     - c5a4405 (bench, draws), e661235
     - both
     - roll-in of metal revision 1: lane proved equal to the patched lane of v1.1.1; bench passes at both levels; mutants lane 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20; coverage lane 100%, 100%, top 99.3%, 97.9%
     - 
     - 
     - 
     - 
     - 
     - 
   * - 23
     - 89a9837 (tables b79d169)
     - both
     - sign-off power at TT in the workload on head's RTL with the 1.1 flow: lane 14.062 mW, top 312.36 mW with its lanes (199.86 mW from the top's own run without them), memories an estimate
     - 
     - 
     - 
     - 
     - 
     - 
   * - 24
     - 464a012, fresh clone
     - both
     - make lane-views top-final, check-clocks: skew 53.5 ps SS, 40.0 FF
     - +19.2 (top)
     - 0
     - +10.1 (lane)
     - 
     - 0
     - 
   * - 24
     - fc5bf22 (v1.1), fresh clone
     - both
     - the same, final DEFs equal release 1.1's: skew 78.8, 56.8; lane hold +6.0 (rec_gain[15] to gain_q[15])
     - +63.0 (top)
     - 0
     - +6.0 (lane)
     - 
     - 0
     - 
   * - 24
     - 1.1 copy with the fix
     - top
     - final, trial: skew 35.8 SS, 37.0 FF
     - +57.7
     - 0
     - +10.5
     - 
     - 0
     - 
   * - 24
     - 0b54ed2
     - top
     - final, check-clocks: skew 44.7 SS, 36.0 FF
     - +64.3
     - 0
     - +10.1
     - 
     - 0
     - 
   * - 25
     - 89a9837 (RTL)
     - lane
     - lane mutant 94 in the top's wiring under the specified strobe spacing: undecided (PDR 1,200 s, frame 77), no difference within 80 frames; still argued
     - 
     - 
     - 
     - 
     - 
     - 
   * - 26
     - 89a9837
     - lane
     - placement, 10,068 barred cells
     - +34.8
     - 0
     - 
     - 
     - 
     - 4,098
   * - 26
     - 89a9837
     - top
     - placement, 8,815 barred cells
     - +49.9
     - 0
     - 
     - 
     - 
     - 5,235
   * - 26
     - a99e064
     - lane
     - placement, no barred cell, floorplan check 60.5% (open)
     - +30.5
     - 0
     - 
     - 
     - 
     - 4,245
   * - 26
     - a99e064
     - top
     - placement, no barred cell
     - +63.8
     - 0
     - 
     - 
     - 
     - 5,082
   * - 27
     - 285f918
     - both
     - bench: the first form of the second restart pulse traced to the case's start; 12 of 12 bench runs, sign-off bench 18 of 18 top and 16 of 16 lane, mutants top 28 of 30 and 18 of 20, lane 28 of 30 and 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - 28
     - 21f7cdb, fresh clone
     - lane
     - final, sign-off slack, electrical and clocks; own checks pass, utilization open
     - +14.3
     - 0
     - +9.2
     - 
     - 
     - 4,319
   * - 28
     - 21f7cdb, fresh clone
     - top
     - final, sign-off slack, electrical and clocks; own checks pass, skew 44.7 ps SS
     - +70.4
     - 0
     - +9.6
     - 
     - 
     - 5,121
   * - 29
     - ca09409
     - lane
     - detailed route, the list of runs/26, 60.5% placed
     - +9.4
     - 0
     - +9.7
     - 0
     - 0
     - 4,319
   * - 29
     - 2075164, DONT_USE_SIZES=
     - lane
     - detailed route, trial: xp and x1p sizes allowed everywhere, 54.3% placed, no pin without access
     - +0.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,842
   * - 29
     - f5aa151
     - lane
     - placement, sizes allowed in layout, floorplan check 58.3%, scan enable tree 8.5 um2
     - +39.4
     - 0
     - 
     - 
     - 
     - 4,094
   * - 29
     - f5aa151
     - lane
     - detailed route
     - +7.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,120
   * - 29
     - f5aa151
     - top
     - placement, whole list, scan enable tree 26.2 um2
     - +44.4
     - 0
     - 
     - 
     - 
     - 5,097
   * - 30
     - 08fe7b7, 0ce42b9
     - both
     - bench on the clock-gated RTL: mutants lane 28 of 30 and 16 of 20, top 27 of 30 and 18 of 20, then 28 of 30 with the new case output_full as an extra bench; coverage lane 100%, top 99.3% and 97.9%; mutant proofs as recorded; CI exit 0 in 534 s, one step at a time
     - 
     - 
     - 
     - 
     - 
     - 
   * - 30
     - 0ce42b9
     - lane
     - placement in CI, floorplan check 58.0%, no barred cell, proved equal to the RTL
     - +25.6
     - 0
     - 
     - 
     - 
     - 
   * - 31
     - 08fe7b7
     - lane
     - GDS and views, 27 clock gates; sign-off slack +11.4 ps setup SS and +7.9 ps hold FF; power 13.405 mW at TT (14.062 mW at the base)
     - +3.7
     - 0
     - +8.4
     - 0
     - 0
     - 4,182
   * - 31
     - 08fe7b7
     - top
     - GDS and views with the gates of the top; skew 33.7 ps SS and 34.3 ps FF
     - +32.1
     - 0
     - +10.1
     - 0
     - 0
     - 5,165
   * - 32
     - 08fe7b7
     - top
     - power with all gates: memories 153.01 mW (estimate, 186.75 at the base), own cells 12.44 mW; address-copy and read-data gates cost more than they save
     - 
     - 
     - 
     - 
     - 
     - 
   * - 32
     - 297d2f4
     - top
     - power with the kept gates: own cells 11.79 mW, memories 153.02 mW (estimate)
     - +31.0
     - 0
     - +10.1
     - 0
     - 0
     - 5,012
   * - 33
     - 2cdc9b3 and changes
     - lane
     - tree of x4 to x8 buffers 13.287 mW (kept); gates held at x1 13.520 mW; spare slack given to power 13.326 mW
     - +6.7
     - 0
     - +8.8
     - 0
     - 0
     - 4,193
   * - 33
     - 1cd05bb and change
     - top
     - tree of x4 to x8 buffers: own cells 11.39 mW, offset 16.0 ps off plan at FF, hold buffers 509 um2; not kept
     - +38.9
     - 0
     - +10.1
     - 0
     - 0
     - 5,151
   * - 34
     - 297d2f4
     - top
     - MACRO_EARLY against the old plan: SS -75.9 to -60.7 ps (worst 19.3 ps off -80), FF -51.7 to -41.1 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - 34
     - 1cd05bb
     - top
     - MACRO_EARLY against the new plan: worst 9.3 ps off -70 at SS, 5.9 ps off -47 at FF; skew 37.0 and 31.2 ps; insertion 509.5 ps
     - +31.0
     - 0
     - +10.1
     - 0
     - 0
     - 5,012
   * - 35
     - 08fe7b7 to 2cdc9b3
     - both
     - review of the clock gates: six findings; reset_core_sweep passes on head and on the lane before the fix
     - 
     - 
     - 
     - 
     - 
     - 
   * - 36
     - cfb718f, fresh clone
     - lane
     - whole sign-off, RECORD=1: SIGNOFF OPEN on the power goal (13.29 mW against 13.0 mW); own checks pass
     - +13.3
     - 0
     - +9.0
     - 0
     - 0
     - 4,193
   * - 36
     - cfb718f, fresh clone
     - top
     - whole sign-off, RECORD=1: SIGNOFF OPEN on levels (the lane open); power 271.11 mW (estimate), own cells 11.79 mW; skew 37.0 ps SS
     - +29.6
     - 0
     - +4.1
     - 0
     - 0
     - 5,012
   * - 37
     - fc941db
     - both
     - final netlists proved equal to the RTL: lane in 14 s, top in 9 s with the lanes and memories as 43 boxes; a swapped gate fails each proof
     - 
     - 
     - 
     - 
     - 
     - 
   * - 38
     - b6a5363 and f2bd75b to 6e96688
     - lane
     - synthesis weighed by the workload's power (weight 1: 13.044 mW; 0.3: 13.225 mW), then the threshold recovery stage: 12.795 mW; sign-off slack, electrical and clocks pass
     - +12.2
     - 0
     - +8.3
     - 0
     - 0
     - 4,239
   * - 39
     - 3b8b777, fresh clone
     - lane
     - whole sign-off, RECORD=1: SIGNOFF PASS; power 12.795 mW; own checks pass
     - +12.2
     - 0
     - +8.3
     - 0
     - 0
     - 4,239
   * - 39
     - 3b8b777, fresh clone
     - top
     - whole sign-off, RECORD=1: SIGNOFF PASS; power 267.85 mW (estimate), own cells 12.43 mW; skew 36.5 ps SS
     - +51.7
     - 0
     - +7.0
     - 0
     - 0
     - 5,110
   * - 40
     - 21f7cdb and cfb718f
     - top
     - the top's setup fall from +70.4 to +29.6 ps: a new worst path, the reset fan-out to carrier 7, 137.8 ps of data and 18.7 ps of clock
     - +29.6
     - 
     - 
     - 
     - 
     - 
   * - 41
     - 5e4fc56, the release commit
     - both
     - make signoff RELEASE=1: SIGNOFF PASS under the release bars at both levels, record compared (17 and 18 figures), own checks pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - 42
     - cfb718f and 3b8b777
     - top
     - the top's own 0.64 mW rise: record bus trees upsized by the route stage's setup repair (+0.68 mW); rebuild of cfb718f gives 11.79 mW again
     - 
     - 
     - 
     - 
     - 
     - 
   * - 43
     - 5e4fc56, release build
     - top
     - timed gate-level simulation of short core resets at SS and FF: 180 of 180 cases keep the configuration reset; fails with the late copy cut
     - 
     - 
     - 
     - 
     - 
     - 
   * - 44
     - 83ad079, GRADE=1200
     - lane
     - first layout at 833.33 ps with release 1.2's flow: placed 59.9% (+22.3 ps), sign-off slack, clocks, electrical, sdc pass; 12.99 mW
     - +11.8
     - 0
     - +9.2
     - 0
     - 0
     - 4,299
   * - 44
     - 83ad079, GRADE=1200
     - top
     - first layout at 833.33 ps: placed +89.3 ps, sign-off slack, clocks, electrical, sdc pass; flat +5.5 and +10.0 ps
     - +20.6
     - 0
     - +6.3
     - 0
     - 0
     - 5,035
   * - 44
     - 83ad079, DONT_USE_SIZES=
     - lane
     - the same with the synthesis bar on the small sizes lifted: placed 56.2%, 11.62 mW
     - +12.9
     - 0
     - +9.3
     - 0
     - 0
     - 4,052
   * - 45
     - 1c4af4c, fresh clone, GRADE=1200
     - lane
     - whole sign-off with the plan's lane: 27 checks pass, record fails (no row); 11.67 mW
     - +14.2
     - 0
     - +10.1
     - 0
     - 0
     - 4,057
   * - 45
     - 1c4af4c, fresh clone, GRADE=1200
     - top
     - whole sign-off: 28 checks pass, record and levels fail; own checks pass; 258.5 mW, hold buffers 9.98%
     - +26.8
     - 0
     - +7.2
     - 0
     - 0
     - 5,210
   * - 46
     - 697ded5
     - both
     - review of the grade's plan: ten findings, G1 to G10
     - 
     - 
     - 
     - 
     - 
     - 
   * - 47
     - 89beba3 and bafe2bb, GRADE=1200
     - top
     - tree stage rerun on the placed tops of runs/44 and runs/45 with a report of shift-mode hold ahead of repair; roots placed: shift repair 1,383 to 851 endpoints, registers 576.6 to 529.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - 47
     - bafe2bb, GRADE=1200, trial
     - top
     - sign-off of the top on runs/45's placement with the roots placed, stopped after slack passed: hold buffers 362.7 um2, insertion 510.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - 47
     - c6f52e5, GRADE=1200, fresh, trial
     - both
     - whole sign-off with the roots placed and release 1.2's pins: 27 and 28 checks pass, record and levels fail (no row); hold buffers 7.46%, insertion 521.7 ps
     - +25.8
     - 0
     - +9.0
     - 0
     - 0
     - 5,062
   * - 48
     - 89beba3
     - lane, top
     - mutant survivors: seven proved under two rules checked in the bench, lane 94 and top 100 undecided
     - 
     - 
     - 
     - 
     - 
     - 
   * - 49
     - 89beba3
     - top
     - overrun window cases at both grades, each failing at the other grade's period
     - 
     - 
     - 
     - 
     - 
     - 
   * - 50
     - 89beba3 and c6f52e5
     - both
     - LEF views compared: 286 lane and 100 top pins moved; pin tables; the lane floorplan at release 1.2's pins
     - 
     - 
     - 
     - 
     - 
     - 
   * - 51
     - b088466, fresh clone
     - lane
     - record, 1.125 GHz: SIGNOFF PASS, 12.795 mW
     - +12.2
     - 0
     - +8.3
     - 0
     - 0
     - 4,239
   * - 51
     - b088466, fresh clone
     - top
     - record, 1.125 GHz: SIGNOFF PASS, own checks pass, 267.2 mW
     - +52.4
     - 0
     - +9.3
     - 0
     - 0
     - 4,990
   * - 51
     - b088466, fresh clone, GRADE=1200
     - lane
     - record, 1.2 GHz: SIGNOFF PASS, 11.740 mW
     - +12.3
     - 0
     - +9.6
     - 0
     - 0
     - 4,054
   * - 51
     - b088466, fresh clone, GRADE=1200
     - top
     - record, 1.2 GHz: SIGNOFF PASS, own checks and outlines pass, 259.8 mW
     - +25.8
     - 0
     - +9.0
     - 0
     - 0
     - 5,062
   * - 52
     - ebf2270, clone of runs/51
     - both
     - release, 1.125 GHz: SIGNOFF PASS under the release bars, record 17 of 17 and 18 of 18, own checks pass
     - +52.4
     - 0
     - +9.3
     - 0
     - 0
     - 4,990
   * - 52
     - ebf2270, clone of runs/51, GRADE=1200
     - both
     - release, 1.2 GHz: SIGNOFF PASS under the release bars, record 17 of 17 and 18 of 18, own checks and outlines pass; hand-off at dd37f4f with the grade's schedule
     - +25.8
     - 0
     - +9.0
     - 0
     - 0
     - 5,062
   * - 53
     - 5e7d6f8 to c0975bb
     - both
     - RTL repairs and their bench runs: each new run fails on release 1.3's RTL and passes on the repair at both periods; CI passes (694 s)
     -
     -
     -
     -
     -
     -
   * - 54
     - c0975bb, fresh clone
     - both
     - record, 1.125 GHz: SIGNOFF PASS, own checks pass; not a record, superseded by runs/55
     -
     -
     -
     - 0
     - 0
     -
   * - 54
     - c0975bb, fresh clone, GRADE=1200
     - both
     - record, 1.2 GHz: SIGNOFF PASS; own check hold-buffer area fails, top 15.35% (tree builder moved the core's root); not a record
     -
     -
     -
     - 0
     - 0
     -
   * - 55
     - 306b9a3, fresh clone
     - lane
     - record, 1.125 GHz: SIGNOFF PASS, 12.740 mW
     - +14.7
     - 0
     - +10.1
     - 0
     - 0
     - 4,223
   * - 55
     - 306b9a3, fresh clone
     - top
     - record, 1.125 GHz: SIGNOFF PASS, own checks pass, 267.1 mW
     - +91.7
     - 0
     - +9.4
     - 0
     - 0
     - 5,109
   * - 55
     - 306b9a3, fresh clone, GRADE=1200
     - lane
     - record, 1.2 GHz: SIGNOFF PASS, 11.739 mW
     - +12.3
     - 0
     - +9.6
     - 0
     - 0
     - 4,054
   * - 55
     - 306b9a3, fresh clone, GRADE=1200
     - top
     - record, 1.2 GHz: SIGNOFF PASS, own checks and outlines pass, 259.3 mW
     - +40.0
     - 0
     - +5.3
     - 0
     - 0
     - 4,986
   * - 56
     - 7a8b6de, copies of runs/55's builds
     - both
     - release, 1.125 GHz: SIGNOFF PASS under the release bars, record 17 of 17 and 18 of 18, own checks pass
     - +91.7
     - 0
     - +9.4
     - 0
     - 0
     - 5,109
   * - 56
     - 7a8b6de, copies of runs/55's builds, GRADE=1200
     - both
     - release, 1.2 GHz: SIGNOFF PASS under the release bars, record 17 of 17 and 18 of 18, own checks and outlines pass
     - +40.0
     - 0
     - +5.3
     - 0
     - 0
     - 4,986
   * - 57
     - 4da80ea to bc04849
     - both
     - RTL repairs: output_start_pulse and commit_in_reset fail on 7a8b6de's RTL and pass after, at both periods
     - 
     - 
     - 
     - 
     - 
     - 
   * - 58
     - bc04849, fresh clones
     - both
     - record, both grades: lanes SIGNOFF PASS, tops fail the design check on 14 own bench runs; stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - 58
     - 05bcc5e, bc04849's build folders
     - lane
     - record, 1.125 GHz: SIGNOFF PASS, 12.797 mW
     - +18.6
     - 0
     - +6.0
     - 0
     - 0
     - 4,214
   * - 58
     - 05bcc5e, bc04849's build folders
     - top
     - record, 1.125 GHz: SIGNOFF PASS, own checks pass, 267.4 mW
     - +70.0
     - 0
     - +9.2
     - 0
     - 0
     - 5,111
   * - 58
     - 05bcc5e, bc04849's build folders, GRADE=1200
     - lane
     - record, 1.2 GHz: SIGNOFF PASS, 11.773 mW
     - +12.4
     - 0
     - +9.0
     - 0
     - 0
     - 4,065
   * - 58
     - 05bcc5e, bc04849's build folders, GRADE=1200
     - top
     - record, 1.2 GHz: SIGNOFF PASS, own checks and outlines pass, 259.9 mW
     - +24.4
     - 0
     - +9.5
     - 0
     - 0
     - 5,339
   * - 60
     - d197558 to a6707bd
     - top
     - RTL repair: commit_reset_race with the request flops one hclk edge late fails on 4881011's RTL (22 checks) and passes after, at both periods
     - 
     - 
     - 
     - 
     - 
     - 
   * - 61
     - a6707bd, runs/58's build folders
     - lane
     - record, 1.125 GHz: SIGNOFF PASS, layout of runs/58 kept, 12.797 mW
     - +18.6
     - 0
     - +6.0
     - 0
     - 0
     - 4,214
   * - 61
     - a6707bd, runs/58's build folders
     - top
     - record, 1.125 GHz: SIGNOFF PASS, own checks pass, 267.2 mW
     - +53.5
     - 0
     - +9.7
     - 0
     - 0
     - 5,022
   * - 61
     - a6707bd, runs/58's build folders, GRADE=1200
     - lane
     - record, 1.2 GHz: SIGNOFF PASS, layout of runs/58 kept, 11.773 mW
     - +12.4
     - 0
     - +9.0
     - 0
     - 0
     - 4,065
   * - 61
     - a6707bd, runs/58's build folders, GRADE=1200
     - top
     - record, 1.2 GHz: SIGNOFF PASS, own checks and outlines pass, 259.7 mW
     - +54.9
     - 0
     - +9.1
     - 0
     - 0
     - 5,158
   * - 62
     - 81554c6, runs/61's build folders
     - both
     - release, 1.125 GHz: SIGNOFF PASS under the release bars on lane and top, own checks pass, record check 17 of 17 and 18 of 18, nothing rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
   * - 62
     - 81554c6, runs/61's build folders, GRADE=1200
     - both
     - release, 1.2 GHz: SIGNOFF PASS under the release bars on lane and top, own checks pass, record check 17 of 17 and 18 of 18, nothing rebuilt
     - 
     - 
     - 
     - 
     - 
     - 

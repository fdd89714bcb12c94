Zomba-FE releases
=================

Zomba-FE is the fading engine of one MIMO link as a hard block for the
emulator chip: a top level (``zomba_fe``) in ASAP7 with eight hardened lanes
(``zomba_lane``), 32 history SRAMs and 3 path-state register files, at
1.125 GHz and, from release 1.3, at 1.2 GHz as well. Each release is a
commit on main, given below by its full hash, whose ``make signoff``
rebuilds both levels from the RTL to GDS. That of 1.1.1 rebuilds the base
of 1.1 and makes the metal-only change on it.

Release 1.3
-----------

Release 1.3 is commit ``81554c68729cbdbc510ced34b2edb1ed048e9bbd``, which
the hand-off's manifest records. It carries two speed grades
of the same design, signed off at that commit: ``clk_core`` at 1.125 GHz
(``zomba_lane``, ``zomba_fe``) and at 1.2 GHz (``zomba_lane_1200``,
``zomba_fe_1200``). ID reads 0x5A4F_1300 at both. The ports, the register
map, the outlines and the pins are those of release 1.2 at both grades, so
either grade takes release 1.2's place in the chip.

Three commits signed off as release 1.3 before are withdrawn. Nothing of
them went further than their hand-offs, and ID reads 0x5A4F_1300 on all of
them, so the commit tells them apart.

* ``c73082af235b1f3bcf48a03f6a96b700636ee40b``: a COMMIT decoded at the
  ``hclk`` edge at which ``rst_core_n`` was asserted could get ERROR and
  still apply after the release, or OKAY and never apply (runs/60).
* ``7a8b6debd3f328002a35e106044e5bcaa588cf41``: after a short
  ``rst_smp_n`` every lane wrote the periods under way before the start,
  each deciding from its own synchronizers, and a COMMIT written during a
  core reset was taken (runs/57).
* ``ebf2270fbd631680d1dc71630be10a5a9acc8ab0``: four RTL faults, which
  lose or corrupt data or stall the bus, and a 1.2 GHz hand-off that times
  ``clk_core`` at 1.125 GHz (runs/53).

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The 1.2 GHz grade: its configurations, limits and design
       descriptions, ``make GRADE=1200``, constraints that read the period
       from ``CLK_CORE_PERIOD_PS``, and a lane synthesis without the bar on
       the ``xp`` and ``x1p`` sizes (specification, section 'Speed grade of
       1.2 GHz').
     - The chip asks for a faster grade. No class of path failed at
       833.33 ps, so the pipeline stays (runs/44); the lifted bar gives back
       the lane's area and power (runs/45).
   * - ID 0x5A4F_1300.
     - A new netlist at both grades.
   * - The clock tree stage places each clock controller's functional
       gate, OR and scan gate together in the channel above the lanes at
       the middle of the die (section 'Clock tree and skew schedule').
     - The placer had put the core's root 50 um east of the middle, while
       its scan gate stayed by the ports. In shift the scan gate drove the
       long wire to the root alone, so scan_clk reached the core's tree
       60 ps after the sample tree, and the longer memory branch made every
       register 48 ps later. The grade's top had hold buffers at 9.98% of
       its cell area and 572.8 ps of insertion (runs/45, runs/47).
   * - The lane's pins and the top's north pins are placed from tables of
       release 1.2's places (``flow/pins_zomba_lane.csv``,
       ``flow/pins_zomba_fe.csv``), and ``make signoff GRADE=1200`` compares
       both grades' LEF views.
     - The pin placer placed them anew for every netlist: the grade's views
       had 286 lane pins and 100 top pins at other places (runs/50).
   * - Cases ``overrun_window_1125`` and ``overrun_window_1200`` among each
       grade's extra bench runs, and ``make test-strobe-grades``.
     - Review finding G7: a strobe 14.5 ns after the last accepted one is
       an overrun at 1.125 GHz and is accepted at 1.2 GHz (runs/49).
   * - Proofs of seven mutant survivors at the lane's ports, under two rules
       that ``make lane-rules-bench`` checks in every bench run.
     - Lane 2, 29, 105, 106 and 111 and top 30 and 110 were argued, not
       proved (runs/48).
   * - The hand-off carries the skew schedule of the grade it builds
       (``doc/skew_schedule.rst``, ``doc/skew_schedule_1200.rst``).
     - It carried release 1.2's schedule for either grade.
   * - A host read of a delay or phase that meets its entry's write-back
       takes the written value without waiting.
     - With strobes 17 cycles apart, a read of the live page's path 10 was
       put off period after period, and ``hreadyout`` stayed low (runs/53).
   * - A commit puts live the page that was inactive when COMMIT was
       written, also across ``rst_core_n``.
     - The page flipped at the commit, and a core reset had made page 0
       active, so the host's page 1 stayed out and the replaced one went
       live (runs/53).
   * - From the ``clk_core`` edge after a sample reset is asserted until two
       cycles after the start's pop, one register holds the core logic of
       every lane in reset (specification, section 'Resets').
     - Lanes wrote outputs before the start, each from its own synchronizer,
       so a lane could stay a period behind the others (runs/53). A first
       repair held the lanes' enables from the next pop, which left the
       periods already under way to each lane's own FIFO reset state: after
       a short pulse every lane wrote them before the start, and one whose
       synchronizer resolved late could skip one (runs/57).
   * - A write of 1 to CTRL.COMMIT while the core domain is in reset gets the
       two-cycle ERROR and requests nothing.
     - It answered OKAY, and the commit applied after the release (runs/57).
   * - The AHB slave and the host bridge read the core reset from one
       register in ``hclk``, which STATUS.CORE_RESET shows (specification,
       section 'Commit').
     - Each flop of the slave's decision on a transfer read the reset
       synchronizer, which asserts asynchronously, so a COMMIT decoded at
       the edge of the assertion could get ERROR and still apply, or OKAY
       and never apply (runs/60).
   * - The shortest legal pulse of ``rst_core_n`` and ``rst_smp_n`` is
       322 ps (interface, section 'Resets').
     - The documents said that a pulse of any length has the whole effect,
       while a runt pulse may clear some synchronizers and not others.
   * - Writes to ID and STATUS get the two-cycle ERROR.
     - They answered OKAY (runs/53).
   * - The hand-off's SDCs set the grade's ``clk_core`` period by
       themselves, and the manifest check fails on any other.
     - The 1.2 GHz hand-off read 888.9 ps (runs/53).
   * - Bench runs ``host_wait``, ``commit_reset``, ``commit_reapply``,
       ``readonly_write``, ``output_start`` and ``restart_pulse_taken``, and
       ``make output-start-slip``, which makes one lane's synchronizer late.
     - Each repair has a test that fails on the withdrawn RTL, and
       ``restart_pulse_taken`` catches the mutants that the output hold hid
       from ``reset_core`` (runs/53).
   * - Bench runs ``output_start_pulse``, ``commit_in_reset`` and
       ``commit_reset_race``, the lane's assertion
       ``sum_meets_writable_fifo`` and a monitor of every lane's path sums
       (``tb/lane_sum_monitor.sv``), and ``make commit-reset-race``, which
       holds the slave's request flops one ``hclk`` edge late.
     - Each repair of runs/57 and runs/60 has a test that fails on the RTL
       before it.
   * - The tree stage places the clock roots again after the tree is built.
     - The tree builder had moved the 1.2 GHz core's gate and OR 70 um from
       its scan gate, and the top's hold buffers came to 15.35% of its cell
       area (runs/54).

Sign-off
~~~~~~~~

``make signoff RECORD=1`` and ``make signoff GRADE=1200 RECORD=1
OUTLINE_REFERENCE_BUILD=...``, run side by side at 4 threads and 4 cores
each on clones of commit a6707bd, gave SIGNOFF PASS on all four
configurations with every power goal met, every own check passing and both
grades' LEF views equal, and wrote ``runs/signoff.csv`` (runs/61). They ran
in the build folders of the record of runs/58, whose lanes they kept, since
the lanes' inputs were unchanged; each top was built again from its
synthesis. ``make signoff RELEASE=1`` and ``make signoff GRADE=1200
RELEASE=1`` on the release commit passed under the release bars at all
four, rebuilding nothing, with every recorded figure within the record and
every own check passing (runs/62).

Figures against 1.2
~~~~~~~~~~~~~~~~~~~

Figures of runs/61; those of release 1.2 (runs/39) in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.125 GHz (1.2)
     - 1.2 GHz
   * - Setup at SS, sign-off, lane and top
     - 0
     - +18.6 ps and +53.5 ps (+12.2 and +51.7 ps)
     - +12.4 ps and +54.9 ps
   * - Hold at FF, sign-off, lane and top
     - 0
     - +6.0 ps and +9.7 ps (+8.3 and +7.0 ps)
     - +9.0 ps and +9.1 ps
   * - Flat setup at SS, hold at FF
     - 0
     - +12.1 ps, +10.0 ps (+4.0 ps, +8.5 ps)
     - +4.9 ps, +9.4 ps
   * - Power at TT in the workload: lane, chip, the top's own cells
     - 13.0, 280 and 13.0 mW; at 1.2 GHz 12.87, 268.9 and 12.85 mW
     - 12.80, 267.2 and 11.81 mW (12.80, 267.9 and 12.43 mW)
     - 11.77, 259.7 and 12.39 mW
   * - Lane placed, routed
     - 58%, band 56% to 60% placed
     - 58.6%, 60.6% (58.9%, 60.4%)
     - 56.2%, 58.4%
   * - Hold buffers, lane and top
     - under 10%
     - 2.02% and 5.73% (2.08% and 7.00%)
     - 2.33% and 5.79%
   * - SLVT share, lane and top
     - at most 32%
     - 6.8% and 4.9% (6.9% and 2.8%)
     - 6.0% and 6.0%
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     - 483.8 ps (530.1 ps)
     - 499.0 ps
   * - Skew apart from the offsets, SS and FF
     - 100 ps
     - 34.7 and 30.5 ps (36.5 and 32.6 ps)
     - 35.4 and 32.7 ps
   * - MACRO_EARLY, worst pin against plan, SS and FF
     - 20 ps
     - 9.3 and 9.2 ps (14.8 and 12.0 ps)
     - 14.1 and 7.9 ps
   * - Static drop, lane and top
     - 1.0%, 2.0%
     - 0.39% and 1.03% (0.40% and 1.02%)
     - 0.42% and 1.02%
   * - Workload rate, read address to path sum
     - 61.44 Msps, 12 cycles
     - 61.44 Msps, 10 cycles (the same)
     - 61.44 Msps, 10 cycles
   * - Cells, lane synthesized and routed
     -
     - 27,462 and 30,371 (27,497 and 30,553)
     - 32,317 and 35,503
   * - Cells, top synthesized and routed
     -
     - 19,683 and 37,934 (19,398 and 37,626)
     - 19,456 and 38,623
   * - Spare cells, lane and top
     - 1% to 2%
     - 1.41% and 1.40% (1.40% and 1.38%)
     - 1.46% and 1.36%
   * - Mutants caught by the design's own bench, all and in control, lane
       and top
     - 26 of 30, 14 of 20
     - 28 and 16, 26 and 19
     - 28 and 16, 26 and 19

Known limitations
~~~~~~~~~~~~~~~~~

* The grade's lane, with release 1.2's pins, has 1.9 ps less setup and
  0.5 ps less hold and draws 0.07 mW more than the lane of runs/45, whose
  pins followed its own netlist.
* The reserve register across the filter's byte products is specified and
  not built, and review findings G1 to G3, which are about it, have no run.
* Two mutant survivors, lane 94 and top 101 (the mutant that the proofs in
  ``formal/`` call top 100), are argued, not proved. The seven proofs of
  runs/48 rest on two rules at the lane's ports that the bench checks in
  every run and nothing proves of the top, and on the datapath reading the
  record register only at its first stage, which is read from the RTL.
* ``restart_pulse_taken`` catches lane mutant 96 only if the kept record's
  write lands in the nine cycles in which the restarted output FIFO takes
  writes; at 1.125 GHz it lands on the first of them (runs/53).
* The top's mutant count by its own bench, 26 of 30, is at the release bar:
  mutant 6, in the COMMIT refusal, is caught by the extra run
  ``commit_in_reset`` alone (runs/61).
* The specification's 'Known limits of the reset rules' lists two cases:
  each lane's first flop of the stream stop decides whether a sample whose
  path sum ended just before a sample reset leaves before the gap, so at an
  assertion near an ``smp_clk`` edge one carrier can give one sample more
  than another; and each lane's root clock gate stays open from a sample
  reset to the start, so a lane draws clock power that the workload's
  figures do not show.
* The bench drives the strobe only at ``clk_core`` edges, so the phase at
  which a strobe 14.5 ns late is accepted at 1.125 GHz as well (the
  accepted strobe less than 0.28 ns before its sampling edge) is stated in
  the interface and not run.
* Those of 1.2 on the memory views, the RC rules, the port budget
  procedures and the drop limits still hold. The memories' power, and so
  the chip's, is an estimate from their abstract models.

Release 1.2
-----------

Release 1.2 is commit ``5e4fc56713d1f16d70e00c45e7732635a7f175dd``. It is
a full-layer release on the base of 1.2 (the RTL of 1.1.1's SATURATE rule,
ID 0x5A4F_1200): it lowers power with the function unchanged and brings the
lane back to its utilization. The ports, the register map, the outlines and
the pins are those of 1.1.1; the bench and its cases are those of the base,
unchanged.

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - 27 clock gates in each lane: its pipeline stages run only with a
       record, the path sum only with a valid product, and the output
       FIFO's sample and each of its words only when they load. A word is
       written one edge after its pointer (specification, section 'Lane
       clock gates').
     - The lane's registers took a quarter of its power at every edge; they
       now run in 71.6% of the cycles (runs/31).
   * - 59 more clock gates at the top: one on each memory clock pin, on its
       enable, and on the configuration, host and history write-data
       registers (section 'Clock gates of the top').
     - The memories' models charge each clock edge; the banks now run in
       72.7% of the cycles (runs/32). Address-copy and read-data gates cost
       more than they saved and were taken out.
   * - MACRO_EARLY planned again at -70 ps at SS and -47 ps at FF.
     - A gate on each memory clock pin changed the offset's ratio between
       the corners (runs/34).
   * - The lane's synthesis weighs power by the bench's workload at its
       ports, and a stage on the routed lane moves flops and logic with time
       to spare to a higher threshold (section 'Threshold voltages').
     - The lane drew 13.29 mW after the gates against the goal of 13.0 mW;
       these took it to 12.80 mW (runs/38).
   * - The lane's layout stages may use the ``xp`` and ``x1p`` sizes, and its
       scan enable tree is built of buffers; every dont-use entry has a
       written reason (section 'Dont-use list').
     - The base's lane placed at 60.5%, over its band; a routed trial
       cleared these sizes (runs/29).
   * - The lane's drain restarts at a core reset, the configuration resets
       again one edge after a short reset, and spare flops stay off gated
       branches.
     - Findings R3, R4 and R6 of the review of the gates
       (``doc/design_review.rst``, runs/35).

Sign-off
~~~~~~~~

``make signoff RECORD=1 THREADS=4 JOBS=12`` on a fresh clone of commit
3b8b777 into an empty build folder gave SIGNOFF PASS at both levels, with
the release's power goals met and every own check passing, and wrote
``runs/signoff.csv`` (runs/39). ``make signoff RELEASE=1`` on the release
commit applied the release bars and compared every sign-off figure with
that record (runs/41). The metal-only trial passes on the release's lane
(runs/39), so that the next metal-only change can use its spares.

Figures against 1.1.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Lane 1.2 (1.1.1)
     - Top 1.2 (1.1.1)
   * - ``clk_core`` setup slack at SS
     - 0
     - +12.2 ps (+13.5 ps)
     - +51.7 ps (+72.4 ps)
   * - Hold slack at FF
     - 0
     - +8.3 ps (+6.0 ps)
     - +7.0 ps (+10.2 ps)
   * - Power at TT in the workload
     - lane 13.0 mW, chip 280 mW, lanes and the top's own cells 117 mW
     - 12.80 mW (14.0 mW)
     - chip 267.9 mW (312.0 mW), the memories' 153.1 mW estimated; own
       cells 12.43 mW, with the lanes 114.8 mW
   * - Utilization, spares counted
     - lane 58%
     - 58.9% placed, 60.4% routed (58.6%, 60.1%)
     - 
   * - Cells, synthesized and routed
     - 
     - 27,497 and 30,553 (26,843 and 29,395)
     - 19,398 and 37,626 (19,384 and 38,557)
   * - Static drop
     - 3% per rail, shared
     - 0.40% (0.30%)
     - 1.02% (1.34%)
   * - Hold buffers, share of cell area
     - under 10%
     - 2.08% (1.6%)
     - 7.00% (6.6%)
   * - SLVT share
     - at most 32%
     - 6.9% (10.3%)
     - 2.8% (7.4%)
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     - 
     - 530.1 ps (504.2 ps)
   * - Skew apart from the scheduled offsets, SS and FF
     - 100 ps
     - 
     - 36.5 ps, 32.6 ps (78.8 ps, 56.8 ps)
   * - MACRO_EARLY, worst pin against plan
     - 20 ps
     - 
     - 14.8 ps at SS, 12.0 ps at FF (9.8 ps)
   * - Flat setup at SS, hold at FF
     - 0
     - 
     - +4.0 ps, +8.5 ps (+7.8 ps, +10.2 ps)
   * - Spare cells, share of cell area
     - 1% to 2%
     - 1.40% (1.42%)
     - 1.38% (1.39%)
   * - Line and branch coverage, the design's own bench
     - 90%
     - 100%, 100% (the same)
     - 99.3%, 97.9% (the same)
   * - Mutants caught by the design's own bench, all and in control
     - 26 of 30, 14 of 20
     - 27, 16 (28, 17)
     - 27, 17 (28, 17)

The top's worst setup path runs from ``u_path_engine.clamp_delay[0]`` to
``advance_low[29]``. Before the lane's power measures the top had fallen to
+29.6 ps on a reset fan-out across the die, whose synchronizer had been
placed 74.6 um further from carrier 7's input buffer (runs/36, runs/40); the
placement of this layout brought it back to +51.7 ps. MACRO_EARLY was built
further from plan than in 1.1.1 and the trim kept the layout before it,
inside the 20 ps limit.

Known limitations
~~~~~~~~~~~~~~~~~

* Those of 1.1 on the memory views, the memories' layout, the RC rules, the
  port budget procedures and the drop limits still hold. The memories'
  power, and so the chip's, is an estimate from their abstract models,
  which charge an idle clock edge in full.
* Ten mutants survive and are argued, not proved: lane 2, 29, 94, 105, 106
  and 111, top 30, 94, 100 and 110. Top 94, tag stage 1 kept through a
  core reset, has neither a case nor a proof (runs/30). Lane 16 and top 27
  are caught only by extra bench runs, which the release bars do not count.
* No timed gate-level simulation was run for review finding R4, the
  configuration's second reset after a short reset.
* The top's own cells drew 0.64 mW more than on the layout before the
  lane's power measures, against the same netlist; which repairs took it
  was not traced for the release (``doc/power.rst``).

Since the release, top 94 has a case (``test=reset_core_capture``), a timed
gate-level simulation of short core resets passed on the release's routed
top (runs/43), and the 0.64 mW was traced to the record bus trees (runs/42).
None of this changes the release's layouts.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

A clone holds the history of main but no tags, so a release is checked out
by its full commit hash. Each release rebuilds from its commit alone, in a
clone whose ``build`` is an empty folder or a link to one, at the thread
count of its record, because the layout program repeats a layout exactly
only at a fixed count:

.. code-block:: text

   git clone REPOSITORY zomba-1.3
   cd zomba-1.3
   git checkout 7a8b6debd3f328002a35e106044e5bcaa588cf41
   mkdir /var/cache/zomba-1.3
   ln -s /var/cache/zomba-1.3 build
   make signoff THREADS=4

   git clone REPOSITORY zomba-1.3-1200
   cd zomba-1.3-1200
   git checkout 7a8b6debd3f328002a35e106044e5bcaa588cf41
   mkdir /var/cache/zomba-1.3-1200
   ln -s /var/cache/zomba-1.3-1200 build
   make signoff GRADE=1200 THREADS=4 OUTLINE_REFERENCE_BUILD=/var/cache/zomba-1.3

``git worktree add FOLDER HASH`` or ``git archive HASH`` gives the same tree
from an existing clone. The make command of each release is:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - Record
   * - 1.3, 1.125 GHz
     - ``81554c68729cbdbc510ced34b2edb1ed048e9bbd``
     - ``make signoff THREADS=4``
     - runs/61, runs/62
   * - 1.3, 1.2 GHz
     - ``81554c68729cbdbc510ced34b2edb1ed048e9bbd``
     - ``make signoff GRADE=1200 THREADS=4 OUTLINE_REFERENCE_BUILD=FOLDER``,
       with the 1.125 GHz build of the same commit in FOLDER, so that its
       LEF views are compared
     - runs/61, runs/62
   * - 1.3 as signed off third, withdrawn
     - ``c73082af235b1f3bcf48a03f6a96b700636ee40b``
     - as 1.3; its fault is in runs/60
     - runs/58, runs/59
   * - 1.3 as signed off second, withdrawn
     - ``7a8b6debd3f328002a35e106044e5bcaa588cf41``
     - as 1.3; its faults are in runs/57
     - runs/55, runs/56
   * - 1.3 as first signed off, withdrawn
     - ``ebf2270fbd631680d1dc71630be10a5a9acc8ab0``
     - as 1.3; its faults are in runs/53
     - runs/51, runs/52
   * - 1.2
     - ``5e4fc56713d1f16d70e00c45e7732635a7f175dd``
     - ``make signoff THREADS=4``
     - runs/39
   * - 1.1.1
     - ``3de1206786323666b8533c31e482829f2ee3f274``
     - ``make signoff THREADS=4`` rebuilds the routed 1.1 base, checks its
       DEFs against those of 1.1 by checksum, makes the metal-only change
       and signs off the changed levels
     - runs/20
   * - 1.1
     - ``fc5bf229ab096c39bd60b9ebd50b07eefef75a7c``
     - ``make signoff THREADS=4``
     - runs/17, and runs/20 for ``make handoff``, which rebuilt the DEFs of
       1.1 by checksum
   * - 1.0
     - ``717fc405378b741a5e6dc7c7a6c864f7059821dc``
     - ``make signoff RELEASE=1 THREADS=4``
     - runs/13, which passed under the release bars

The folder of a release, clone or worktree, must have no locked limits
beside it. The sign-off command's lock check requires an equal copy of
every locked file in the project, and the lock follows the current work, so
it fails on an older release. The commit of 1.2, for one, lacks the limits
of the 1.2 GHz grade that the lock now holds. The two grades of 1.3 build
into folders of their own, since a grade's stamps hold its period, and the
1.2 GHz run needs the 1.125 GHz build for its outline comparison; the two
can run side by side.

When the rebuilt 1.1 base of release 1.1.1 differs from the released DEFs,
its flow stops and asks for a clone of tag ``v1.1``. That tag is commit
``fc5bf229ab096c39bd60b9ebd50b07eefef75a7c``, rebuilt as above.

Release 1.1.1
-------------

Release 1.1.1 is commit ``3de1206786323666b8533c31e482829f2ee3f274``. It
is metal revision 1 on the base layers of release 1.1. It changes one rule
of the specification in metal only, at both levels, and keeps every figure
of release 1.1. ID reads 0x5A4F_1101.

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A saturated output sample sets SATURATE only if it is written into
       the output FIFO. A sample dropped on a full FIFO sets OVERFLOW alone,
       saturated or not. Each lane's ``stat_clamp`` port is now driven by a
       new register, ``clamp_written <= write_q & !full & stat_clamp``,
       which pulses in the cycle of the write, the same cycle in which
       ``stat_overflow`` would pulse for a drop, so the two flags never pulse
       together (specification, section 'Output FIFO'; interface document,
       section 'Metal revision').
     - In release 1.1 the register ``stat_clamp`` drove the port one cycle
       ahead of the full check, so a dropped saturated sample set both
       SATURATE and OVERFLOW. SATURATE now counts only samples that the
       stream carries, and the host can tell a clipped output from a lost
       one.
   * - ID bits 7:0 read 0x01, so ID reads 0x5A4F_1101 (release 1.1 reads
       0x5A4F_1100).
     - Software reads ID[7:0] to learn which SATURATE rule holds.

The RTL, the model and the bench of release 1.1 stay as released, so that
``make`` rebuilds the 1.1 databases. The change to them is the patch
``eco/metal_rev1.patch``, which ``make`` applies to a copy in the build
folder. The patched bench has a directed case at the end of its ``limits``
run: one carrier's output is stalled until its FIFO is full, saturated
samples arrive while it stays full (OVERFLOW set, SATURATE clear), and then
the stream is released and saturated samples are written (SATURATE set).
The case fails on the RTL of 1.1 and passes on the patched RTL and on both
changed netlists, where ID reads 0x5A4F_1101.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds the routed 1.1 levels, checks that their DEFs
equal those of release 1.1 by the SHA-256 sums of runs/17, and stops with a
message if either differs. The change stage (``flow/metal_eco.tcl``, with
the change lists ``eco/zomba_lane_rev1.tcl`` and ``eco/zomba_fe_rev1.tcl``)
finds registers, port paths and free spares by query, reconnects the spares
and routes only the nets it touches.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Function
     - Nets rerouted
   * - ``zomba_lane``
     - cluster g02, beside the output FIFO: ``spare_g02_nor2_1``,
       ``spare_g02_nor2_0``, ``spare_g02_nand2_1``, ``spare_g02_inv_3`` and
       the flip-flop ``spare_g02_dff_1``
     - the next state of ``clamp_written`` from ``fifo_core_run``,
       ``write_q``, ``stat_clamp`` and the next state of ``stat_overflow``,
       which equals ``full`` while a write is pending; the flip-flop on the
       leaf of the output FIFO's gated ``clk_core`` branch, where the spare
       already hung, so no clock pin moved; its QN output takes over the
       inverter that led from ``stat_clamp`` to the port's buffer
     - 13: the four nets that the new gates read (``fifo_core_run`` QN,
       ``write_q`` QN, ``stat_clamp`` QN, the D net of ``stat_overflow``), the
       four new nets between the spares, the new register's output and the
       four tie nets that the spares' inputs left
   * - ``zomba_fe``
     - ``spare_host0_inv_1``, beside the revision ties
     - bit 0 of the metal revision, from the tie-low cell of that bit
     - 3: bit 0's tie-low net, the new revision net and the tie net that
       the inverter's input left

Each level is signed off with its own configuration for the change
(``signoff/zomba_lane_rev1.toml``, ``signoff/zomba_fe_rev1.toml``): the same
locked limits as 1.1, the patched RTL and bench, the patched synthesis as
the reference netlist, and a frozen check against the routed 1.1 DEF that
keeps base layers, placement, clock tree, ports, pins, pin order and
outline, with no exception. Its targets allow no cell added, removed,
resized or moved. Logic and netlist are left out of the frozen check
because the function changes; the sign-off command's equivalence check and
the equivalence checker prove each changed layout netlist equal to the
patched synthesis.

The LEF abstracts of both levels equal those of release 1.1 line by line.
For the chip, the lane's Liberty views and GDS and the top's Liberty views
and GDS change; LEF, ports and outline do not (integration notes, section
'Metal-only changes'). doc/spare_cells.rst lists the
spares used and those left of each kind. The new register is on no scan
chain.

Sign-off
~~~~~~~~

``make signoff RECORD=1 THREADS=4 JOBS=8`` on a fresh clone of commit
4c517a4 into an empty build folder rebuilt the 1.1 base, found its routed
DEFs equal to release 1.1's, made the change and gave SIGNOFF PASS on
``zomba_lane_rev1`` (28 checks) and ``zomba_fe_rev1`` (30 checks); frozen
passed at both levels with 0 changes in each kept item, and every own check
passed on the changed levels (runs/20). ``make signoff RELEASE=1`` on the
release commit applied the release bars and compared every sign-off figure
with that record, 17 of 17 at each level (runs/21). ``make handoff`` on a
fresh clone of release 1.1 rebuilt the DEFs of release 1.1 (runs/20).

Figures against 1.1
~~~~~~~~~~~~~~~~~~~

Every target of release 1.1 is met on the changed layouts with the same
figure (runs/20 against runs/17): setup +13.5 ps at the lane and +72.4 ps at
the top at SS, hold +6.0 ps and +10.2 ps at FF (worst of both modes),
flat setup +7.8 ps and hold +10.2 ps, insertion 504.2 ps, skew 78.8 ps at SS and 56.8
ps at FF, MACRO_EARLY within 9.8 ps of plan, hold buffers 1.6% and 6.6%,
SLVT 10.3% and 7.4%, drop 0.30% and 1.34%, channels 11.772 um, outlines as
released, DRC 0, LVS and the scan shift through all 18 chains without error,
and the four-state check. The paths through the new register keep wide
margins: +111.7 ps of setup at SS from it to the port ``stat_clamp`` and
+484.6 ps into it, +77.7 ps and +33.7 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1.1 (1.1)
     - Top 1.1.1 (1.1)
   * - Cells, synthesized and routed
     - 26,843 and 29,395 (26,918 and 29,395)
     - 19,384 and 38,557 (19,390 and 38,557)
   * - Wire length
     - 106,669 um (106,597 um)
     - 481,047 um (481,044 um)
   * - Spares used, of all
     - 5 of 528 (none)
     - 1 of 704 (none)
   * - Mutants caught, all and in control
     - 28 of 30, 17 of 20 (28, 15)
     - 28 of 30, 17 of 20 (the same)

The synthesized counts are those of the patched RTL, the reference netlist
of the change.

Known limitations
~~~~~~~~~~~~~~~~~

* Those of 1.1 still hold.
* The sign-off command's RTL check cannot pair ``clamp_written`` by name,
  since the spare flip-flop keeps its spare instance name; it is listed as
  a retimed register there, and what it feeds rests on that check's random
  cycles. The sign-off command's equivalence check and the equivalence
  checker prove it against the patched synthesis.
* Lane mutant 94 stays argued, not proved: its difference needs a pending
  write into a full FIFO at the gated edge where the core side is in
  reset, which the bench's resets never give (runs/19). Lane mutant 96 is
  killed by a directed reset case of the patch whose timing is exact to one
  cycle.
* The directed SATURATE case runs on the changed gate netlists only in
  ``make signoff``, not in CI, which runs it on the RTL.

Release 1.1
-----------

Release 1.1 is commit ``fc5bf229ab096c39bd60b9ebd50b07eefef75a7c``. It is a
full-layer release on the design of 1.0, made so that the next change can be
made in metal only. The next job starts from its databases.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Spare-cell clusters in the base layers of both levels: 24 on a grid
       over each lane (1.42% of its routed cell area) and 32 at the top by
       each carrier's input buffer and history control, the path engine and
       the host interface (1.39%). Each cluster holds NAND2, NOR2, inverters,
       AOI21, OAI21, AOI22, an AO22 as mux, XOR2, a buffer and three flops,
       one with reset, tied through its own tie cells.
     - 1.0 had no spares, so any fix needed every mask again. The mix can
       build a flag, a counter bit or a mux in front of a register
       (specification, section Spare cells).
   * - ID bits 7:0 are the metal revision, each bit from a tie cell of its
       own beside the host interface's spares; bits 15:8 carry the
       base-layer release. 1.1 reads 0x5A4F_1100.
     - Software must be able to tell a metal revision. This is the only RTL
       change (runs/07).
   * - smp_clk is timed at 4.0690 ns.
     - The limit now gives 245.76 MHz exactly (4.06901 ns); 1.0 was timed at
       4.0691 ns.
   * - The macro clock trim resizes branch cells whose pins are off plan,
       keeps delay cells only near their aim, and passes on the layout
       nearer to plan, before or after the trim.
     - On the 1.1 top the trim took the worst MACRO_EARLY pin from 12.2 to
       9.8 ps. A trial that pushes four pins 15 to 17 ps off plan is trimmed
       back to 9.8 ps (runs/16).
   * - Setup repair at placement is followed by a second repair of the scan
       enable tree.
     - Setup repair had sized that tree down to 676 ps of slew at one top
       flop, since it reads its pins as constant in mode func.
   * - ``make -n signoff`` starts no run, and ``make signoff`` fails when the
       skew schedule's served paths are missing or short.
     - Open points of the 1.0 hand-off.

Tried, not released: a metal-only change through two spare inverters of the
lane passes the sign-off command's frozen check with base layers kept, and a
variant that moves one cell fails it (runs/15). The twelve mutant survivors
went through unbounded proofs: top 12 is proved equivalent, and the other
eleven ended undecided and stay argued (runs/14).

Sign-off
~~~~~~~~

``make signoff RECORD=1 THREADS=4 JOBS=4`` on a fresh clone of commit
42c9fe9 into an empty build folder gave SIGNOFF PASS at both levels,
every own check passed, and it wrote ``runs/signoff.csv`` (runs/17). ``make
signoff RELEASE=1`` on the release commit applied the release bars and
compared every sign-off figure with that record (runs/18).

Figures against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Lane 1.1 (1.0)
     - Top 1.1 (1.0)
   * - ``clk_core`` setup slack at SS
     - 0
     - +13.5 ps (+12.2 ps)
     - +72.4 ps (+27.0 ps)
   * - Hold slack at FF
     - 0
     - +6.0 ps (+10.1 ps)
     - +10.2 ps (+9.6 ps)
   * - Outline
     - lane 65.556 x 113.04 um, top at most 153,100 um2
     - 65.556 x 113.04 um (the same)
     - 632.988 x 241.380 um, 152,791 um2 (the same)
   * - Cells, routed
     -
     - 29,395 (28,753)
     - 38,557 (36,971)
   * - Spare cells, share of cell area
     - 1% to 2%
     - 1.42% (none)
     - 1.39% (none)
   * - Static drop
     - lane 1.0%, top 2.0%
     - 0.30% (0.31%)
     - 1.34% (1.34%)
   * - Power in the workload
     -
     - 14.0 mW (13.9 mW)
     - 312.0 mW (310.9 mW)
   * - Hold buffers, share of cell area
     - under 10%
     - 1.6% (1.6%)
     - 6.6% (7.3%)
   * - SLVT share
     - at most 32%
     - 10.3% (10.4%)
     - 7.4% (4.4%)
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     -
     - 504.2 ps (496.5 ps)
   * - Skew apart from the scheduled offsets, SS and FF
     - 100 ps
     -
     - 78.8 ps, 56.8 ps (53.5 ps, 40.0 ps)
   * - MACRO_EARLY, worst pin against plan
     - 20 ps, aim 10 ps
     -
     - 9.8 ps (8.8 ps)
   * - Flat setup at SS, hold at FF
     - 0
     -
     - +7.8 ps, +10.2 ps (+5.4 ps, +10.2 ps)
   * - Setup in mode shift at SS
     -
     -
     - +150 ps (+244 ps)
   * - Line and branch coverage
     - 90%
     - 100%, 100% (the same)
     - 99.3%, 97.9% (the same)
   * - Mutants caught, all and in control
     - 26 of 30, 14 of 20
     - 28, 15 (the same)
     - 28, 17 (the same)

The spare cells and their repairs add 642 routed cells to the lane and
1,586 to the top. Skew apart from the offsets grew from
53.5 to 78.8 ps at SS, inside the 100 ps limit, and the lane's hold slack
fell from 10.1 to 6.0 ps, inside its limit.

Known limitations
~~~~~~~~~~~~~~~~~

* Those of 1.0 on the memory views, the memories' layout, the RC rules, the
  port budget procedures and the drop limits still hold. The chip's test
  wiring now has 150 ps of the block's setup slack in mode shift at SS.
* Eleven mutants survive and are argued, not proved (runs/14). The proofs of
  lane 94 and 96 in a model of the lane inside the top found differences
  that a replay with the real datapath did not confirm.
* The metal-only stage has wired only an inverter pair; a change of
  function on other spare kinds is untried, and its changed lane was not
  taken through GDS, DRC or LVS.
* No delay cell of the trim has yet been kept on a routed layout under its
  5 ps rule, and only late pushes of a branch group were tried.

Nothing is open in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 is commit ``717fc405378b741a5e6dc7c7a6c864f7059821dc``.

Delivered
~~~~~~~~~

``make handoff`` gathers the views of both levels into one folder with a
manifest of the sizes, SHA-256 and commit of its files.

.. list-table::
   :header-rows: 1

   * - View
     - For each level
   * - GDS
     - the top with the lanes merged, the memory cells left empty
   * - Routed database
     - the final stage's database
   * - LEF
     - abstract view
   * - Liberty
     - SS, TT and FF, mode func
   * - Netlist
     - final Verilog after scan insertion
   * - SPEF
     - slow and fast corners
   * - SDC
     - modes func and shift
   * - Skew schedule
     - the built MACRO_EARLY offsets and the paths they serve, for the block
   * - Manifest
     - size, SHA-256 and commit of every file

The documents are the specification, the interface document, the
integration notes, the design review, the skew schedule and the run records.

Sign-off
~~~~~~~~

``make signoff RECORD=1`` was run on a clean clone of commit 464a012 into an
empty build folder (runs/12), and wrote ``runs/signoff.csv``. The release
commit differs from it only in documents and run records, and ``make signoff
RELEASE=1`` on a clean clone of the release commit repeats the build, applies
the release bars and compares every sign-off figure with that record
(runs/13).

.. list-table::
   :header-rows: 1

   * - Check
     - runs/12, commit 464a012
   * - ``zomba_lane``, sign-off command
     - SIGNOFF PASS, 27 checks passed
   * - ``zomba_fe``, sign-off command
     - SIGNOFF PASS, 29 checks passed
   * - the project's own checks, floorplan check and scan shift through the
       routed lane and top
     - all pass

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Lane
     - Top
   * - ``clk_core`` setup slack at SS
     - 0
     - +12.2 ps
     - +27.0 ps
   * - Hold slack at FF
     - 0
     - +10.1 ps
     - +9.6 ps
   * - Outline
     - lane 65.556 x 113.04 um, top at most 153,100 um2
     - 65.556 x 113.04 um
     - 632.988 x 241.380 um, 152,791 um2
   * - Static drop
     - lane 1.0%, top 2.0%
     - 0.31%
     - 1.34%
   * - Power in the workload
     -
     - 13.9 mW
     - 310.9 mW
   * - ``clk_core`` insertion, flat at SS
     - 595 ps
     -
     - 496.5 ps
   * - Skew apart from the scheduled offsets, SS and FF
     - 100 ps
     -
     - 53.5 ps, 40.0 ps
   * - MACRO_EARLY as built
     - within 20 ps of -80 ps at SS and -42 ps at FF
     -
     - -77.8 to -71.2 ps, -48.0 to -40.3 ps
   * - Sustained output rate, slowest carrier
     - 61.44 Msps
     -
     - 61.44 Msps
   * - History read address to path sum
     - 12 cycles
     - 10 cycles
     -
   * - Line and branch coverage
     - 90%
     -
     - 99.3% of lines, 97.9% of branches (lane 100%, 100%)
   * - Mutants caught, all and in control
     - 26 of 30, 14 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 17 of 20

Known limitations
~~~~~~~~~~~~~~~~~

* The history banks and register files are timed with the kit's typical view
  at every corner, with a 10% derate, so figures through them are estimates.
* The memories have no drawn layout in the GDS. The chip's merge supplies
  them.
* The kit has one set of RC rules, so the slow and fast SPEF are the same
  extraction.
* The constraints source the sign-off command's port budget procedures
  (``/opt/signoff/sdc.tcl``), which are not delivered.
* The drop limits of the two levels take the whole 3% per rail, and
  1.35% of it is left for the chip's grid as built.
* Twelve mutants survive the draws (seven in the lane, five at the top).
  Each is argued, not proved, to change no output (runs/04, runs/10).
* The chip's test wiring between its pins and the block comes out of the
  block's setup slack in mode shift, 244 ps at SS.

Nothing is open in ``signoff/pending``.

Rebuild
~~~~~~~

On a clean checkout of the release commit, with the programs and versions
given in the tools notes:

.. code-block:: text

   make signoff THREADS=4 JOBS=4

This builds both levels from the RTL to GDS, gathers the hand-off into
``build/handoff``, runs the sign-off command on the lane and then the top,
and runs the project's own checks. It took 64 minutes in runs/12. The hashes
in the manifest identify the views of this release.

Lane mutant 94 under the specified strobe spacing
=================================================

Lane mutant 94 (the output FIFO's ``stat_overflow`` loses its reset) is argued,
not proved. Its proof in the top's reset wiring found a difference because the
lane model lets a first record arrive in every clk_core cycle, so that eight
writes fill the output FIFO in the few cycles of a restart (record "Lane
mutants 94 and 96 replayed with the bench's reset operations", Lane 94). We
gave that proof the strobe spacing of the specification and ran it again on
the RTL of commit 89a9837 (base of release 1.2), on 2026-12-26, each proof on
one core.

The mutant's edit had moved, because metal revision 1 added
``sample_clamp`` above it, and both configs stopped at their line check::

   ERROR: 'stat_overflow <= 1'b0;' is not found exactly once on line 80 of rtl/lane/output_fifo.sv

Both now edit line 81, and the old in-top proof at that line finds its
difference in frame 73, as in the record "Mutant survivors against formal
equivalence".

Assumption
----------

The strobe is a clk_core input of the top, registered at its port, and
reaches a lane only as the records of an accepted period. It does not pass
the sample clock crossing, so the clock ratio rule stays as it was. The
rules that give the spacing at the lane ports are these:

* Zomba-FE specification, 'Timing of a period': a strobe that comes fewer
  than 17 cycles after the last accepted one is counted as an overrun and
  ignored, and the record register of path p is at offset 8 + p from the
  accepted strobe.
* Zomba-FE interface, 'Timebase strobe': the first strobe after the core
  domain leaves reset is always accepted.

The integration notes ('Sample router') ask the router for the same 17
cycles, but the lane's spacing does not depend on that, because the path
engine drops an early strobe.

``formal/strobe_spacing.vh`` therefore assumes one thing only: a record with
``rec_valid`` and ``rec_first`` comes 17 or more clk_core cycles after the
previous one, unless the top's core reset was asserted between them. That
reset is the copy of the top's synchronizer that ``formal/lane_rules.vh``
already keeps, so the config lists the include after the lane rules. The
count restarts for as long as that copy is low, so the rule asks nothing
across a core reset, where the specification allows a strobe at once. The
records between first records, ``rec_last`` and the length of a period stay
free. ``formal/lane_rules.vh``, ``formal/clock_ratio.vh`` and
``formal/prove.py`` are unchanged.

Commands::

   python3 formal/prove.py formal/lane_094_in_top.toml --work build/formal_before   (line 81, no spacing)
   make mutant-proof-lane_094_in_top mutant-proof-lane_094 BUILD=build
   python3 formal/prove.py build/scratch/CONFIG.toml --work build/scratch/DIR
   python3 formal/trace_difference.py build/scratch/CONFIG.toml --work build/scratch/DIR --budget 300 --signals ...
   yosys-abc -c "read_aiger miter.aig; fold; strash; &get; &scorr; &put; ENGINE -T 900; print_status"

The scratch configs are copies of the in-top config, with a bounded search
as the engine or with the edit of another mutant. The cover ran through a
scratch script that builds the same miter with ``prove.py`` and
``trace_difference.py`` and puts the cover's assertion in place of the
output comparison. None of these is kept. The other engines ran on the
in-top model that ``prove.py`` wrote.

Results
-------

After signal correspondence the in-top model keeps 326 of its 2,183 latches.

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine, budget
     - Verdict as printed
     - Time
   * - in the top's wiring, no spacing (config before)
     - bounded search, 400 s
     - Output 0 of miter was asserted in frame 73
     - 74 s
   * - in the top's wiring, strobe spacing
     - bounded search, 400 s
     - No output asserted in 80 frames
     - 404 s
   * - in the top's wiring, strobe spacing (config)
     - PDR, 1,200 s
     - Property UNDECIDED (frame 77)
     - 1,203 s
   * - same model
     - PDR with CTG handling (``pdr -c``), 900 s
     - Property UNDECIDED (frame 74)
     - 900 s
   * - same model
     - PDR with abstraction (``pdr -t``), 900 s
     - Property UNDECIDED (frame 90)
     - 900 s
   * - same model
     - interpolation (``int``), 900 s
     - Property UNDECIDED (132 frames)
     - 900 s
   * - same model
     - ``dprove`` (induction, interpolation, PDR), 900 s
     - Networks are UNDECIDED
     - 993 s
   * - same model
     - gate-level abstraction (500 s, 152 latches), then PDR, 800 s
     - Property UNDECIDED (frame 64)
     - 1,300 s
   * - lane ports (``lane_094``)
     - PDR, 300 s
     - Property UNDECIDED (frame 15)
     - 367 s

With the spacing no engine finds a difference, and none proves the miter.
Lane 94 stays undecided, so it remains argued, not proved, and its config
records it as undecided. The difference of the old model needs nine sums
(eight writes that fill the FIFO and one more) in the cycles between the
FIFO's restart and the crossing of a reset pulse that came during it, at
most three smp_clk periods. Under the spacing only two or three sums can
finish in that window, because a lane takes a period's last record only
after its first. After a core pulse the spacing restarts, but the pulse also
resets the path sum, and no sum can finish within the 17 cycles that a
record needs to reach it. PDR would need an invariant that ties the spacing
count, the tag pipeline, the FIFO's fill and both reset synchronizers
together, and it kept adding frames without one.

The lane-ports proof has free resets, clocks and records, and no rules. The
spacing alone would not help it, since a slow smp_clk there would keep the
restart window open for any number of periods. It is unchanged but for its
line.

Checks of the assumption
------------------------

The spacing does not empty the model. Two checks ran with the same harness,
include and shared products.

* A cover on the original copy: two first records exactly 17 cycles apart,
  and two written saturated outputs (``stat_clamp``) 17 cycles apart. It was
  reached in frame 93 (5 s). In the replay the first records with
  ``rec_last`` at steps 17 and 51 write at steps 57 and 91, each 20 cycles
  after its record.
* Lane mutant 14 of the record "Mutant survivors after the second review"
  (tag stage 6 keeps its tag through a core reset, caught by
  ``test=reset_core``), made by the edit ``if (i != 6) tag_q[i] <= '0;`` at
  line 142 of the lane, recorded as equivalent. The bounded search found the
  difference in frame 61 (137 s). In the replay the accepted last record of a
  period is held in stage 6 through a one-step core reset pulse, and
  ``stat_clamp`` of the two copies differs 15 cycles later.

``make test-mutant-proofs`` was run as well (37 s), and its two cases,
which do not use the lane harness, still fail as they must::

   mutant proof top_013_in_top: failed on the bad input, as it must
   mutant proof top_092: failed on the bad input, as it must

All runs together took about 2.3 hours of single-core time, two at a time.

Not checked
-----------

* Lane 94 has no unbounded proof. The bounded results hold only to their
  frames, and every clock edge takes at least one frame.
* The cover ran from a scratch config and is not repeated. The caught
  mutant's config is kept as ``formal/bad/lane_014_in_top.toml`` (budget
  400 s), so ``make test-mutant-proofs`` repeats it on every CI run; there
  it failed as it must in 143 s for the whole target::

     mutant proof lane_014_in_top: failed on the bad input, as it must
* The lane-ports proof of lane 94 and the in-top proofs of lane 96 and top
  26 and 91 did not get the spacing.
* ``make mutant-proofs`` was not run as a whole.

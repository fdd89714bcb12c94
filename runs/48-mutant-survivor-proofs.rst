Nine mutant survivors, one new attempt each
===========================================

The draws of the sign-off command on 89beba3 (RTL unchanged since runs/30) leave the same nine argued survivors under the
same numbers: lane 2, 29, 94, 105, 106 and 111, and top 30, 100 and 110. Both draws passed
(lane 28 of 30 and 16 of 20, top 28 of 30 and 18 of 20, with the extra bench runs). Each
survivor got one attempt that differs from the earlier ones. No bench case was written,
because every attempt is a proof, so the extra bench entries stay as they are. The six clock
gate survivors and top 30 are now proved equivalent under two stated rules at the lane's ports,
and the bench checks both rules in every run. Lane 94 and top 100 stay undecided.

Commands::

   signoff run signoff/zomba_lane.toml --only mutants -j 2 --out build/so_lane   (314 s)
   signoff run signoff/zomba_fe.toml --only mutants -j 2 --out build/so_fe     (943 s)
   python3 formal/prove.py formal/NAME.toml --work build/formal [--budget 900]
   make mutant-proof-NAME ...
   make test-mutant-proofs test-mutant-port-proofs
   make mutant-proof-top_010_in_top
   make lane-rules-bench test-lane-rules-bench THREADS=1
   make lane-rules-bench GRADE=1200 THREADS=1

Set-up
------

The earlier proofs of the clock gate survivors compared the whole lane at its ports, and
PDR kept adding frames. Two things were missing. First, the mutated copy clocks its record
register, tags, path MAC control and the core side of its output FIFO at edges where the
original holds them, so most registers are equal only under a condition, and signal
correspondence merged almost nothing (1,960 latches before, 1,936 after). Second, the facts
that make the extra edges harmless (the lane is empty while the drain count is zero) tie a
5-bit counter to 17 pipeline stages, which PDR did not find in 300 s.

``formal/prove.py`` now takes three optional keys, which no earlier config uses:

.. list-table::
   :header-rows: 1

   * - Key
     - Effect
   * - ``probes``
     - a wire of the miter connected to a signal inside a copy (``gold.NAME`` or
       ``mutant.NAME``, memory words as ``\gold.tag_q[12]``), after the memories are mapped
   * - ``checks``
     - conditions over probes and ports, proved in the same assertion as the outputs, so they
       are results of the proof, never assumptions
   * - ``tie``
     - an input held at a constant in both copies

The sharing of the datapath's products (``share``) now follows the memory mapping. The earlier
configs that were rerun gave their recorded verdicts (see Checks of the set-up).

The new lane configs (``formal/*_checked.toml`` and ``formal/top_030_sum.toml``) compare the
lane at its own ports, and the mutated copy takes the path MAC's rounded products from the
original. What stays argued is structural: the datapath sits behind the stage gates on the free
clock and reads the record register only at stage 1. The conditions that the sharing needs are
proved as checks: the stage enables are equal in both copies (for top 30, the mutated copy's
are a superset of the original's), and the record register is equal whenever stage 1 is
enabled. The other checks are the invariant that PDR had not found:
a valid tag in stage k needs a drain count of at least 21 - k (at least 7 - j in the path MAC's
valid stage j, 4 at sum_done, 3 at the FIFO's write, 2 at a word enable), the tag bits and the
path MAC's first and last bits are equal wherever they are valid, and the read pointer copy on
clk_gated may differ only while nothing is on its way to the FIFO.

Rules
-----

``formal/lane_port_rules.vh`` states the rules, and ``formal/core_clock.vh`` lets clk_core
toggle at every step, as in the earlier lane models. The resets, records, smp_clk and
iq_out_ready stay free.

.. list-table::
   :header-rows: 1

   * - Rule
     - In the proof
     - Checked by
   * - A1: cfg_enable equals the lane's enable register at a first record
     - assumed in both clock phases, against a copy of the register
     - the monitor at every lane, at both edges of clk_core
   * - A2: scan_en is low
     - assumed at every step
     - the monitor: scan_en low at every rise of the lane's clk_core

A2 is weaker in the bench than in the proof, because the capture raises scan_en for 8 ns while
clk_core is stopped. scan_en reaches only the test pins of the lane's clock gates, and a gate's
latch passes its test pin only to the next rising edge, so a trace with scan_en low at every
rise acts on the lane as one with scan_en held low.

``formal/lane_rule_monitor.sv`` runs as a second top beside the bench, with every lane's
ports read by hierarchical names, and also checks the strobe spacing of
``formal/strobe_spacing.vh`` (first records 17 or more cycles apart unless the core reset came
between). ``make lane-rules-bench`` repeats every bench run with it, the extra runs of the
configuration included::

   bench run +test=workload: pass (4488 first records, 100280 clk_core rises, 0 violations)
   bench run +test=capture: pass (480 first records, 28680 clk_core rises, 0 violations)
   ...
   PASS lane port rules in the bench, 34832 first records checked

It passed with all 17 runs at both grades (34,856 first records at GRADE=1200), in 17 s.
``make test-lane-rules-bench`` plants two faults, each in a copy of its file. With an enable
register that never clears, the monitor fails the commit_edges run, and with lane 0's scan_en
taken from scan_mode it fails the capture run, which the bench itself passes::

   ERROR: formal/lane_rule_monitor.sv:141: LANE RULE FAILED: cfg_enable 0 and the enable register 1 differ at a first record
   lane port rules on a lane whose enable never clears: failed on the bad input, as it must
   ERROR: formal/lane_rule_monitor.sv:116: LANE RULE FAILED: scan_en is 1 as clk_core rises
   lane port rules on a top whose lane 0 takes scan_mode as scan_en: failed on the bad input, as it must

No planted fault breaks the strobe spacing, which only the undecided lane 94 config assumes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Edit (report)
     - Earlier attempts
     - This attempt
     - Result
   * - lane 2
     - ``zomba_lane.sv:107``: ``drain_count != 0`` stuck at 1 in gate_enable
     - lane ports, PDR 300 s, undecided (runs/14 as lane 4, runs/30)
     - ``lane_002_checked``: lane ports, products shared, 45 checks, rules A1 and A2
     - proved under A1 and A2, checked by the lane rule monitor; 56 s of PDR (62 s in all, budget 280 s)
   * - lane 29
     - ``zomba_lane.sv:74``: record_accept stuck at 1 as the drain count's load
     - lane ports, PDR 300 s, undecided (runs/14 as lane 26, runs/30)
     - ``lane_029_checked``, as lane 2, the mutated count held at 21 after the warm-up
     - proved under A1 and A2, checked by the monitor; 51 s (59 s)
   * - lane 94
     - ``output_fifo.sv:116``: rst_fifo_core_n stuck at 1 for stat_overflow (edit at line
       119)
     - lane ports, PDR 300 s; in the top's reset wiring a bounded search differs in frame 73,
       and with the strobe spacing a bounded search to 80 frames, PDR 1,200 s, ``pdr -c``,
       ``pdr -t``, interpolation, ``dprove`` and gate-level abstraction, all undecided
       (runs/14, 19, 25)
     - ``lane_094_window``: in the top's reset wiring with the strobe spacing, checks stating
       the whole difference (no write pending into a full FIFO at the FIFO's core reset) and a
       bound of three on the FIFO's fill while the core side runs ahead of a sample reset
     - undecided after 900 s (PDR frame 73); recorded as undecided at 280 s
   * - lane 105
     - ``zomba_lane.sv:61``: drain_count[2] stuck at 1
     - lane ports, PDR 300 s, undecided (runs/04, 14, 30)
     - ``lane_105_checked``, as lane 2
     - proved under A1 and A2, checked by the monitor; 63 s (69 s)
   * - lane 106
     - ``zomba_lane.sv:62``: bit 3 of the drain count's next value inverted
     - lane ports, PDR 300 s, undecided (runs/14, 30)
     - ``lane_106_checked``, as lane 2, with the mutated count equal to the original's with
       bit 3 inverted at odd counts
     - proved under A1 and A2, checked by the monitor; 73 s (80 s)
   * - lane 111
     - ``zomba_lane.sv:61``: enable_q stuck at 1
     - lane ports, PDR 300 s and a bounded search to 45 steps, undecided (runs/04, 14, 30)
     - ``lane_111_checked``, as lane 2
     - proved under A1 and A2, checked by the monitor; 83 s (91 s)
   * - top 30
     - ``u_lane_2.tag_q``: bit 2 of a reset constant inverted, so tag stage 12 resets to a
       valid tag with neither first nor last
     - lane ports, PDR 300 s; in the top's reset wiring with shared products, PDR 600 s;
       both undecided (runs/14 as top 26, runs/30)
     - ``top_030_sum``: lane ports, products shared, checks that the kept tag never carries
       first or last, that no record is ahead of it, and that while the sums differ the oldest
       record in the pipeline is a first record (or the lane is empty and out of a period)
     - proved under A1 and A2, checked by the monitor, as ``top_030_sum``; 521 s and 594 s of PDR in two runs (600 s in all under make, budget 900 s), over the five minutes of a new target
   * - top 100
     - ``input_buffer.sv:199``: pop_local stuck at 1 in ``pop_local && !started`` of carrier 6
     - buffer ports, differs (frame 25, inputs the top never makes); eight buffers, PDR 900 s,
       undecided (runs/10, 14)
     - ``top_100_gap``: eight buffers with the clock ratio, the sample data tied to zero,
       checks that in the gap between the start condition and the first pop every buffer
       holds two samples and owes none
     - undecided after 900 s (PDR frame 63); recorded as undecided at 280 s
   * - top 110
     - ``zomba_lane.sv:61``: u_lane_3.drain_count[0] stuck at 1
     - lane ports, PDR 300 s, undecided (runs/30)
     - ``top_110_checked``, as lane 2, on the lane that every lane copy shares
     - proved under A1 and A2, checked by the monitor; 83 s (91 s)

Lane 2, 29, 105 and 111 and top 110 hold the lane's gate open at every edge (for lane 29 the
count reloads at every edge, for 105 and 110 a stuck bit keeps it from zero). Lane 106 opens it
at the same edges as the original and at eight of every nine idle edges more. The checks make
the argument of runs/30 exact: at an edge that only
the mutated copy takes, the lane is empty, so the registers that load there are the record
register, the tag and path MAC first and last bits and the read pointer copy, and no later
stage reads any of them before a record reloads it.

Top 30, lane 94 and top 100
---------------------------

Top 30 adds a valid tag with neither first nor last at every core reset, and it adds a stale
product to the path sum four edges after the release. Its proof holds the mutated copy's stage
enables to a superset of the original's, which is what the shared products need here: an extra
load of stage d comes only at an edge where the original has no record in stage d - 1, and a
record's stage is read at the edge after its load, so no extra load falls between them. The
checks that decide it state that the kept tag never carries first or last, that no record of
the original is ahead of it, and that while the sums differ the oldest record in the pipeline is
a first record, or the pipeline is empty and no period is open. Without the ordering check the
same config was undecided at 280 s (frame 36), and a variant that also asked for a single kept
tag was undecided at 280 s. The proof needs about ten minutes, so ``formal/top_030_sum.toml`` stays out of
``mutant-port-proofs`` and runs with ``make mutant-proofs``. On the same model, two-frame
signal correspondence before PDR (``&scorr -F 2``) proved it in 287 s, and PDR without signal
correspondence and PDR with CTG handling were undecided at 300 s (frames 49 and 37). One run
under five minutes was too close to the limit to make it the config's engine.

Lane 94's difference is exactly one state, a write pending into a full FIFO at the first edge
of the FIFO's core reset, because stat_overflow has no reader but the port. The window checks
bound the fill to three while the core side runs ahead of a sample reset on its way, with
``fifo_reset_pending`` clear. PDR reached frame 73 in 900 s without a verdict. The in-top rules
of this config (the clock ratio and records that change only as clk_core rises) are not checked
by the monitor, and the strobe spacing and the cfg_enable rule are.

Top 100's gap lies between the start condition and the first pop. The eight buffers sat in a
model of 11,084 latches, mostly storage, so the stream data is tied to zero: no control register
reads it, and the checks hold the pop, the read pointer and the sample registers equal. After
signal correspondence 1,549 latches remain. The config assumes the clock ratio of
``formal/clock_ratio.vh``, which the bench breaks while a capture stops clk_core, so a decided
proof would not have covered the capture runs. PDR reached frame 63 in 900 s without a verdict.

Checks of the set-up
--------------------

Two caught mutants, recorded as equivalent under the same probes, checks and rules, make
their proofs fail (``make test-mutant-port-proofs``, and ``make test-mutant-proofs``, whose
folder they share):

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Verdict
   * - ``formal/bad/lane_021_checked``
     - lane 21, ``period_active`` set at every record (caught by test=reset_host)
     - Output 0 of miter was asserted in frame 11 (21 s)
   * - ``formal/bad/lane_006_checked``
     - lane 6, bit 8 of the path sum's adder stuck at 0 (caught by test=capture)
     - Output 0 of miter was asserted in frame 49 (24 s)

Top 30's checks got their own case, ``formal/bad/lane_096_sum`` (lane 96, tag stage 13 kept
through a core reset, caught by test=reset_core), which differs in frame 39 (22 s).

Lane 6 differs only once a record has reached the path sum, so the rules let records through
the whole pipeline. ``make test-mutant-proofs`` on the changed ``prove.py`` failed on all six
cases of ``formal/bad``, the three earlier ones included, as it must (107 s), and
``mutant-proof-top_010_in_top`` stayed equivalent (3 s). Under make, ``lane_094_window`` and
``top_100_gap`` end undecided at 280 s as recorded, so their targets pass only as undecided.

Not checked
-----------

* The sign-off command's draw does not read these proofs, so its report still lists all nine
  survivors. The proofs hold for the lane, and the top's survivors 30 and 110 sit in
  ``u_lane_2`` and ``u_lane_3``, which share its RTL.
* A1 and A2 are seen to hold in the 17 RTL runs at both grades, not proved of the top, and not
  checked at gate level.
* ``make mutant-proofs`` was not run as a whole. It now holds about 27 more minutes of
  single-core proof time by the measured runs (52 by the budgets). The six new lane configs ran
  under make one at a time (455 s together), ``test-mutant-proofs`` and ``top_010_in_top`` ran
  on the changed ``prove.py``, and the earlier configs that take 300 s or more were not repeated.
  CI's ``test-mutant-proofs`` grows by the three new bad cases, about 70 s.
* That the datapath reads the record register only at stage 1, and hangs only off the stage
  gates, is read from the RTL and not proved. A datapath change that breaks it would leave the
  shared products unsound without failing a check.
* Every lane config lets clk_core toggle at every step of the model (``formal/core_clock.vh``).
* The times were measured with up to three other proofs on the machine.
* The earlier lane configs (``lane_002`` and the others) are left as they were, still
  undecided at their ports without the checks.

Roll-in of metal revision 1
===========================

Commit 89a9837 put the SATURATE rule of metal revision 1 into the sources as
ordinary RTL, as the base of release 1.2. In the output FIFO the flag of a
saturated sample is now ``sample_clamp``, and ``stat_clamp`` is set when that
sample is written. ID reads 0x5A4F_1200. We proved the lane synthesized from
these sources equal to the patched lane of release 1.1.1, ran every bench
run at both levels, and ran the mutant draws and coverage at both levels.
The bench of release 1.2 is locked after this run, so its last changes are
recorded here. The recorded runs used 4 threads or 4 cores. Commands::

   make rollin-sources rollin-equivalence test-rollin-equivalence
   signoff run signoff/zomba_lane.toml --only lock,design,bench -j 4 --out build/signoff/b_lane_bench
   signoff run signoff/zomba_fe.toml --only lock,design,bench -j 4 --out build/signoff/b_fe_bench
   signoff run signoff/zomba_lane.toml --only mutants,coverage -j 4 --out build/signoff/b_lane_mut
   signoff run signoff/zomba_fe.toml --only mutants,coverage -j 4 --out build/signoff/b_fe_mut
   make model-test check-cases bench-assertions
   make -k -j 4 mutant-proof-NAME ... test-mutant-proofs (every config but lane_094*)

Source difference
-----------------

``make rollin-sources`` unpacks tag v1.1.1 into the build folder, makes its
patched copy there with the tag's own rules, and compares its RTL with
these sources. The top differs in the two constants of the ID alone
(ID_BASE and the value of the revision ties, 0x5A4F_1101 against
0x5A4F_1200). The lane differs in the names of the two SATURATE registers,
the output FIFO's port and the comments::

   lane/output_fifo.sv
   --- v1.1.1/rtl/lane/output_fifo.sv
   +++ head/rtl/lane/output_fifo.sv
   @@ -13,3 +13,3 @@
      output logic        stat_overflow,
   -  output logic        clamp_written,       // the lane's stat_clamp
   +  output logic        stat_clamp,          // a saturated sample was written
      output logic        iq_out_valid,
   @@ -40,3 +40,3 @@
      logic        write_q;
   -  logic        stat_clamp;             // sample_q saturated
   +  logic        sample_clamp;           // sample_q saturated

   @@ -52,6 +52,6 @@
          write_q <= 1'b0;
   -      stat_clamp <= 1'b0;
   +      sample_clamp <= 1'b0;
        end else begin
          write_q <= sum_done & write_allowed;
   -      stat_clamp <= sum_done & write_allowed & (result_i[16] | result_q[16]);
   +      sample_clamp <= sum_done & write_allowed & (result_i[16] | result_q[16]);
        end
   @@ -90,10 +90,10 @@

   -  // A saturated sample counts only once it is written, so that a dropped one sets OVERFLOW alone.
   -  // stat_clamp keeps its name from release 1.1, where it drove the port, because the change is
   -  // made in metal and the layout's registers keep their names.
   +  // SATURATE
   +  // A saturated sample counts only once it is written, so that a sample dropped on a full FIFO
   +  // sets OVERFLOW alone (the rule since metal revision 1 of release 1.1).
      always_ff @(posedge clk_core) begin
        if (!rst_fifo_core_n) begin
   -      clamp_written <= 1'b0;
   +      stat_clamp <= 1'b0;
        end else begin
   -      clamp_written <= write_q & !full & stat_clamp;
   +      stat_clamp <= write_q & !full & sample_clamp;
        end
   lane/zomba_lane.sv
   --- v1.1.1/rtl/lane/zomba_lane.sv
   +++ head/rtl/lane/zomba_lane.sv
   @@ -253,3 +253,3 @@
        .stat_overflow   (stat_overflow),
   -    .clamp_written   (stat_clamp),
   +    .stat_clamp      (stat_clamp),
        .iq_out_valid    (iq_out_valid),
   top/ahb_regs.sv
   --- v1.1.1/rtl/top/ahb_regs.sv
   +++ head/rtl/top/ahb_regs.sv
   @@ -34,3 +34,3 @@

   -  localparam logic [23:0] ID_BASE = 24'h5A4F_11;   // device code and base-layer release 1.1
   +  localparam logic [23:0] ID_BASE = 24'h5A4F_12;   // device code and base-layer release 1.2

   @@ -186,3 +186,3 @@
      metal_revision #(
   -    .VALUE (8'h01)
   +    .VALUE (8'h00)
      ) u_metal_revision (

Lane proof
----------

``make rollin-equivalence`` synthesizes the patched copy of v1.1.1 in its
tree with the tag's rules (``make rev1-synth`` there), synthesizes the lane
here (``make lane-synth``), and proves the lane of these sources equal to
that reference. Registers are matched by behaviour rather than by name,
since this lane's ``stat_clamp`` is the reference's ``clamp_written`` and its
``sample_clamp`` the reference's ``stat_clamp``. The two netlists differ in
those two instance names and nowhere else.

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time
   * - lane of these sources against the patched lane of v1.1.1
     - equivalent, with a checked certificate; registers matched by
       behaviour, pulses on clocks and resets not looked for
     - 6 s for the proof, 19 s for the target with the reference's
       synthesis
   * - lane of release 1.1 against the same reference
       (``make test-rollin-equivalence``)
     - not equivalent at output ``stat_clamp``; the reference's
       ``clamp_written`` has no partner in the 1.1 lane. The target fails
       on the bad input, as it must
     - 90 s with the 1.1 lane's synthesis

A missing tag stops both targets with a message that names it.

Bench
-----

The first sign-off bench at 89a9837, run for the lane, failed all twelve
runs: "no operations or expected outputs read". The patch had made the
bench read its case files from the patched copy under ``build/rev1/src``,
which no longer exists at these sources. The bench reads ``tests/cases``
again, and the ``+cases`` override, which only that copy used, is gone
(b6cd819).

.. list-table::
   :header-rows: 1

   * - Check
     - 89a9837
     - c5a4405
   * - sign-off bench, lane
     - 0 of 12 runs
     - 16 of 16 items, bench_cycles 12,535, 61.44 Msps
   * - sign-off bench, top
     - not run (same case folder)
     - 18 of 18 items
   * - every bench run in the simulator, assertions on
     - not run
     - 12 of 12 pass
   * - ``make model-test``, ``make check-cases``
     - pass
     - pass (14 tests), case files match the model

The directed SATURATE case of ``test=limits`` passes on the RTL::

   saturated outputs dropped for carriers 0x80: OVERFLOW 0x80, SATURATE 0x7f
   saturated outputs written for carriers 0x80: OVERFLOW 0x00, SATURATE 0xff

Every run reads ID as 0x5A4F_1200. A scratch copy of ``ahb_regs.sv`` with
the base-layer byte of release 1.1 failed ``test=host`` in the simulator on
each ID read (7 of 4,303 checks), for example::

   CHECK FAILED at 1317000 ps: AHB read 0x000: 0x5a4f1100, expected 0x5a4f1200 under mask 0xffffffff

Mutants and coverage
--------------------

The first draws ran on b6cd819, the second on c5a4405 with the case below.
The case changed no draw: every mutant kept its number and change.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (b6cd819)
     - After (c5a4405)
     - Bar
   * - lane
     - all modules
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - lane
     - control
     - 17 of 20
     - 17 of 20
     - 14 of 20
   * - top
     - all modules
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - top
     - control
     - 17 of 20
     - 18 of 20
     - 14 of 20

Coverage is 100% of lines and of branches in the lane, and 99.3% of lines
and 97.9% of branches at the top, against a bar of 90%.

The new ``sample_clamp`` register renumbers three lane survivors. Lane 96
(the tag reset of ``rtl/lane/zomba_lane.sv`` line 142, stage 13 in runs/14)
is caught by
``test=reset_core``, by the restart pulse of runs/19 that the roll-in
brought into the bench. Lane 111 of runs/14 (``enable_q`` stuck at 1) is no
longer drawn, and its number now names a caught mutant, so
``formal/lane_111.toml`` is removed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Earlier number
     - Disposition
   * - lane 4
     - ``drain_count != 0`` stuck at 1 in gate_enable
     - lane 4
     - argued, not proved (clock gate only); ``lane_004`` undecided
   * - lane 28
     - the drain count reloads in every cycle
     - lane 26
     - argued, not proved; ``lane_028`` undecided
   * - lane 94
     - the output FIFO's stat_overflow loses its reset
     - lane 94
     - argued by the strobe interval (runs/19); its configs were not run
   * - lane 106
     - drain_count[2] stuck at 1
     - lane 105
     - argued, not proved; ``lane_106`` undecided
   * - lane 107
     - bit 3 of the drain count's next value inverted
     - lane 106
     - argued, not proved; ``lane_107`` undecided
   * - top 12
     - core_req_addr[11] of the host bridge stuck at 0
     - top 12
     - proved equivalent under the AHB-Lite rule (``top_012_in_top``)
   * - top 26
     - tag stage 12 of u_lane_2 resets to a valid tag with neither first
       nor last
     - top 26
     - argued, not proved; ``top_026_in_top`` undecided, and a bounded
       search found no difference in 120 s
   * - top 91
     - the reset write of tag stage 11 of u_lane_1 never enabled
     - top 91
     - caught by the new case
   * - top 100
     - input buffer 6 marks itself started without waiting for a pop
     - top 100
     - argued, not proved; ``top_100_in_top`` undecided
   * - top 109
     - host_rf_path loads the request address in every cycle
     - top 109
     - argued, not proved; no case written (below)

Top 91 is caught by a second restart pulse in ``test=reset_core``. The
pulse of runs/19 comes 18 cycles after the sample release and finds the
period's last record in stage 13. The new one comes 16 cycles after it and
finds the record in stage 11, where top 91 keeps it. The mutated lane 1
then writes a saturated partial sum::

   CHECK FAILED at 21049000 ps: AHB read 0x014: 0x00000002, expected 0x00000000 under mask 0x000000ff

We tried pulse delays from 14 to 20 cycles with the sign-off command's
mutant bench, and only 16 kills top 91. Every delay passes on the unmutated
RTL, and top 26, 100 and 109 pass at every delay. The commit after the
pulse takes page 1, so the loud page must stand on page 0. The second pulse
therefore commits a quiet page first. ``test=reset_core`` grows from 17 to
23 us of simulated time, and its operations from 760 to 1,111.
The quiet pages were later replaced: after each pulse the lanes now go on
with the page kept through it, once the feeds have filled, and top 91 and
lane 96 are still caught (runs/27).

Top 109 needs a new request address without ``core_req_valid``. By our
reading of the RTL this happens only when a core reset comes in the cycle
of a request. The reset also drops the host's request, so the next table
access loads host_rf_path in both designs. Until then only the register
file's idle address pins differ.

Mutant proofs
-------------

The lane configs take the numbers of this draw (``lane_028``, ``lane_106``,
``lane_107``, from 26, 105 and 106). Every config except ``lane_094`` and
``lane_094_in_top`` was run once with ``make -k -j 4``. Each gave its
recorded verdict, except ``top_091_in_top``, which found the difference
that the bench now shows. It was recorded as undecided, and PDR found the
difference in frame 71 (250 s). A bounded search finds it in frame 57 in 6 s,
so the config now uses that and records the difference. ``make
test-mutant-proofs`` still fails on both bad cases, as it must.

Not run or not checked
----------------------

* The ``lane_094`` configs did not run in this record. Their edit named
  line 80 of ``rtl/lane/output_fifo.sv``, and the reset of ``stat_overflow``
  moved to line 81 with the new register's declaration. Lane 94 keeps its
  number in this draw, and runs/25 moved the edit and ran both configs.
* ``make mutant-proofs`` as a whole, ``make ci`` and the sign-off command's
  gate-level runs were not run. No layout was built, and the top was not
  proved against release 1.1.1. Its RTL differs there in the ID alone.
* A first form of the second pulse left out the quiet page after each
  pulse, so that the lanes went on with the page that the pulse's commit
  took. It failed on the unmutated RTL: an output after the first pulse
  differed from the model (carrier 0, period line 385). The RTL was right
  and the case wrong: it expected input sample 0 at a strobe that must pop
  zero before the feeds have filled (runs/27).
* Every restart pulse is exact to one cycle. A change of the path engine's
  or the lane's latency moves the record to another stage, and the case
  then passes on its mutant without a warning. A tag kept in stages 0 to
  10, 12 or 14 to 16 has no pulse of its own.

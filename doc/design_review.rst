Design review
=============

The plan of Zomba-FE was reviewed once before design work began, from the
requirements and the plan alone. The review looked for three kinds of fault:
ordinary operation (O), limits, errors and mode changes (L), and budgets (B).
Each finding below came with a worked failing case. The plan and the
specification now carry the fix, and the last column names the check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - The sample was written into history at strobe + 1 while the reads of
       its period ran from strobe + 8 to strobe + 23. The next write, at
       strobe + 19, met the read of path 11 or 12 on a single-port bank and
       overwrote a sample that a long path still needed.
     - The popped sample waits in the write-data register and is written one
       cycle before the period's first read, so the next write comes after
       the last read. The specification gives the schedule as a table.
     - the assertions ``no_read_at_write`` and ``single_port_bank`` in every run,
       ``test=workload`` with delays at both ends of the range
   * - O2
     - high
     - ``hist_data`` arrives in bank order, and the bank of the oldest tap,
       (n - m - 2) mod 4, turns with every sample. The lane cannot know n,
       so three periods in four used the samples in the wrong order.
     - The record carries ``rec_bank[1:0]``, and the lane rotates its
       coefficients to match.
     - ``test=banks``: fixed delays over many samples, with integer delays
       of every residue mod 4
   * - O3
     - medium
     - With a 24-bit phase and a 3.66 Hz rate step, a reference Doppler of
       1.94 Hz became 0 or 3.66 Hz, and the carrier ratio was lost. A u10.22
       broadcast delay broke the 2^-16 turn phase bound for offsets above
       3.9 GHz.
     - Phase u0.28 with an s18 rate (0.229 Hz steps, 30 kHz range), delay
       broadcast as u10.26, and both operands of the offset product rounded.
     - the reference model, and ``test=banks`` with carriers 2.8 GHz
       apart at low Doppler, checked against the model's phase
   * - O4
     - high
     - The host wrote the next update right after a commit, into a page about
       to go live or still being advanced. A 34-bit offset written as two
       words could be used half-written at an arbitrary sample. The last
       write-back of a period lands after the next strobe.
     - Offsets and enables are staged and applied with the page swap at the
       strobe. Writes while a commit is pending get ERROR, and the page bit
       travels with each record through the read-modify-write.
     - ``test=limits``: writes during a pending commit, a commit at the
       shortest strobe interval, and an offset change checked at the swap
       sample
   * - O5
     - medium
     - Host accesses met the per-cycle write-back and record read on the
       two-port register files, and one of them was lost. A two-word read of
       an advancing delay was torn by a carry between the words.
     - Write-back and record read have priority, and the host takes free
       cycles with a wait of at most one period. A read of word 0 captures
       all 46 bits.
     - ``test=host``: back-to-back accesses during traffic, and a delay read
       across a carry
   * - L1
     - high
     - ``rst_core_n`` alone cleared an input FIFO's read pointer while its
       write pointer stayed at 13. The FIFO was then never empty or full
       again, and the carrier slipped four samples without a flag.
       ``rst_smp_n`` did the same to every output FIFO.
     - Each asynchronous FIFO is reset as a whole, both sides, from either
       domain's reset synchronized into each clock. The lane gets
       ``rst_fifo_core_n`` and ``rst_fifo_smp_n``.
     - ``test=reset_core`` and ``test=reset_sample``: each reset alone in mid-traffic, then the end-to-end
       delay checked against the model
   * - L2
     - high
     - Ready gated by the raw reset rose up to 2.7 ns before the core side
       left reset, so a transfer in the first ``smp_clk`` cycle was taken by
       logic still in reset. A raw reset on ``smp_clk`` registers also
       fails the crossing check.
     - Ready and the FIFO write enable are gated only by reset-synchronizer
       outputs in the port's own clock, which assert at once and release
       two cycles later. No raw reset reaches any other register.
     - ``test=reset_core``, ``test=reset_sample`` and ``test=reset_host``: a transfer in the first cycle after each reset ends,
       and the sign-off ``crossings`` check
   * - L3
     - high
     - A transfer in the first ``hclk`` cycle after ``hresetn`` was lost
       while a synchronizer still held the slave. ``hreadyout`` low in reset
       breaks AHB-Lite, and a path-table access during a long core reset
       stalled the fabric.
     - ``hresetn`` is a synchronous input, ``hreadyout`` is registered and
       high in reset, and core resources answer ERROR while the core domain
       is in reset.
     - ``test=reset_host`` and ``test=reset_core``: a bus write in the first cycle after ``hresetn``,
       and an access during ``rst_core_n``
   * - L4
     - high
     - Capture on the functional clocks through a plain mux switched by
       ``scan_mode`` sent runt pulses into the trees and an unknown number
       of capture pulses into each domain.
     - Each functional clock has an on-chip clock controller: a glitch-free
       switch that gives ``scan_clk`` in shift and exactly two functional
       pulses after ``scan_en`` falls. ``scan_mode`` is static.
     - ``make lane-scan-shift`` and ``make top-scan-shift`` through every
       chain, ``make check-capture`` counting pulses in each domain, and
       ``test=capture``
   * - L5
     - medium
     - A carrier disabled in mid-period kept a partial sum that merged into
       its first output after the enable. A delay receding past 1,023
       samples wrapped to 0, so the path jumped from 16.6 us to 33 ns.
     - Enables apply at a strobe, and the advance saturates the delay at
       the ends of its range with a sticky flag.
     - ``test=host``: enable and disable in mid-traffic, and
       ``test=limits``: a path driven into each end of the range
   * - B1
     - medium
     - A register offset of +60 ps built at SS is about +32 ps at FF, where
       hold at the macro pins is checked. At the low end of the 20 ps build
       tolerance the hold slack was only +2 ps, and flat timing failed it.
     - The offset moved to the macro clocks, stated at SS and FF, and sized
       from the FF hold equation at the low end of the tolerance with the
       derate of the unshared branch.
     - ``make check-clocks`` (offsets at SS and FF) and ``make check-flat-timing`` (flat hold at FF)
   * - B2
     - medium
     - The insertion split of 300 + 200 + 90 ps gave 620 ps with the 5%
       late derate, over the 595 ps limit. The top's tree also has 38 macro
       clock pins, not 35.
     - The split is stated with the derate (530 ps nominal, 557 ps
       derated), and the macros are made early instead of the registers
       late.
     - ``make check-clocks``: insertion flat at SS with the derate
   * - B3
     - medium
     - Delaying 576 to 1,344 registers by 60 to 80 ps pulled the
       ``clk_core`` register mean by 26 to 48 ps, so the strobe register
       left the 44 ps window around the mean that port registers must meet.
     - Macro clock pins are not in the register mean, so an early macro
       clock leaves the mean in place.
     - the sign-off ``clocks`` check at the top
   * - B4
     - medium
     - Gating every pipeline stage of the lane (about 25 gates) cost up to
       84 ps of skew inside the lane and missed its port-register window,
       to save at most 13% of the stage clock power.
     - One gate at each lane's clock root for carrier disable, and one for
       each input buffer.
     - ``make check-clocks`` (skew), and the sign-off ``clocks`` check on the lane

The review also checked the following and found them sound: the 16.7 us
history and its bank addressing, the 12-cycle bound from read address to
path sum (10 planned, checked by the assertions ``address_follows_record`` and the lane's sum latency assertion), the 40-bit path sum (38
to 39 bits needed), one path per cycle with 1.3 spare cycles per period on
average, 8-entry FIFOs at 4 ``smp_clk`` cycles per sample, the lane and top
outlines with their aspect ratios and pin counts, M7 routed north to south
over the lanes, the path from the banks into the lanes, the port budgets
against the floorplan, the 1% and 2% split of the drop limit, and the 1,344
bank input pins.

Second review
-------------

A second reading of the plan against the requirements found five more
cases. Each now has a directed bench run or an assertion, run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Each input FIFO synchronizes its own write pointer, so after a reset
       one carrier can see its first sample one strobe later than the
       others. It then writes zero and stays one sample behind until the
       next reset, and every further underrun adds a sample.
     - No carrier pops until every FIFO holds two samples, and all start on
       one strobe. After an underrun the carrier drops its late sample when
       it arrives.
     - ``test=align`` (identical carriers stay identical after staggered
       starts, resets and an underrun), the assertion
       ``no_underrun_before_start``
   * - S2
     - high
     - A disabled lane's clock gate is closed, so a synchronous reset of
       its output FIFO's write side never takes effect while the read side
       resets, and old samples would come out.
     - Already handled: the lane's gate is held open while either FIFO
       reset is asserted, for at least two gated edges.
     - ``test=commit_edges`` (resets of a disabled lane, no stray sample)
   * - S3
     - high
     - A commit at the next strobe disables a carrier or changes its offset
       while the previous period is still in the lane.
     - Already handled: old-period records pass on the lane's period flag,
       the offset is latched at each period's first record, and the gate
       stays open until the period's sample is written.
     - ``test=commit_edges`` (commits at the shortest strobe interval,
       checked against the model)
   * - S4
     - high
     - A reset asserted asynchronously dropped ``iq_in_ready`` and
       ``iq_out_valid`` between ``smp_clk`` edges, inside the sample
       router's setup window.
     - Ready and valid are plain registers that fall on an ``smp_clk`` edge,
       two flops after the reset is seen, and the FIFO sides reset behind
       them in order.
     - ``test=reset_edges`` (resets 3 to 2,000 ps before an edge), the
       handshake check between edges in every run, the assertions
       ``ready_only_when_running`` and ``valid_only_when_running``
   * - S5
     - medium
     - A host read could reach a register file in the cycle that writes
       the same entry back through the other port, where the macro gives
       no defined read data.
     - Such a read of a delay or phase leaves the register file alone and
       takes the written value, the advanced one, without waiting.
     - ``test=host_race`` and ``test=host_wait`` (reads swept across the
       write-back), the assertions ``no_read_of_written_entry`` and
       ``bypass_takes_write``, checked by ``make bench-assertions``

Review of the clock gates
-------------------------

Release 1.2 gates the lane's pipeline stages, its path sum and its output
FIFO's sample and words, the memories' clocks and the top's rarely loaded
registers. That change to the plan was reviewed once more, from the
requirements and the changed plan alone, with the same aim of breaking it
by worked cases. The findings and what became of each:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The plan sized MACRO_EARLY from a hold check that derates the offset
       alone. The macro side of the branch, which now holds a gate for
       every memory, is not shared with the registers and takes the late
       derate as the capture clock. A branch of about 150 ps at SS leaves
       -2.7 ps at the trim's aim and -7.7 ps at the low end of the
       tolerance, and hold buffers on the 1,344 memory inputs could take
       most of the top's hold budget.
     - The plan's hold sum now counts the derated macro side. The offset
       stays at -80 ps, and hold repair pays for the short paths.
     - the sign-off slack check at FF with 5% OCV on the routed top; on the
       layout of runs/34, 29 of 1,342 memory input nets carry a hold
       buffer and the top's hold buffers are 7.14% of its standard-cell
       area (hold-buffer check, runs/36)
   * - R2
     - high
     - The plan said ``cfg_enable`` and ``cfg_freq`` change before a
       period's first record, but a commit changes them at offset 3 of the
       next strobe, while the last two to four records of the period still
       arrive. Read as written, a disable would close the lane gate before
       ``rec_last`` and lose the period's sample.
     - No change to the design: the lane takes the enable and the offset
       only with an accepted first record, holds the gate open on its period
       flag until the last record and drains from the last record taken.
       The lane's port table now says so.
     - ``test=commit_edges`` (commits at the shortest strobe interval,
       checked against the model, case S3 of the second review)
   * - R3
     - medium
     - A core reset of two edges at offsets 42 and 43 clears the lane's
       drain, while the output FIFO's write enable, word enable and flag
       pulse, reset only by the FIFO's own core reset, stay set with the
       lane gate closed.
     - The drain now starts again at a core reset, so the gate stays open
       21 cycles after one. At the top the case cannot arise: each lane's
       FIFO core reset asserts with its core reset and closes the write at
       once, so no write enable is set at a reset edge.
     - ``test=reset_core_sweep`` (14 core pulses of one and two cycles,
       stepped over edges 39 to 45 of a period; run by ``make
       bench-assertions``, not by the sign-off bench, whose design check
       allows 12 runs) and the lane's assertion that no stage or word gate
       is enabled while ``clk_gated`` is stopped. The case also passes on
       the lane before the fix, because the top never produces the failing
       order; it fails there only in a scratch top whose FIFO core reset
       follows the sample reset alone (runs/35).
   * - R4
     - medium
     - The configuration gate opens one edge after the reset is seen, but
       the synchronizer asserts the reset at once, so a short reset can
       reach the configuration registers at one edge only. They would then
       keep the old page, enables and offsets.
     - The configuration registers also reset at the edge after
       ``rst_core_n`` rises, from a copy of the reset one edge late.
     - the assertions ``config_gate_open`` and ``config_reset_after`` in
       every bench run; the reset runs. A timed gate-level simulation of a
       short pulse was not run.
   * - R5
     - medium
     - With the gates side by side at the lane's root, registers of
       consecutive stages share only the lane's clock pin, so the whole
       insertion below it is unshared: about 12 ps more setup pessimism at
       SS on every datapath stage, the path sum included, and more hold
       buffers.
     - Measured rather than rebuilt as a spine: the routed lane meets setup
       and hold at sign-off with the gates side by side, at the slacks that
       runs/31 and runs/36 give.
     - the sign-off slack check of the lane; the hold-buffer check
   * - R6
     - medium
     - Spare flops took the clock of the nearest register, which is now
       mostly behind a stage or word gate. A metal-only change like that of
       release 1.1.1 would get a flop clocked once a record or once in
       eight samples.
     - Spare flops take the clock of the nearest register on the free tree
       or behind the lane gate; the placement stage stops if none is found.
     - the clock of every spare flop traced in the routed layouts of
       runs/35, none behind a gate of its own; the metal-only trial on the
       1.2 base (``make lane-metal-eco-trial``)

The review found sound: the 12-cycle bound from read address to path sum (no
gate adds a cycle), a drain of 21 cycles with one edge of margin, the path
sum with gaps between records at the shortest strobe spacing, the FIFO words
written one edge after the pointer (at least 6.3 ns left before a read),
overflow and both FIFO resets, the sample and bus resets alone, the setup of
the gate enables (about 560 ps in the lane and 650 ps on the memory branch),
scan shift and capture through the gated branches, and the area of the
gates.

Status
------

Every check in the first table has been run; the figures of the layout
checks come from the layouts named in runs/06. The second review's runs
and assertions pass on the RTL of commit c879192. The concurrent
assertions are checked by ``make bench-assertions``, because the sign-off
command's bench runs without them.

* The bench runs and assertions pass in every run of the sign-off
  command's bench, gate simulation, coverage and mutants checks, at both
  levels (runs/04, runs/05, runs/06).
* The shift simulations through all 18 chains of the routed top and the
  capture check pass (runs/06).
* The own clock checks pass flat across the hierarchy at SS and FF:
  insertion 437.7 ps, skew 38.3 ps apart from the offsets, MACRO_EARLY
  within 12.1 ps of plan at SS and 19.0 ps at FF (runs/06).
* The sign-off ``clocks`` and ``crossings`` checks pass on the lane; their
  result at the top is in runs/06.

Review of the 1.2 GHz grade
---------------------------

Release 1.3 runs ``clk_core`` at 1.2 GHz (833.33 ps) on release 1.2's
outlines and pipeline, with the changes of section 'Speed grade of 1.2 GHz'.
This plan was reviewed from the requirements and the specification alone,
by working the cases below through the text in cycles and picoseconds. The
register across the byte products, which the plan holds in reserve, was
worked through as if it were in. Nothing was run for this review, and every
figure is the plan's own or recomputed from it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The plan says the reserve register moves the path sum, the rounding
       and the output FIFO one cycle later, and names no change on the
       coefficient side or to the stage gates. With the register in, the
       filter output of path p reaches depth 14, while ``coef_i`` and
       ``coef_q`` stay at depth 13 under ``g_stage_gate[13]``. If
       ``filtered_i`` and ``filtered_q`` keep that gate, they load from the
       tap sums one record early, so the product of path p takes F of path
       p - 1. After path 15 the gate closes, and period n + 1 clears its sum
       with F of path 15 of period n times C of its own path 0. Every output
       sample is then wrong.
     - The new register is at depth 11 behind a gate of its own, enabled by
       ``tag_q[10][2]``. Every register from the byte products on moves one
       depth and takes the gate of its new depth, ``tag_q`` gains one reset
       stage on ``clk_gated``, ``u_path_mac.valid_q[0]`` starts one cycle
       later, and the coefficient gets one more register (36 flip-flops)
       so that its path is 14 cycles. The lane then has 28 gates at its
       root. The plan should say so beside the 416 flip-flops.
     - nothing: the reserve register is not built, so no run covers this
       finding. The runs that it will need are the lane's sum latency
       assertion at 18 cycles, the assertion that no gate enable is set
       while the lane gate is closed, ``test=banks`` and ``test=workload``
       against the model, and the four-state run for the new tag.
   * - G2
     - medium
     - With the reserve register in, ``word_enable_q`` clears 21 cycles
       after the last record is taken instead of 20. A drain of 21 cycles
       (``DRAIN_CYCLES``) then keeps the lane gate open exactly to that
       edge, with none of the one edge of margin that 'Lane clock gates'
       claims. Other figures move and are not listed: the path-sum register
       at 27 + p, the rounding at 43, the write pointer and flags at 44,
       the FIFO word at 45, ``stat_overflow`` and ``stat_clamp`` 21 cycles
       after the ``rec_last`` record, the sum latency assertion at 18
       cycles, and the lane gate open up to 22 cycles after the last record.
       ``test=reset_core_sweep`` steps over edges 39 to 45, one edge short of
       the same coverage around the moved writes.
     - With the reserve stage, ``DRAIN_CYCLES`` becomes 22, and 'Timing of a
       period', 'Lane ports' and 'Lane clock gates' list every moved offset,
       port timing and assertion value.
     - nothing: the reserve register is not built. It will need the lane's
       gate assertion, which must fail the bench at a drain of 20 with the
       stage in, the sum latency assertion, and ``test=reset_core_sweep``
       over edges 40 to 46.
   * - G3
     - low
     - Where the reserve register goes cannot be decided from the text. 416
       flip-flops are 16 byte products of 26 bits (4 taps, I and Q, 2 bytes
       of the sample times an 18-bit coefficient). 'Lane clock gates'
       already registers the byte products at depth 11, at the end of the
       class 'hist_q to the byte products', while 'Timing of a period' calls
       cycles 4 and 5 of the count the filter products and cycle 6 the tap
       sum. A second register of the byte products would add a cycle
       without cutting that path. The area and power also leave out the
       registers of G1: at least 455 flip-flops, about 132 to 166 um2 at the
       plan's own 0.29 to 0.37 um2 a flip-flop, and about 0.40 mW.
     - State which logic the register splits and the slack it gains, make
       the register lists of the two sections agree, and count every added
       register and the gate in 'Area' and in the power margin. The lane
       still fits, at 58.6% placed at the high end.
     - nothing: the reserve register is not built, and no lane with it has
       been synthesized.
   * - G4
     - medium
     - The flat setup slack across the lane boundary is +5.5 ps at SS, 0.7%
       of the period, and it was measured with the first layout's lane, which
       keeps the synthesis bar. The grade resynthesizes the lane with the
       small sizes and gives no flat figure for it. The halves do not bound
       the flat result either: the top's paths into the lanes keep +29.5 ps
       against the lanes' views and the lane's port paths +81.7 ps, while
       the flat analysis keeps +5.5 ps, a gap of 24 ps that the plan does
       not explain. Keeping the top's share in picoseconds and giving the
       lane the 55.6 ps therefore rests on one flat run of another lane.
     - Time the hierarchy flat with the bar-lifted lane at SS and FF, and
       give the worst path split into its top part, lane part and clocks,
       with the cause of the 24 ps. The port budgets must leave a stated
       margin for it.
     - ``make check-flat-timing`` among the own checks of the grade's
       record run (runs/51), on the ``zomba_fe_1200`` build with the lane of
       ``zomba_lane_1200``
   * - G5
     - medium
     - With the bar lifted, the lane places at 56.2%, 0.2 points (14.1 um2,
       0.36% of its cell area) above the floor of the floorplan check's band
       of 56% to 60%, and 1.8 points under the required 58%. 'Dont-use list'
       keeps the bar at 1.125 GHz for exactly this reason (54.3%). A later
       synthesis or placement that comes out 14.1 um2 smaller fails the
       floorplan check, and the plan names no response.
     - Give the grade's placed target and its margin to the band, say why
       56.2% meets the required 58%, and name the step taken below 56% (for
       example a narrower lift that keeps part of the fractional sizes
       barred, or the reserve register, which gives 57.9% to 58.4%).
     - the floorplan check among the own checks of the grade's record run
       (runs/51), on the ``zomba_lane_1200`` build
   * - G6
     - medium
     - 'Paths by class', the flat figures, the lane's hold buffers (2.14%)
       and the threshold recovery's evidence (+5.5 ps in the stage, +11.8 ps
       at sign-off) all come from the first layout, which keeps the bar. For
       the lane that the grade builds, the plan gives only +12.9 ps of
       setup, +9.3 ps of hold and the router's result. That hold is under
       the recovery's own 10 ps hold margin with no reason given, and the
       SLVT share and hold-buffer area are not stated. The claim that the
       recovery's margins need not grow with the clock rests on the other
       layout.
     - Give the class table, the SLVT share, the hold-buffer area and the
       recovery's slacks in the stage and at sign-off for the bar-lifted
       lane, and explain the +9.3 ps of hold (a path under 10 ps before the
       recovery, or a gap between the stage's timing and sign-off).
     - the sign-off run of ``zomba_lane_1200`` (setup at SS, hold at FF), and
       the own SLVT-share and hold-buffer checks on its routed lane, in the
       grade's record run (runs/51)
   * - G7
     - low
     - The overrun window and the sample rule of 'Sample numbering' count
       ``clk_core`` cycles, so their time shrinks at 1.2 GHz: 17 cycles are
       15.11 ns at 1.125 GHz and 14.17 ns at 1.2 GHz, and 4 cycles are
       3.56 ns and 3.33 ns. A strobe 14.5 ns after the last accepted one is
       ignored and counted in OVERRUN by release 1.2, and accepted by
       release 1.3, which then processes one more sample. The plan keeps the
       register map and does not state this difference.
     - State both time equivalents for each grade in the grade's section
       and in the interface's strobe and sample rules.
     - ``test=overrun_window_1125`` among the extra bench runs of
       ``zomba_fe`` and ``test=overrun_window_1200`` among those of
       ``zomba_fe_1200``, each at its grade's period with three strobes
       14.5 ns after the last accepted one, OVERRUN read after each and
       the outputs checked against the model. ``make test-strobe-grades``
       runs both cases at both periods, and each must fail on that read
       at the other grade's period (runs/49).
   * - G8
     - low
     - Figures that follow the period are given for 888.9 ps only: 18.31
       cycles in 'Operation', 0.8889 ns in 'Clocks and test', 0.89 ns in
       'Output FIFO' and 712 ps in 'Skew schedule'. The grade's 656 ps for
       the register-to-macro paths subtracts 100 ps, the high end of the
       earlier -80 ps plan. With -70 ps and its 20 ps tolerance the term is
       90 ps, which gives 666 ps (722 ps at 888.9 ps). The figure errs on the
       safe side but does not follow from the plan.
     - Give the grade's value beside each period-dependent figure, or cite
       'Speed grade of 1.2 GHz' there, and recompute the register-to-macro
       sum from the planned offset.
     - a text fix. The constraints take the period from
       ``CLK_CORE_PERIOD_PS``, which the sign-off command's sdc and slack
       checks of the grade's record run read (runs/51).
   * - G9
     - low
     - The top's own cells draw 12.20 mW in the first layout, 0.65 mW (5.1%)
       under release 1.2's layout at 1.2 GHz and 0.23 mW under release 1.2
       at 1.125 GHz, although 'Power' says that the top's clock network and
       registers follow the clock. The bar-lifted totals (105.2 and
       258.2 mW) take this figure, and the top meets its goal of 12.85 mW by
       this unexplained 0.65 mW.
     - Explain the lower power of the first layout's top, or take the
       figure of the top that goes forward.
     - the sign-off power check of ``zomba_fe_1200`` in the workload, in
       the grade's record run (runs/51)
   * - G10
     - low
     - 'Area' says that the 4,210.7 um2 under the ceiling include the
       35.9 um2 of taps and ties, but the table's cell areas leave them out.
       4,210.7 - 4,095.3 is 115.4 um2 where the table gives 79.5, and every
       row differs by 35.9 um2. The utilizations agree only with the taps
       and ties added (4,131.2 / 7,017.9 = 58.9%).
     - Label the column as cell area without taps and ties, or add them.
     - a text fix. The floorplan check of the grade's record run (runs/51)
       gives the placed lane's utilization with taps and ties.

The review checked the following and found them sound:

* The cycles per sample, 1125 / 61.44 = 18.31 (9,375 for 512 samples) and
  1200 / 61.44 = 19.53 (10,000 for 512), which leave 2.3 and 3.5 spare
  cycles over the 16 paths.
* Every offset of 'Timing of a period', which counts cycles and holds at
  both grades: the record at 8 + p, the read address 8 cycles later,
  ``hist_data`` 10 cycles after the record, and the sum at 26 + p, 17
  cycles after the lane's record register. The count from read address to
  sum is 10 cycles, 11 with the reserve register, against 12, which leaves
  room for one more stage on that path beside the reserve.
* The bank schedule at the shortest interval of 17 cycles. The previous
  period reads at cycles 1 to 16, the write is at 17, the reads at 18 to 33
  and the next write at 34, so the banks are busy in every cycle, and a
  stage on the read side alone would put the next write on the last read
  at 34. The rule that the write comes one cycle before the first read
  forbids that. At 1.2 GHz the strobe intervals are 19 or 20 cycles, which
  leave two or three free bank cycles. Lane stages, the reserve included,
  do not touch this schedule.
* The path sum's loop (+53.6 ps at sign-off) and its clear. The last sum of
  a period is at 41, its rounding at 42 and the next period's first sum at
  43 at the earliest, each one cycle later with the reserve register.
* The commit, which at intervals of 19 or 20 cycles changes the
  configuration at cycle 22 or 23 of the previous period, while its last
  one or two records still arrive. The lane's rule of taking the
  configuration with an accepted first record counts cycles and covers it.
* The first cycle after each reset as planned: the tags and gate enables
  are reset, the first record of a period clears the sum, a sample reset
  leaves the core pipeline running, and a host reset does not reach it.
* The port budgets in picoseconds. The lane side takes 888.9 - 833.3 =
  55.6 ps, its input paths keep 477 ps after the 356 ps budget and +81.7 ps
  at sign-off. The crossing bounds of one period leave an output FIFO word
  stable 1.67 ns after its pointer, against 8.1 ns before it is read.
* MACRO_EARLY, whose hold check at FF does not depend on the period
  (28 + 0.95 x 47 - 58 = +14.7 ps as planned). It was built within 12.7 ps
  of plan at SS and 9.2 ps at FF, and the top's hold buffers came to 7.19%.
* The area arithmetic: 0.60 x 7,017.9 = 4,210.7 um2, every utilization with
  the taps and ties added, and the reserve rows at 3,908.2 plus 121 to
  152 um2. The reserve's 0.36 mW is 416 x 3.28 / 3,748, which is 29% of the
  bar-lifted lane's 1.25 mW margin to its goal.
* The power sums: eight lanes and the top's own cells give 114.8, 115.8,
  116.1 and 105.2 mW, as in the table.

The specification carries the text fixes of all ten findings. G1 to G3 are
about the reserve register, which is not built, so no run covers them. The
other findings are covered by the runs named in the table: G7 by runs/49,
the rest by the grade's record run (runs/51).

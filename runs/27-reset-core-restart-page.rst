Core pulses in the output FIFOs' restart, and the page kept through them
========================================================================

The second restart pulse of ``test=reset_core`` (runs/22, commit c5a4405)
commits a quiet page after each pulse. Its first form did not, so the lanes
went on with the page that the pulse's commit took, and it failed on the
unmutated RTL at carrier 0, period line 385. We reproduced that failure and
found the case wrong, not the RTL: it expected input sample 0 at a strobe
that by the specification pops zero. With a wait for the input FIFOs to
fill, the first form passes, and it now stands as the case, because it is
the only one that compares outputs on a page kept through a core reset.
Every run used 2 cores. Commands::

   python3 model/make_cases.py --taps 4 --out build/fN/tests/cases   (scratch copies of the model)
   the simulator as make bench-assertions runs it, from build/fN, +test=reset_core +period_ns=0.8889
   make model-test check-cases bench-assertions
   signoff run signoff/zomba_fe.toml --only bench -j 2 --out build/signoff/f_bench
   signoff run signoff/zomba_lane.toml --only bench -j 2 --out build/signoff/f_lane_bench
   signoff run signoff/zomba_fe.toml --only mutants -j 2 --out build/signoff/f_fe_mut
   signoff run signoff/zomba_lane.toml --only mutants -j 2 --out build/signoff/f_lane_mut

The testbench reads ``tests/cases`` relative to the folder it runs in, so a
scratch folder with its own ``tests/cases`` took the scratch case files, with
the file list of ``make bench-assertions`` given absolute paths.

First form
----------

The scratch copy drops the quiet page before each pulse and the page write
and commit after it, and runs the 20 strobes after each pulse on page 1. It
fails with every carrier from line 385 on::

   CHECK FAILED at 16694000 ps: carrier 0 period line 385: output 0x32389f92, model 0x303e9356
   CHECK FAILED at 16710000 ps: carrier 0 period line 386: output 0x303e9356, model 0xd2de9b00
   CHECK FAILED at 16726000 ps: carrier 0 period line 387: output 0xd2de9b00, model 0xf0deeaca

The RTL's output at line n + 1 is the model's at line n, for all eight
carriers. Line 385 is the first period of the loud page of the second pulse.
That page has no delay or phase rates, so its outputs depend on the history
alone, and a history one sample late shows as outputs one line late. Lines
365 to 384 read the unknown sample of the commit's period and are not
compared, so the lag shows first at line 385.

Cause
-----

A copy of the testbench with a monitor on carrier 0's input buffer shows
where the lag comes from. After the first pulse the case sets the feed
index, opens the held feeds and starts the 20 strobes in the same
``clk_core`` cycle. The first strobe is captured before any sample has been
taken:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Core cycle
     - Event, carrier 0
   * - 14,709
     - 16,546
     - ``period_start`` of the commit's strobe (line 364), FIFO empty, pops zero
   * - 14,819
     - 16,670
     - ``period_start`` of line 365, ``primed`` 0x00, ``start_q`` 0, ``pop_taken`` 0, pops zero
   * - 14,822
     - 
     - first input transfer (feed index 13,000)
   * - 14,835
     - 16,688
     - ``period_start`` of line 366, occupancy 3, ``primed`` 0xFF, ``start_q`` 1, pops input sample 0
   * - 14,851
     - 16,706
     - ``started`` 1, input samples 1, 2, ... at the strobes that follow

By the specification (Sample numbering, Start), after a reset the carriers
pop zero with no underrun until every input FIFO holds 2 samples, and the
first strobe that sees this pops input sample 0. The strobe of line 365 was
captured about 5 ns before the first sample arrived, so it must pop zero,
and the strobe of line 366 is the start, since every FIFO then held two
samples (``primed`` 0xFF) and carrier 0's were taken 8 cycles before its
capture. The RTL does exactly this. The case expected input sample 0 at line 365, because the scenario
pops the feed in order from the first strobe after a feed opens and has no
start of its own. In the committed form the page write and commit after the
feeds open take several microseconds, so the FIFOs are full at the first
strobe and the start falls on it.

The rest of the first form agrees with the specification (Resets, Commit).
The core reset sets page 0 active and keeps the register files, the commit
written before the pulse stays pending and is taken by the first strobe
after it, and the lanes go on with page 1 as it stood when the loud page was
committed. Neither the RTL nor the specification needs a change.

Fix
---

The case waits ``START_FILL`` = 40 cycles after opening the feeds, so that
every input FIFO is full well before the first strobe is captured. With that
wait alone the first form passes (464 outputs per carrier, 3,392 compared
bit-exact, 0 of 4,458 checks failed).

We made it the case, with 40 periods on page 1 after each pulse instead of
20. The first 21 outputs of each carrier read the unknown sample of the
commit's period, and the other 19 check the page that was inactive through
the pulse and that the pending commit took. STATUS then reads page 1
active and no commit pending. Page 1 is active before each pulse, so the
quiet pages are no longer needed. Every other core reset in the cases is
followed by a freshly written page, or runs with the carriers disabled, so
no case compared outputs on a kept page before.

.. list-table::
   :header-rows: 1

   * - ``test=reset_core``
     - c5a4405 (quiet pages)
     - First form
     - This run
   * - result on the RTL
     - pass
     - fail from line 385
     - pass
   * - operations, period lines
     - 1,111, 486
     - 803, 466
     - 807, 506
   * - outputs per carrier, compared bit-exact
     - 484, 3,544
     - stopped at 200 failed checks
     - 504, 3,696
   * - outputs compared on a page kept through a core reset
     - 0
     - 0 before the failure
     - 304 (19 per carrier and pulse)
   * - simulated time
     - 23.2 us
     - 
     - 19.5 us

The new case is seen to fail on a bad input. With ``START_FILL`` = 0 it
fails on the RTL at the first compared line on the kept page::

   CHECK FAILED at 15209000 ps: carrier 0 period line 386: output 0x2418f462, model 0xe8620a22

The two pulses keep their timing to ``smp_clk`` and the strobe, and both
mutants that they were written for still fail on scratch copies of the RTL
with each config's edit (top 91 in ``u_lane_1`` alone, lane 96 in every
lane)::

   top 91:  CHECK FAILED at 18362000 ps: AHB read 0x014: 0x00000002, expected 0x00000000 under mask 0x000000ff
   lane 96: CHECK FAILED at 14744000 ps: AHB read 0x014: 0x000000bf, expected 0x00000000 under mask 0x000000ff

Bench
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make model-test``, ``make check-cases``
     - pass (14 tests), case files match the model
   * - every bench run in the simulator, assertions on
     - 12 of 12 pass
   * - sign-off bench, top
     - 18 of 18 items, bench_cycles 12,535, 61.44 Msps
   * - sign-off bench, lane
     - 16 of 16 items
   * - sign-off mutants, top
     - all modules 28 of 30, control 18 of 20 (survivors 12, 26, 100 and 109, as
       in runs/22), 828 s
   * - sign-off mutants, lane
     - all modules 28 of 30, control 17 of 20 (survivors 4, 28, 94, 106 and
       107, as in runs/22), 175 s

Not run or not checked
----------------------

* The scenario still has no start rule. A case that opens a held feed just
  before its strobes must wait for the FIFOs itself, and nothing in the
  model checks that it does.
* No fault in the kept page itself (a register-file entry changed by a core
  reset) was planted, so the new comparisons are argued, not shown, to
  catch one.
* Coverage and the gate-level runs were not run, nor the mutant proofs.

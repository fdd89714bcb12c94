Four RTL faults of release 1.3 and the grade's hand-off constraints
====================================================================

Release 1.3 as signed off at ebf2270 had four faults in its RTL and one in
the hand-off of the 1.2 GHz grade. Each was repaired at its cause (commits
a70aaa2, 5e7d6f8 and 257868a) and got a bench run or check that fails before
the repair and passes after it (e5fc50d, a70aaa2). The bench runs below ran
in the simulator with the RTL's assertions on, at 0.8889 and 0.83333 ns,
once with the RTL of e30bb78 (release 1.3's RTL, same bench) and once with
the repaired RTL.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - A host read of the live page's path 10 never ended while strobes came
       17 cycles apart, and the bus stalled.
     - With a 17-cycle period the record reads leave one free read cycle a
       period, and in it the write-back always holds path 10 of the live
       page. The path engine put such a read off one cycle, into the next
       period's record reads.
     - The read issues in the first free cycle. A delay or phase read that
       meets its entry's write takes the written value into the host data
       register (all 46 bits); a rate is never written back.
   * - A commit pending across ``rst_core_n`` put live the page that the
       host had replaced, when page 1 was live at the request.
     - ``core_regs`` flipped the page, and the reset had cleared it to 0.
     - The slave takes the page inactive at the COMMIT write as the commit's
       page; the core makes that page active.
   * - After ``rst_smp_n`` alone, lanes wrote outputs before the start, and
       a lane whose synchronizer resolved late could stay a period behind.
     - Each lane decided its first written period from its own synchronizer
       of its FIFO's run flag.
     - One register in ``clk_core`` holds every lane's enable low from the
       next pop after a sample reset until the start.
   * - Writes to ID and STATUS answered OKAY.
     - ``refused`` did not cover them.
     - Both are refused with the two-cycle ERROR.
   * - The 1.2 GHz grade's hand-off SDCs timed ``clk_core`` at 888.9 ps.
     - ``make handoff`` copied the SDCs, which read the period from
       ``CLK_CORE_PERIOD_PS``.
     - The hand-off's SDCs are generated at the grade's period, and its
       manifest check fails on any other.

Tests, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Run or check
     - Release 1.3's RTL
     - Repaired RTL
   * - ``host_wait``: the live path 10's three fields read once a period at
       every strobe offset, strobes 17 cycles apart and mixed 17 to 22, at
       most 16 wait states a transfer
     - ``AHB read 0x540 waits more than 16 hclk cycles``, the same at 0x548
       and 0x550; longest wait 792 cycles
     - pass; longest wait 14 cycles (13 at 1.2 GHz), every value the field
       after the period's advance
   * - ``commit_reset``: page 0 committed while page 1 is live, ``rst_core_n``
       before any strobe
     - ``AHB read 0x008: 0x00000002, expected 0x00000000``, outputs differ
     - pass
   * - ``commit_reapply``: ``rst_core_n`` 5 cycles after the strobe that
       applied the commit
     - ``AHB read 0x008: 0x00000002, expected 0x00000000``, outputs differ
     - pass
   * - ``readonly_write``: 0xFFFF_FFFF and 0 to ID and STATUS, with and
       without a commit pending
     - ``AHB write 0x000: expected a two-cycle ERROR response``, 12 checks
     - pass
   * - ``output_start``: 30 ns sample reset, no input, 47 periods
     - ``carrier 0: output 0xf848180c with no accepted period left to
       match`` on all eight carriers, OVERFLOW 0xff
     - pass; 70 outputs a carrier from the start's period on
   * - ``make output-start-slip``: twenty sample resets swept against the
       path sum's end, lane 5's first synchronizer stage one edge late
     - ``carrier 5: 21 outputs since the order mark, carrier 0 22``, at one
       release of twenty (two at 1.2 GHz)
     - pass; 20 of 20 resets with every carrier alike, 21 late rises
   * - ``make test-handoff-manifest``: a 1.2 GHz hand-off holding the top's
       func SDC at 888.9 ps
     - (no period check)
     - ``FAIL zomba_fe/zomba_fe.func.sdc times clk_core at 888.9 ps, not at
       833.33 ps``, as it must

``make test-output-start-slip`` runs the slip case on a copy of the top
whose lanes take the carrier enables as they stand, and sees lane 5 lose a
period. The model's unit test of a commit across a core reset fails on the
page flip. Every other bench run passed on the repaired RTL at both periods;
``align`` changed in one line, for its staggered strobe after a sample
reset, which comes before the start at both clocks (its pop finds no input
FIFO primed) and so gives no output now.

Two faults of the first repair
------------------------------

The bench found two faults in the first repair (5e7d6f8):

* The hold of the lanes' enables followed the sample reset at any
  ``clk_core`` edge. In ``commit_edges`` and ``reset_edges`` the reset came
  in the cycle before a first record (strobe at 10810.7 ns, reset at
  10818.5 ns, first record at 10819.6 ns), so ``cfg_enable`` changed at that
  record and the lane's check fired, though the outputs matched. A second
  register now takes the hold only at a pop and lets it go three cycles
  after the start's pop, two ahead of its first record (257868a).
* ``no_read_of_written_entry`` fired in ``host_wait``: the three register
  files share one read enable, so a rate read of path 10 read the delay and
  phase files at the entry being written, though it uses only the rate
  file's data. The check now judges the file whose data the read returns.

At 257868a every bench run, the extra ones included, passes at both periods
with the assertions on, and ``make lane-rules-bench`` passes (45,048 first
records).

A mutant that the repair hid
----------------------------

``reset_core`` caught lane mutant 96 (tag stage 13 kept through a core
reset) in its restart pulses: a sample reset, a strobe, the release and a
core pulse that finds the period's last record in stage 13 while the output
FIFOs' core side has just restarted, on a page that saturates every output.
Now that the hold reaches the lanes at the first pop after a sample reset,
the lanes do not take that strobe's period, the kept tag is invalid (a probe
showed ``001`` in stage 13 at the pulse, ``101`` before), and the mutant
passed every run, as did top mutant 91 (every tag of lane 1 kept). The new
run ``restart_pulse_taken`` (6ec8ff0) has the strobe accepted first and the
sample reset just before cycle 4 of that period, at the times of the
existing pulses otherwise: lane 96 fails its SATURATE read (``AHB read
0x014: 0x000000ff, expected 0x00000000``) and top 91 too (``0x00000002``),
at both periods, and the repaired RTL passes. A reset before cycle 2 holds
the lanes for that period and lets lane 96 pass; cycles 3 to 6 all catch it.
At 1.125 GHz the kept record's write lands on the first of the nine cycles
in which the restarted FIFO takes writes, so the run's margin there is one
cycle.

CI and mutants
--------------

``.ci/run`` on a clean clone of e5fc50d, before ``restart_pulse_taken``,
passed in 585 s. The top's mutants are drawn afresh from the changed RTL:
27 of 30 caught and 17 of 20 in control by the design's own bench, with
survivors 10 and 30 (all) and 91 and 101 (control). Survivor 101 is the
mutant at ``input_buffer.sv`` line 199 that the proofs in ``formal/`` call
top 100. The lane's mutants keep their numbers; lane 96 survived there
beside 2, 16, 29, 94, 105, 106 and 111.

``.ci/run`` on a clean clone of c0975bb, with ``restart_pulse_taken``,
passed in 694 s. Lane 96 and top 91 are caught there. The survivors are
lane 2, 16 and 29 (all) and 94, 105, 106 and 111 (control), as in runs/51,
and top 10 and 30 (all) and 101 (control). By the design's own bench alone
the lane's mutants are caught at 90% and 75%, the top's at 90% and 85%, and
its coverage is 99.3% of lines and 97.7% of branches.

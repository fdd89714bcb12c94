Two RTL faults of release 1.3 at 7a8b6de
========================================

Release 1.3 as signed off at 7a8b6de had two more faults in its RTL. Each was
repaired at its cause (4da80ea) and got a bench run that fails before the
repair and passes after it (ce9dadd). The runs below ran in the simulator
with the RTL's assertions on, at 0.8889 and 0.83333 ns, once with the top
and slave of 7a8b6de (the same bench and lane) and once with the repaired
RTL.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - After a short ``rst_smp_n`` every lane wrote the periods under way
       before the start. Whether a lane wrote them depended on its own
       synchronizers, so a lane could run a period behind the others.
     - The register that held the lanes after a sample reset reached them
       only as their enables at the next pop. The periods already taken
       were then written or dropped by each lane's own FIFO reset state
       (``fifo_write_allowed``, ``fifo_core_run``), and a pulse that ended
       less than about 20 ns after the strobe let the FIFO come back before
       the path sum.
     - ``outputs_held`` holds every lane's ``rst_core_n`` low from the
       ``clk_core`` edge after the assertion until two cycles after the
       start's pop. The periods under way are dropped at that edge in every
       lane, and the first period any lane takes is the start's.
   * - A write of 1 to CTRL while the core domain was in reset answered OKAY,
       and the commit applied after the release.
     - ``refused`` covered ID, STATUS, the active page and the commit rule,
       but not a COMMIT in a core reset.
     - The write is refused with the two-cycle ERROR. The slave's other
       requests to the core, core registers and path words through the
       bridge, were already refused in a core reset.

Tests, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Run or check
     - 7a8b6de's RTL
     - Repaired RTL
   * - ``output_start_pulse``: 70 sample reset pulses of 20 ps, 1, 3, 6 and
       10 ns, 6 to 19 cycles after the second of two strobes 20 cycles
       apart
     - ``carrier 0: output 0x04bbe3fd with no accepted period left to
       match`` on all eight carriers; 48 of the 70 pulses gave outputs
       before the start at 0.8889 ns and 38 at 0.83333 ns (a copy of the
       bench without its limit of 40 reported failures)
     - pass; no output before the start, every carrier's first output the
       start's
   * - ``commit_in_reset``: CTRL written with 1 while STATUS.CORE_RESET reads
       1, then core, path and staging accesses in the reset
     - ``AHB write 0x004: expected a two-cycle ERROR response``, then
       ``AHB read 0x008: 0x00000005, expected 0x00000004`` and ERROR on the
       staging writes, which the pending commit refused
     - pass
   * - ``make output-start-slip``: ``output_start_slip`` and
       ``output_start_pulse`` with lane 5's first synchronizer stage one edge
       late
     - fails on ``output_start_pulse``
     - pass; 21 and 71 late rises, 20 of 20 slip resets with every carrier
       alike
   * - Assertion ``sum_meets_writable_fifo`` (new in the lane)
     - fires in ``output_start``, ``reset_sample``, ``output_start_slip``,
       ``reset_edges`` and ``commit_edges``
     - never fires, in any bench run at either period

``make test-output-start-slip`` plants a top whose lanes leave reset without
the hold, and the slip run fails on it with ``carrier 5: 21 outputs since the
order mark, carrier 0 22``. Every existing bench run, the extra ones
included, passed on the repaired RTL at both periods, and no existing case
file changed. The four-state reset run and the capture check pass.

Mutants
-------

The top's mutants are drawn afresh from the changed RTL. By the design's own
bench, which now holds both new runs, CI's draw gave the top survivors 11
and 30 (all) and 101 (control). Survivor 11 is the mutant that the proofs in
``formal/`` call top 10 (``core_req_addr[11]`` stuck at 0), 30 is formal's
top 30, and 101 is formal's top 100, as before. Mutant 6, new in the
refusal, is caught by ``commit_in_reset`` alone. The lane's numbers are
kept. Lane 16 and 96 and top 91 are caught by ``capture`` now, and lane 2,
29, 94, 105, 106 and 111 survive as before.

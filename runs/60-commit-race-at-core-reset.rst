A COMMIT decided from two views of the core reset, at c73082a
==============================================================

Release 1.3 as signed off at c73082a had one more fault, which the
specification listed under 'Known limits of the reset rules': a write of 1
to CTRL.COMMIT decoded at the ``hclk`` edge at which ``rst_core_n`` is
asserted could end with ERROR and still be applied after the release, or
with OKAY and never be applied. It was repaired at its cause (d197558) and
got a bench run that fails before the repair and passes after it (a6707bd).
The runs below ran in the simulator on 2026-12-28, at 0.8889 and 0.83333 ns,
once with the top and slave of 4881011 (whose RTL is c73082a's; the same
bench and lane) and once with the repaired RTL.

Fault and cause
---------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - A COMMIT write decoded at the edge at which the core reset falls
       could get ERROR with a commit request, which applied at the first
       accepted strobe after the release, or OKAY with none. The answer's
       own flops could disagree too, such as ``hresp`` high with
       ``hreadyout`` high, a one-cycle ERROR.
     - ``ahb_regs`` loaded its decision on one transfer into several flops:
       ``state``, ``hreadyout`` and ``hresp`` through ``refused`` and
       ``access_error``, ``commit_request`` and ``commit_page`` through
       ``local_write``, and the bridge's request through ``bridge_start``
       and ``core_abort``. Each read ``core_rst_hclk_n``, the output of the
       reset synchronizer in ``hclk``, which asserts asynchronously, so a
       fall inside the setup window of the decoding edge could be taken by
       some of them and not by others.
     - One register in ``hclk`` takes the synchronizer's output. The
       slave's decisions, its done and page synchronizers, STATUS.CORE_RESET
       and the host bridge's request, acknowledge and response flops read
       that register, which changes only at an ``hclk`` edge. The slave
       sees the assertion at the first ``hclk`` edge after it and the
       release at the third.

RTL simulation loads every flop alike, so a split capture does not show in
a plain run. ``tb/host_reset_late.sv``, a second top of the simulator, holds
one: when the signal that the slave reads as the core reset falls between
two ``hclk`` edges, every register that the slave loads through
``local_write`` loads at the next edge as it would with the core out of
reset, while the response flops see the reset. A register's output falls
only at an edge, so on the repaired RTL nothing is held.

Tests, before and after
-----------------------

``commit_reset_race`` writes 1 to CTRL 24 times with page 0 live, asserting
``rst_core_n`` from 2,390 ps before to 2,900 ps after the ``hclk`` edge that
takes the address phase, in steps of 230 ps, holds it 60 to 220 ns, and
checks STATUS after the release and after the first accepted strobe.

.. list-table::
   :header-rows: 1

   * - Run
     - 4881011's RTL
     - Repaired RTL
   * - ``commit_reset_race``, plain
     - pass at both periods: 2 OKAY, 22 ERROR, each followed by what it
       promises
     - pass at both periods: 13 OKAY, 11 ERROR
   * - ``commit_reset_race`` with ``host_reset_late`` (``make
       commit-reset-race``)
     - fails at both periods: the 11 writes with the reset falling inside
       the data phase got ERROR and then read ``0x008 read 0x00000001,
       expected 0x00000000`` after the release and ``0x00000002`` after the
       first strobe, the commit applied; 22 failed checks, 50 falls of the
       reset all taken late
     - pass at both periods: 50 falls, none between ``hclk`` edges

On 4881011 a reset that falls inside the data phase gets ERROR, since the
slave reads the synchronizer directly; on the repaired RTL it gets OKAY and
the commit applies after the release, since the register still reads the
core out of reset at the decoding edge. ``make test-commit-reset-race``
plants the unregistered reset into a copy of the repaired top and sees the
run fail on ``after the commit race's ERROR``.

One existing case changed. ``commit_reapply`` holds a commit request up
across a core reset that falls just after the strobe that applies it. With
the slave one ``hclk`` edge later to see the reset, the reset of the case at
5 ``clk_core`` cycles after the strobe met the commit's acknowledge at the
edge at which the slave's register fell, so the request ended before the
reset and nothing applied again; the run failed (``0x008: 0x00000000,
expected 0x00000001``, and no outputs after the release). That outcome keeps
the rules, but it is not the case's. At 4 cycles the reset falls 0.745 ns
(1.125 GHz) and 0.717 ns (1.2 GHz) after the applying edge, ahead of the
acknowledge's first ``hclk`` edge, and the case passes on both RTLs. No
expected output line changed.

Every bench run, the extra ones included, passed on the repaired RTL in the
simulator with the RTL's assertions on and the monitor of every lane's path
sums, at both periods (``make bench-assertions``). The sign-off command's
lock, design, bench, mutants and coverage checks of ``zomba_fe`` passed:
26 of 30 mutants and 19 of 20 in control by the design's own bench, with the
survivors 11, 30 and 101 of runs/58, and 99.3% of lines and 97.6% of
branches.

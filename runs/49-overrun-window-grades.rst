Strobes 14.5 ns after the last accepted one, at both grades
===========================================================

Finding G7 of the grade's review (section 'Review of the 1.2 GHz grade') is
about the overrun window, which counts 17 ``clk_core`` cycles at both
grades: 15.11 ns at 1.125 GHz and 14.17 ns at 1.2 GHz. A strobe 14.5 ns
after the last accepted one must therefore be ignored and counted in
OVERRUN at 1.125 GHz, and accepted at 1.2 GHz, where one more sample is
processed. We wrote a bench case for each grade, ran each in its grade's
configuration, and ran both crossed to see them fail. Everything ran on the
RTL of 89beba3 (ID 0x5A4F_1300).

The cases
---------

``overrun_window_1125`` and ``overrun_window_1200`` come from the model's
case generator (``run_overrun_window`` in ``model/make_cases.py``). Both
start on short paths with every carrier enabled, run 30 strobes at the
sample rate and then give three late strobes. Before the first and third
the last accepted strobe comes at the sample rate, and before the second
at the shortest interval of 17 cycles. OVERRUN is read over AHB 20 cycles
after each late strobe, and again with the other flags at the end, after
20 more strobes. Every output is compared with the model.

The bench drives each rise of ``timebase_strobe`` from a ``clk_core`` edge,
and the case waits 14.5 ns from the accepted strobe, which the bench rounds
to whole cycles at the run's clock. The late strobe then rises at the last
edge before 14.5 ns and is sampled at the first edge after it, as a strobe
rising exactly 14.5 ns after the accepted one's rise would be. The
generator asserts that the rounding gives that edge at both periods. We
checked the placement with a throw-away monitor beside the bench (not in
the project):

.. list-table::
   :header-rows: 1

   * - Run
     - Rise to rise
     - Sampled after
     - Other intervals
   * - ``overrun_window_1125`` at 0.8889 ns
     - 14.224 ns (3 strobes)
     - 16 edges
     - 17 to 19 edges and longer
   * - ``overrun_window_1200`` at 0.83333 ns
     - 14.161 ns (3 strobes)
     - 17 edges
     - 17 (the reference), 19, 20 and longer

The 1.2 GHz bench clock is 833 ps at the bench's 1 ps precision, so 17
cycles are 14.161 ns there.

Runs
----

The 1.125 GHz case is an extra bench run of ``zomba_fe`` and the 1.2 GHz
case one of ``zomba_fe_1200``. The sign-off command adds the first clock's
period last to every run, from ``design.json`` (0.8889) and
``designs/zomba_fe_1200.json`` (0.83333), so each case runs at its grade's
period. ``make test-strobe-grades`` (``flow/strobe_grades.mk``) runs both
cases at both periods in the simulator. A crossed run passes the target
only if it ends with BENCH FAIL and its first failed check is the OVERRUN
read after the first late strobe.

::

    make test-strobe-grades THREADS=4
    signoff run signoff/zomba_fe.toml --only bench,coverage -j 4 -v --out build/signoff/so_1125
    signoff run signoff/zomba_fe_1200.toml --only bench,coverage -j 4 -v --out build/signoff/so_1200
    signoff run signoff/zomba_fe.toml --only mutants -j 4 -v --out build/signoff/so_1125_mutants
    signoff run signoff/NAME.toml --only lock --out build/signoff/lock_NAME   (all four)
    make check-cases model-test bench-assertions

The target's output (1.9 s)::

    strobe grades overrun_window_1125 at 0.8889 ns: pass, outputs received per carrier: 63 63 63 63 63 63 63 63, 504 compared bit-exact
    strobe grades overrun_window_1200 at 0.83333 ns: pass, outputs received per carrier: 66 66 66 66 66 66 66 66, 528 compared bit-exact
    strobe grades overrun_window_1125 at 0.83333 ns: failed as it must, AHB read 0x01c: 0x00000000, expected 0x00000001 under mask 0x0000ffff
    strobe grades overrun_window_1200 at 0.8889 ns: failed as it must, AHB read 0x01c: 0x00000001, expected 0x00000000 under mask 0x0000ffff
    PASS strobe grades: each case passes at its own period and fails on OVERRUN at the other

At 1.2 GHz the three late strobes give three more periods (66 outputs a
carrier against 63), each compared bit-exact. Crossed, the 1.125 GHz case
at 0.83333 ns also shows the extra period's output ("output 0x14d11531 with
no accepted period left to match") and every later output shifted by one
sample. The 1.2 GHz case at 0.8889 ns reads OVERRUN 1, 2 and 3 where it
expects 0, and its last three periods never arrive ("24 outputs before line
66 still missing after 4000 cycles").

.. list-table::
   :header-rows: 1

   * - Case
     - At 0.8889 ns
     - At 0.83333 ns
   * - ``overrun_window_1125``
     - BENCH PASS, OVERRUN 3, 63 periods
     - BENCH FAIL, OVERRUN 0 where 1 is expected
   * - ``overrun_window_1200``
     - BENCH FAIL, OVERRUN 1 where 0 is expected
     - BENCH PASS, OVERRUN 0, 66 periods

We also ran each case on a scratch copy of the path engine with ``STROBE_INTERVAL`` at
16 (1.125 GHz case) and 18 (1.2 GHz case), at the case's own period. Both
fail on the same first check as the crossed runs.

Sign-off
--------

The sign-off ``bench`` check runs only the design's twelve runs (18 of 18
items passed at both grades, ``clk_core`` applied at 0.889 and 0.833 ns),
so its output has no line for the new runs. They run in the ``coverage``
and ``mutants`` checks, whose logs hold them:

::

    PASS  coverage     3 of 3 items passed, 63 s          (zomba_fe)
    coverage/line1/test=overrun_window_1125.log.cmd: ... +test=overrun_window_1125 +period_ns=0.8889 ...
    coverage/line1/test=overrun_window_1125.log: 504 compared bit-exact, BENCH PASS
    PASS  coverage     3 of 3 items passed, 60 s          (zomba_fe_1200)
    coverage/line1/test=overrun_window_1200.log.cmd: ... +test=overrun_window_1200 +period_ns=0.83333 ...
    coverage/line1/test=overrun_window_1200.log: 528 compared bit-exact, BENCH PASS
    PASS  mutants      2 of 2 items passed, 566 s         (zomba_fe, 28 of 30 and 18 of 20 caught)

The lock passed on all four configurations (3 of 3 items each). The case
files match the model (``make check-cases``), the model's tests pass, and
``make bench-assertions`` passes with the new run among the top's extra
runs.

Not checked
-----------

* The bench cannot place a strobe between ``clk_core`` edges, so the phase
  at which a strobe 14.5 ns late is seen one cycle later (the accepted one
  rising less than 0.28 ns before its sampling edge at 1.125 GHz, or
  0.33 ns at 1.2 GHz) is not run. The design would then see 17 and 18
  cycles and accept the strobe at both grades.
* The mutants check was not run on ``zomba_fe_1200``, as in CI.
* ``make bench-assertions`` read the extra runs of ``zomba_fe`` at either
  grade, so with ``GRADE=1200`` it would have run ``overrun_window_1125``
  at 0.83333 ns and failed. It now reads the grade's configuration (commit
  d0dca76); it was not run with ``GRADE=1200`` since.

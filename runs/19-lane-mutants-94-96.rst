Lane mutants 94 and 96 replayed with the bench's reset operations
=================================================================

We replayed the two lane survivors whose proofs in the top's reset wiring
found a difference (record "Mutant survivors against formal equivalence",
Results). The RTL is that of commit 9677297, unchanged since 24220ab.
Commands::

   python3 formal/trace_difference.py formal/lane_094_in_top.toml --work build/trace --budget 200 --signals ...
   python3 formal/trace_difference.py formal/lane_096_in_top.toml --work build/trace --budget 120 --signals ...
   verilator --timing ... --top-module zomba_fe_tb (the options of the sign-off command's bench build)
   obj/bench +verilator+seed+1 +test=NAME +period_ns=0.8889 [+verilator+noassert]
   make check-cases model-test (on a copy with the proposed case)

``formal/trace_difference.py`` builds the same miter as ``formal/prove.py``,
runs ABC's bounded search, writes the counterexample as a Yosys witness and
replays it with Yosys ``sim`` into waves and a table of the signals asked
for. It stops with an error when the search finds no difference or the
replay does not reach the failed assertion. On a copy of ``lane_094_in_top``
whose edit changes nothing it failed as it must::

   ERROR: no difference found within 30 s, so there is nothing to replay

For the bench, each mutant was applied to a copy of the RTL with its
config's edit, so all eight lanes carry it. A copy of the testbench with a
monitor logged every output transfer, every AHB read and every pulse of the
lanes' flags, and the logs of the unmutated and mutated RTL were compared.
The lane's immediate assertions are compiled in by default, so the
comparison runs were repeated with ``+verilator+noassert``, as the sign-off
command's mutants run on a netlist without assertions.

Lane 94
-------

The mutated ``stat_overflow`` takes ``write_q & full`` also in the output
FIFO's core reset. It differs only at a gated edge where the core side is
in reset (``fifo_core_run`` low) while a write is pending into a full FIFO.
The replay of the counterexample shows how the model gets there:

.. list-table::
   :header-rows: 1

   * - Step
     - Inputs
     - Lane state
   * - 17 to 34
     - a first and last record in every clk_core cycle
     - ``sum_done`` high in every cycle
   * - 46
     - ``rst_smp_n`` pulse during the FIFO's first start
     - ``fifo_core_run`` low, so ``fifo_reset_pending`` is not set
   * - 53 to 70
     - none
     - core side runs before the pulse has crossed the sample side, eight
       writes in eight cycles fill the FIFO
   * - 71 to 73
     - none
     - ``fifo_core_run`` falls with ``write_q`` and ``full`` high: gold
       ``stat_overflow`` 0, mutant 1

The top never drives this. Eight writes must fall in the few cycles in
which the core side runs after a pulse that came during its start (at most
three smp_clk periods, about 14 clk_core cycles), and the FIFO is empty at
the start of that window because the core reset cleared its pointers. A
lane writes at most one sample per period, and the path engine accepts a
strobe only 17 cycles after the previous one (``STROBE_INTERVAL`` in
``rtl/top/path_engine.sv``). Outside such a window a reset sets
``fifo_reset_pending`` at the first clk_core edge, because the lane's copies
of the FIFO reset assert with the raw reset (``gen_lane_reset`` in
``rtl/top/zomba_fe.sv``), and ``write_q`` is clear long before the sample
side's reset has crossed back (``rtl/lane/zomba_lane.sv``, output FIFO core
reset). The lane model has no strobe interval, which is why it found this.
All twelve bench runs gave the same logs on both copies.

Lane 96
-------

The mutated tag stage 13 keeps its tag through a core reset. A period's last
record that sits in stage 13 when the lane's core reset asserts then enters
the path sum at the first gated edge after the release, and ``sum_done``
follows four gated edges later. With one reset at a time this happens in
``reset_core`` and ``reset_edges``, where the lane's own assertion stops the
run ("path sum load is not 17 cycles after its record"), but no output or
flag differs. After a core reset the carrier is
disabled (``cfg_enable`` cleared in ``rtl/top/core_regs.sv``), so the
lane's clock gate is open only while the output FIFO's core side is in
reset, and ``write_q`` is held clear at each of those edges. The stale sum
is dropped.

The counterexample needs two more conditions, and the top can make both:

* The core reset must come during the FIFO's restart from an earlier reset,
  so that ``fifo_reset_pending`` stays clear and the core side runs for a
  few cycles before the pulse has crossed its sample side. The stale tag
  then waits in the path sum behind the closed gate.
* The gate must open in those cycles. In the model ``cfg_enable`` is free.
  In the top a commit that the host requested before the pulse survives it
  (``commit_request`` is an hclk register that only ``hresetn`` clears), and
  a strobe just after the release takes it.

We wrote this as a bench case at the end of ``reset_core``, with the
lanes on a page that saturates every output: sample reset, strobe, commit
written, sample release, a core pulse of one cycle 18 cycles later, a strobe
3 cycles after the release, then SATURATE is read. The mutated lanes write
the stale partial sum, which saturates::

   gold reset_core rc=0 0 fails, last: BENCH PASS
   m096 reset_core rc=0 2 fails, last: BENCH FAIL
   CHECK FAILED at 14744000 ps: AHB read 0x014: 0x000000bf, expected 0x00000000 under mask 0x000000ff

The case's timing is exact to one clk_core cycle, because the record is in
stage 13 for one cycle only. Of core pulse delays 16 to 20 only 18 kills the
mutant, and strobe delays 2 to 4 all do. Every delay passes on the
unmutated RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs compared
     - Unmutated RTL
     - Mutated RTL
     - Outcome
   * - lane 94
     - all 12, each reset alone
     - pass
     - pass, same outputs and reads
     - unreachable from the top, argued by the strobe interval; not proved
   * - lane 94
     - ``reset_core`` with the new case
     - pass
     - pass
     - not killed, as expected
   * - lane 96
     - all 12, each reset alone
     - pass
     - pass with assertions off, same outputs and reads; the lane's
       assertion stops ``reset_core`` and ``reset_edges``
     - no output difference from one reset
   * - lane 96
     - ``reset_core`` with the new case
     - pass, all 12 runs pass
     - fail, SATURATE 0xBF after the pulse
     - killed by the proposed case
   * - lane 96
     - same, with the revision 1 SATURATE rule in the output FIFO
     - pass
     - fail, SATURATE 0xBF
     - killed

The case changes ``model/make_cases.py`` (``RESTART_PULSE`` and the end of
``run_reset_core``) and the two ``reset_core`` case files. Since the model
and the bench of release 1.1 stay as released, it went into the patch of
metal revision 1 (``eco/metal_rev1.patch``), beside the SATURATE change, and
the released bench does not carry it. On a copy of the 1.1 sources with the
case, ``make check-cases`` and ``make model-test`` passed, and so did the
sign-off command's bench on the unmutated RTL::

   signoff run signoff/zomba_fe.toml --only design,bench -j 3 --out build/signoff_bench
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        18 of 18 items passed, 22 s

Not checked
-----------

* The sign-off command's mutant draw was not run with the new case. Its
  mutant of lane 96 sits in u_lane_0 only, and bit 0 of the failing read
  is set.
* Gate-level runs of the new case were not made.
* The case depends on the record reaching stage 13 exactly 18 cycles after
  the sample release. A change of the path engine's or the lane's latency
  moves it, and the case then passes on the mutant without warning.
* Lane 94 stays argued. The lane rules in ``formal/lane_rules.vh`` have no
  strobe interval and no reset of ``cfg_enable``, so both in-context proofs
  keep finding differences that the top cannot make (94) or can make only
  with a commit across the pulse (96).
* The immediate assertions of the lane catch lane 96 on the RTL, but the
  mutants are drawn on a netlist without them, so they count for nothing in
  the draw.

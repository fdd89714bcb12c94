Mutant survivors after the second review
=========================================

Runs: ``signoff run signoff/zomba_lane.toml --only lock,design,bench,mutants``
and the same for ``zomba_fe`` on commit 6383c45 (before), then ``--only
lock,design,bench,mutants,coverage`` at both levels with the bench and case
changes below (after). ``make model-test``, ``make check-cases`` and ``make
bench-assertions`` pass with the changes.

The draws at 6383c45 left these survivors that no earlier record explains:

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Outcome
   * - lane 14
     - the reset write of tag stage 6 goes to a word that does not exist, so
       stage 6 keeps its tag through a core reset
     - caught by ``test=reset_core``
   * - lane 96
     - the reset write of tag stage 13 is enabled out of reset, where the
       shift write overrides it, so stage 13 keeps its tag through a reset
     - equivalent, see below
   * - lane 94
     - the output FIFO's reset of ``stat_overflow`` lost
     - equivalent, see below
   * - top 94
     - as lane 96, for tag stage 1 of ``u_lane_0``
     - caught by ``test=reset_core``
   * - top 91
     - the reset write of tag stage 11 of ``u_lane_1`` never enabled
     - equivalent, see below
   * - top 26
     - stage 12 of ``u_lane_2`` resets to a valid tag with neither first nor
       last set
     - equivalent, see below
   * - top 21
     - ``stage2`` of lane 4's FIFO reset synchronizer has no asynchronous reset
     - caught by ``test=reset_sample``
   * - top 104, 106
     - the core-side run flag of input buffer 5 (104) or 6 (106) loses its
       hold (104) or has it inverted (106)
     - caught by ``test=align``
   * - top 100
     - input buffer 6 marks itself started without waiting for a pop
     - equivalent, see below

Top 12 and 109 are top 13 and 101 of the record "Mutants and coverage", and
lane 4, 26, 105, 106 and 111 are the lane survivors there that only keep the
clock gate open longer. Their reasons stand.

Tag pipeline
------------

After a core reset the lane's clock gate stays open while the core side of
its output FIFO is held, and the FIFO drops every write in that time. A tag
kept in stage s needs 18 - s gated edges to reach the FIFO's write, and the
shortest hold is two ``smp_clk`` periods, 9 or 10 ``clk_core`` edges, after a
pulse that spans no ``smp_clk`` edge (13 or 14 after one that spans one). The
core resets of every earlier run were long, so a kept tag always left while
the FIFO was held. After a short pulse the gate closes with a tag from stage 7
or below still in the lane. When that is a period's last record, the lane
writes an extra output with its first enabled period, which the
specification (Resets, and the rule that the first output after an enable is
a whole period) forbids.

``test=reset_core`` now ends with two core reset pulses, each timed from an
``smp_clk`` edge so that the runs keep their phase when earlier steps change.
A pulse of one cycle finds the last record of a period in stage 6, and one of
6 cycles, spanning one ``smp_clk`` edge, finds it in stage 1. After each the
page is written again, a commit enables the carriers, and 20 periods are
compared with the model. With lane mutant 14 and top mutant 94 the extra
output shows at once::

   CHECK FAILED at 9614000 ps: carrier 0 period line 264: output 0xead90492, model 0x00000000
   CHECK FAILED at 11587000 ps: carrier 0 period line 284: output 0x0232057f, model 0x00000000

Stage 13 (lane 96) needs 5 edges and stage 11 (top 91) 7, fewer than the 9 of
the shortest hold at the specified clock periods, so their kept tag is always
dropped. A second reset that comes while the tag is on its way clears it,
because only the one stage keeps its value. Top 26 adds a valid tag with no
last record after every reset. It only changes a path sum that the next
first record clears, and the first record a lane takes after a core reset is
always a first record.

Lane 94 changes ``stat_overflow`` only at the first edge of the FIFO's core
reset, where it takes the write flag of the edge before. That flag is low
from the cycle after the reset's assertion on, because the FIFO stops its
writes then, and the core side enters reset two ``smp_clk`` edges or more
later.

Lane FIFO reset synchronizer
----------------------------

Without its asynchronous reset, lane 4's copy asserts one ``clk_core`` edge
late, and a period output written at that edge goes into the FIFO. The
reset-at-write case of ``test=reset_sample`` looked for this with a full FIFO
on carrier 2 alone. It now stalls every carrier, so each lane's copy sees a
full FIFO at that edge, and the mutant sets OVERFLOW::

   CHECK FAILED at 5699000 ps: AHB read 0x010: 0x00000010, expected 0x00000000 under mask 0x000000ff

Input buffer run flag
---------------------

The core side of an input buffer holds its run flag until the sample side's
reset has crossed over. With the hold lost or inverted, a reset pulse of one
cycle lets that buffer's core side run again, with its pending reset
cleared, before its sample side is reset. A pop in that gap reads a stale
entry where every other carrier writes zero. ``test=align``, whose carriers
get identical inputs, now ends with a one-cycle ``rst_smp_n`` pulse 10
cycles after a strobe, and compares carriers 1 to 7 with carrier 0 over 30
periods after the restart::

   CHECK FAILED at 11104000 ps: carrier 5 line 232: output 0xfb39fb38, carrier 0 0xf440f133 from identical inputs

Top 100 sets ``started`` in the cycles between the start condition and the
first pop. The start condition cannot fall in those cycles without a reset,
because nothing leaves a FIFO before the first pop, and a reset holds the
buffer, which clears ``started`` in both. At the first pop the sample is
available, so the early ``started`` raises no underrun.

Bench
-----

The reset check wanted ready and valid low in the five cycles after a
release, so a pulse seen at one to three ``smp_clk`` edges failed it,
although both may stay high until the third edge after the assertion. Those
cycles are now checked from the fifth edge after the assertion on. It still
fails a design whose input buffer keeps ready through a reset (top mutant
101, ``stop_meta`` inverted): "input ready 0x02 in cycle 1 after a reset
release". Operation 0x1A waits for an ``smp_clk`` edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - lane
     - all modules
     - 27 of 30
     - 28 of 30
     - 85%
   * - lane
     - control
     - 15 of 20
     - 15 of 20
     - 70%
   * - top
     - all modules
     - 27 of 30
     - 28 of 30
     - 85%
   * - top
     - control
     - 14 of 20
     - 17 of 20
     - 70%

Survivors left: lane 4, 26, 94, 96, 105, 106 and 111, top 12, 26, 91, 100
and 109. Coverage after the change: 100% of lines and branches in the lane,
99.3% of lines and 97.9% of branches at the top. ``test=reset_core`` grows
from about 8 to 12 us of simulated time and ``test=align`` by under 1 us. The
12 runs of the sign-off bench took 1.1 s together, against 0.76 s before,
both times with the other level's sign-off run on the same machine.

Open items:

* The path engine's assertion ``address_follows_record`` failed on a short
  core reset pulse (4 cycles or less here) that came within 8 cycles of a
  record, because it looked only at the reset 8 cycles back. The history
  read of a record cut by the reset is dropped, as it should be. The stage
  1 pulse was held 6 cycles to stay clear of it. The assertion was then
  changed to need the core reset high at all eight edges of the window; it
  still fails on a copy of the path engine that compares with the record
  of seven cycles before (``test=workload`` in the simulator). A first form
  with a delay sequence after the implication did not build in the
  sign-off command's bench simulator.
* Each new case depends on its phase to ``smp_clk``. Lane 14 and top 94 were
  caught at 5 of the 6 leads from 0 to 5 cycles, and top 104 and 106 with
  the pulse 6 to 14 cycles after the strobe (even values from 0 to 22
  tried). We took middle values.
* A kept tag in stages 0, 2 to 5 and 7 can be caught the same way, but has
  no pulse of its own.
* The equivalence of lane 94 and 96 and top 26, 91 and 100 is argued here,
  not proved. The sign-off command still counts them as survivors.

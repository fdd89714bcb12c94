Zomba-FE interface
==================

Zomba-FE is seen from outside through eight input and eight output sample
streams, a timebase strobe, a 32-bit AHB-Lite slave and the test ports. The
streams carry one sample per carrier per strobe, and the host sets up the
paths, frequency offsets and carrier enables through the bus. This document
gives everything that a testbench can observe at those ports and in the
registers. The arithmetic and the timing inside a period are in the
specification (``specification.rst``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 0.8889 ns
   * - ``smp_clk``
     - 1
     - in
     -
     - sample clock of every stream, 4.0690 ns
   * - ``hclk``
     - 1
     - in
     -
     - bus clock, 2.5 ns
   * - ``scan_clk``
     - 1
     - in
     -
     - shift clock, 10 ns, used only in test
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous assertion
     - core domain reset, active low
   * - ``rst_smp_n``
     - 1
     - in
     - asynchronous assertion
     - sample domain reset, active low
   * - ``hresetn``
     - 1
     - in
     - hclk
     - bus reset, active low, synchronous
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``
     - 1, 2, 1, 3, 12
     - in
     - hclk
     - AHB-Lite address phase
   * - ``hwdata[31:0]``
     - 32
     - in
     - hclk
     - write data
   * - ``hready``
     - 1
     - in
     - hclk
     - bus ready, high when the previous transfer on the bus has ended
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 1, 1, 32
     - out
     - hclk
     - slave ready, error response, read data, each from a register
   * - ``iq_in_valid[7:0]``, ``iq_in_data[255:0]``
     - 8, 256
     - in
     - smp_clk
     - input streams, carrier k in bit k and in data bits 32k+31 to 32k
   * - ``iq_in_ready[7:0]``
     - 8
     - out
     - smp_clk
     - input stream ready, carrier k in bit k
   * - ``timebase_strobe``
     - 1
     - in
     - clk_core
     - a rising edge starts a sample period
   * - ``iq_out_valid[7:0]``, ``iq_out_data[255:0]``
     - 8, 256
     - out
     - smp_clk
     - output streams, same layout as the inputs, each from a register
   * - ``iq_out_ready[7:0]``
     - 8
     - in
     - smp_clk
     - output stream ready
   * - ``scan_mode``
     - 1
     - in
     - static
     - 1 in test, 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - 1 to shift, 0 to capture
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - 18, 18
     - in, out
     - scan_clk
     - scan chains, chain c on bit c

A sample word holds I in bits 31:16 and Q in bits 15:0, both s16.

Sample streams
--------------

Each stream follows the valid/ready rule. A sample moves at a rising edge of
``smp_clk`` at which both valid and ready are high.

* ``iq_in_ready[k]`` is high while carrier k's 8-entry input FIFO has room
  and neither ``rst_core_n`` nor ``rst_smp_n`` holds the stream (see Resets).
  It does not depend on ``iq_in_valid[k]``. Ready and valid are registers
  and change only at ``smp_clk`` edges. After a pop that makes room in a
  full FIFO, ready rises again at the third ``smp_clk`` edge after offset 4
  of that period (4 ``clk_core`` cycles after the edge that captures the
  strobe), or the fourth if a synchronizer flop resolves late.
* ``iq_out_valid[k]`` is high while carrier k's output holds a sample. The
  output has an 8-entry FIFO and the stream's output register, so a stalled
  stream holds 9 samples before the next one is dropped. Once raised, valid and data stay unchanged until the sample is
  taken. Only a reset can withdraw a sample that has not been taken.
* Input buffers take and pop samples whatever the carrier enable is, so the
  history of a disabled carrier stays current.

At each accepted strobe every carrier pops one sample from its input FIFO,
and every carrier pops its input sample of the same number:

* After a reset no carrier pops until every input FIFO holds at least 2
  samples. At the first accepted strobe at which they do, every carrier pops
  its input sample 0, and input sample i at the i-th accepted strobe after
  that one. Until then the carriers write zero without an UNDERRUN flag. The
  router must therefore feed all eight input streams.
* A carrier whose input sample i has not arrived by its strobe writes a zero
  sample into its history and sets its bit in UNDERRUN, whatever its enable.
  Sample i is dropped when it arrives, so the carrier stays in step with the
  others.

A sample taken at the input port at least 4 ``clk_core`` cycles before the
``clk_core`` edge that captures the strobe counts for that strobe, for the
start as for the pop. A sample taken later may count for that strobe or only
for the next one, and a testbench must accept either. The exact rule is in
the specification, section 'Sample numbering'.

An enabled carrier writes one output sample for each period into its output
FIFO. A sample that saturated in the final rounding and is written into the
FIFO sets the carrier's bit in SATURATE. A sample that finds the FIFO full is
dropped and sets the carrier's bit in OVERFLOW alone, saturated or not, and
the samples already in the FIFO are kept. SATURATE therefore counts only
samples that the stream carries, and the host can tell a clipped output from
a lost one. This rule holds from release 1.1.1 on. Releases 1.0 and 1.1 also
set SATURATE for a dropped sample, and software tells them apart by the ID
register (see 'Identification').

Timebase strobe
---------------

A strobe is a rising edge of ``timebase_strobe``, sampled on ``clk_core``. A
level that stays high counts once, and a strobe that is already high when
the core domain leaves reset is no rising edge. A strobe that comes 17 or
more cycles after the last accepted one is accepted and starts a period. One
that comes earlier is ignored and counted in OVERRUN, and it neither pops
samples nor applies a commit. The first strobe after the core domain leaves
reset is always accepted. The 17 cycles are 15.11 ns at 1.125 GHz and
14.17 ns in the 1.2 GHz grade, so a strobe 14.5 ns after the last accepted
one is accepted by the 1.2 GHz grade and counted in OVERRUN at 1.125 GHz.
The strobe's time is seen to the cycle: at 1.125 GHz the later strobe is
accepted too if the accepted one rose less than 0.28 ns before the edge
that sampled it.
The 4 cycles of the sample rule above are 3.56 ns and 3.33 ns.

AHB-Lite slave
--------------

The slave takes a transfer at a rising edge of ``hclk`` with ``hsel``,
``hready`` and ``htrans[1]`` high (NONSEQ or SEQ, which are handled alike).
IDLE and BUSY transfers, and cycles with ``hsel`` low, get an OKAY response
with no wait state and have no effect. The bus has no ``hburst``, ``hprot``
or ``hmastlock`` ports.

* Every access is a 32-bit word, ``hsize`` = 2 with ``haddr[1:0]`` = 0.
  Any other size or alignment gets ERROR.
* Every access to ID, CTRL, STATUS, ENABLE and FREQ, every read of a path
  word 1 and write of a path word 0, and every access refused for its
  address, size or the commit rule takes exactly one wait state, because
  the slave decodes in a cycle of its own. OKAY or the two-cycle ERROR
  follows. A read right after a write to the same register takes the same
  one wait state and returns the written value.
* Core resources (marked core in the register map) hold ``hreadyout`` low
  while the request crosses to ``clk_core``, waits for its slot and returns.
  The wait is at most 16 ``hclk`` cycles. The first core access after an
  ``hresetn`` that abandoned a core access waits for that access to finish
  too, at most 32 ``hclk`` cycles in all. Writes are not posted: OKAY comes
  only after the core has done the write, so a later access sees it.
* An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high,
  then ``hreadyout`` and ``hresp`` both high. A refused write changes
  nothing, and ``hrdata`` is not defined in an ERROR response. A core access
  caught by a core reset can wait longer before its ERROR (see Resets).
* While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is low, and no
  transfer is taken. A transfer whose address phase is at the first rising
  edge with ``hresetn`` high is taken normally.

A transfer gets ERROR for an unmapped address, a wrong size, a write to a
read-only register, a write that the commit rule refuses, and an access to a
core resource or a write of 1 to CTRL.COMMIT while the core domain is in
reset. Reserved bits read as zero
and ignore writes.

Register map
------------

Reset values are those after every reset has been released. The last column
names the reset that sets the field.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Reset by
     - Contents
   * - 0x000
     - ID
     - 31:16
     - R
     - 0x5A4F
     -
     - device code
   * -
     -
     - 15:8
     - R
     - 0x13
     -
     - base-layer release, in binary-coded decimal
   * -
     -
     - 7:0
     - R
     - 0x00
     -
     - metal revision, from one tie cell a bit
   * - 0x004
     - CTRL
     - 0
     - R/W
     - 0
     - ``hresetn``, see Resets
     - COMMIT. Write 1 to request a commit. Reads 1 while the commit is
       pending. A write of 0, or of 1 while pending, has no effect. A
       write of 1 while the core domain is in reset gets ERROR.
   * - 0x008
     - STATUS
     - 0
     - R
     - 0
     - ``hresetn``, see Resets
     - PENDING, the same bit as CTRL.COMMIT
   * -
     -
     - 1
     - R
     - 0
     - ``rst_core_n``
     - PAGE, the active path-table page
   * -
     -
     - 2
     - R
     - 0
     -
     - CORE_RESET, core domain in reset, as the slave sees it (see Commit)
   * -
     -
     - 3
     - R
     - 0
     -
     - SAMPLE_RESET, sample domain in reset, as seen in ``hclk``
   * - 0x00C
     - UNDERRUN
     - 7:0
     - R/W1C, core
     - 0
     - ``rst_core_n``
     - sticky, carrier k popped an empty input FIFO
   * - 0x010
     - OVERFLOW
     - 7:0
     - R/W1C, core
     - 0
     - ``rst_core_n``
     - sticky, carrier k dropped an output sample on a full FIFO, saturated
       or not
   * - 0x014
     - SATURATE
     - 7:0
     - R/W1C, core
     - 0
     - ``rst_core_n``
     - sticky, carrier k wrote a saturated output sample into its output
       FIFO
   * - 0x018
     - CLAMP
     - 15:0
     - R/W1C, core
     - 0
     - ``rst_core_n``
     - sticky, path p's delay was clamped to the range 2.0 to 1021.0
   * - 0x01C
     - OVERRUN
     - 15:0
     - R/W1C, core
     - 0
     - ``rst_core_n``
     - count of ignored early strobes, saturating at 0xFFFF. Any write
       clears it, whatever the data.
   * - 0x020
     - ENABLE
     - 7:0
     - R/W, staged
     - 0
     - ``hresetn``
     - carrier enables, applied at the commit
   * - 0x040 + 8k
     - FREQ_LO k
     - 31:0
     - R/W, staged
     - 0
     - ``hresetn``
     - bits 31:0 of carrier k's frequency offset (s8.26 turns per sample)
   * - 0x044 + 8k
     - FREQ_HI k
     - 1:0
     - R/W, staged
     - 0
     - ``hresetn``
     - bits 33:32 of the offset
   * - 0x200 + 32p + 8f + 4w
     - PATH, inactive page
     - see below
     - R/W, core
     - none
     -
     - path p (0 to 15), field f (0 to 2), word w
   * - 0x400 + 32p + 8f + 4w
     - PATH, active page
     - see below
     - R, core
     - none
     -
     - as above, from the live page

Every other address, including field 3 of each path (offsets 0x18 and 0x1C
in its 32-byte block), is unmapped. In a W1C register each written 1 clears
its bit and each 0 leaves it. STATUS bits 2 and 3 follow the resets with the
delay of a two-flop synchronizer in ``hclk``. Reads of ENABLE and FREQ
return the staged values, which are the active ones only after a commit.
After ``rst_core_n`` alone, the staged values are kept while the active
configuration is cleared, so the next commit applies them.

The path table is not reset. After power-up both pages hold unknown values.

Identification
~~~~~~~~~~~~~~

ID names the layers that a device was made with. Bits 15:8 give the release
of its base layers and bits 7:0 its metal revision on those base layers.
Each bit of the metal revision comes from a tie cell of its own, so that a
metal-only change sets it through a spare inverter, and it reads 0x00 until
the first such change on a base. Software reads the whole register to learn
which SATURATE rule holds:

.. list-table::
   :header-rows: 1

   * - ID
     - Release
     - Base layers
     - Metal revision
     - SATURATE rule
   * - 0x5A4F_0100
     - 1.0
     - 1.0
     - none
     - every saturated sample
   * - 0x5A4F_1100
     - 1.1
     - 1.1
     - 0
     - every saturated sample
   * - 0x5A4F_1101
     - 1.1.1
     - 1.1
     - 1
     - written samples only
   * - 0x5A4F_1200
     - base of 1.2
     - 1.2
     - 0
     - written samples only
   * - 0x5A4F_1300
     - base of 1.3, both grades
     - 1.3
     - 0
     - written samples only

Every saturated sample means that a saturated sample dropped on a full FIFO
sets OVERFLOW and SATURATE together. Written samples only means that it sets
OVERFLOW alone. Software therefore takes the first rule for 0x5A4F_0100 and
0x5A4F_1100 and the second for every other ID, and a later metal revision n
on the 1.2 base reads 0x5A4F_12nn and one on the 1.3 base 0x5A4F_13nn. OVERFLOW follows the same rule in every
release.

Path-table fields
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field f
     - Word 0 (bits 31:0)
     - Word 1 (bits 13:0)
   * - 0, delay u10.36
     - delay bits 31:0
     - delay bits 45:32
   * - 1, rate and gain
     - rate bits 15:0 in 31:16, gain u1.15 in 15:0
     - rate bits 29:16
   * - 2, phase and phase rate
     - phase bits 13:0 in 31:18, phase rate s18 in 17:0
     - phase bits 27:14

A field is written as word 0, then word 1. The slave holds the last word 0
written to any field, and the write of word 1 writes all 46 bits of its own
field from that held word and its own bits 13:0. A write of word 0 alone
changes no field. A read of word 0 reads all 46 bits of the field from the
register file in one cycle into a capture register and returns bits 31:0. A
read of word 1 returns bits 45:32 of the last capture, whatever its field,
without waiting for the core. Bits 31:14 of word 1 read as zero and ignore
writes. ``hresetn`` clears the held word 0 and the capture register to zero.

The inactive page is the one not in use at the time of the access, so the
host needs no page number. When a page goes live it still holds the values
that it had when it was last live, advanced up to its last period, so the
host rewrites every field of every path that it uses.

Commit
------

The host updates the paths, offsets and enables as follows:

1. Read STATUS until PENDING is 0.
2. Write the inactive page, ENABLE and the FREQ pairs of the carriers that
   change.
3. Write 1 to CTRL.COMMIT.
4. Read CTRL or STATUS until PENDING is 0.

After ``hresetn`` the staged values are zero, so the host writes all of them
before the next commit.

The request crosses to ``clk_core`` and waits for the next accepted strobe.
At that strobe the page that was inactive when COMMIT was written becomes
the active page, and the staged ENABLE and FREQ values become the active
configuration for that period and every later one. The record
reads of that period come from the new page. PENDING clears after the last
write-back of the previous period has been written to its own page, so a
host write to the page that has just become inactive can never be
overwritten by a write-back. While PENDING is 1, writes to ENABLE, FREQ and
the inactive page get ERROR, and reads are served normally. The commit waits
as long as no strobe is accepted. The slave sees the core reset as
STATUS.CORE_RESET shows it, from one register in ``hclk`` that falls at the
first ``hclk`` edge after ``rst_core_n`` is asserted (the second if it
resolves late) and rises at the third edge after the release (the fourth if
the synchronizer resolves late). A COMMIT write is decided at the ``hclk``
edge after the one that takes its address phase. If that register reads the
core out of reset there, the write gets OKAY, is pending, and stays pending across the reset
as below. Otherwise it gets the two-cycle ERROR and requests nothing, so
nothing is applied after the release. A write gets exactly one of the two.

An accepted strobe captured after the ``hclk`` edge that ends the COMMIT
write applies the commit, one captured before the write's address phase
never does, and one between the two may. PENDING reads 0 within 16 ``hclk``
cycles of the accepted strobe that applies the commit.

A commit that is pending when ``rst_core_n`` is asserted stays pending and
applies at the first accepted strobe after the core domain leaves reset. It
puts live the page that was inactive when COMMIT was written, although the
reset has made page 0 active. A commit applied just before the reset, while
PENDING still reads 1, applies again after the release, with the same page
and values.

Carrier enable
~~~~~~~~~~~~~~

A carrier whose commit enables it at strobe n writes output samples from
period n on. Period n uses the history as written so far, which includes
the samples popped while the carrier was disabled. A carrier whose commit
disables it at strobe n writes its last output for period n - 1. Samples
already in its output FIFO still leave on the stream. No partial sum
survives a disable and enable, so the first output after an enable is a
whole period. A change of offset on an enabled carrier applies to the whole
of period n.

Resets
------

Each reset can be asserted alone, at any time, with traffic on every port.
The clocks must run while a reset is asserted, because the functional
registers reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Streams
     - Bus
     - Kept
   * - ``rst_core_n``
     - Every input and output FIFO is emptied on both sides. Input ready
       and output valid fall at the third ``smp_clk`` edge after the
       assertion (the fourth if a synchronizer resolves late) and can rise
       again from the sixth edge after the release.
     - Core resources get ERROR until STATUS.CORE_RESET reads 0.
     - path table, history contents, staged registers
   * - ``rst_smp_n``
     - Every input and output FIFO is emptied on both sides, with the same
       ready and valid rule. The core keeps running. Until the next start
       (see Sample streams) pops write zero without an UNDERRUN flag, and
       lanes drop their outputs without an OVERFLOW flag. The periods under
       way when the reset comes are dropped on every carrier. Apart from
       the samples that leave before the stream stops (see below), every
       carrier's first output after the reset is that of the start's
       period.
     - no effect
     - all core state but the FIFOs
   * - ``hresetn``
     - no effect
     - The slave, the staged registers and the commit request are reset.
     - all core state

* Ready and valid stay high for two or three ``smp_clk`` edges after a reset
  is asserted, and a transfer at those edges completes normally. Each FIFO
  is emptied only after its stream has stopped, so such a sample is dropped
  and no port takes or gives a sample while the FIFO behind it is in reset.
  A sample waiting in an output register is lost when valid falls, and the
  stream resumes with the first sample written after the release. A reset
  pulse of at least 322 ps has this whole effect.
* The first transfer after a release works: the first stream cycle with
  ready high takes a sample, the first bus transfer after ``hresetn`` rises
  is taken, and the first core access after STATUS.CORE_RESET falls is
  served.
* A core access in its wait states when ``rst_core_n`` is asserted ends with
  ERROR. A write that ends this way may or may not have been done.
* A bus transfer in progress when ``hresetn`` is asserted is abandoned. A
  core write that has already been passed to the core is still done.
* ``hresetn`` cancels a pending commit unless the core has already applied
  it at an accepted strobe. Either the commit completes with the values
  staged before the reset, or it is cancelled and the page and active
  configuration stay as they were. No mix of the two can occur. PENDING
  reads 1 after the release until the core has finished or dropped the
  request, so the host then reads PAGE to learn the outcome.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - history write and history read
     - a history bank
     - Never in one cycle, by the schedule of a period. The assertion
       ``bank_conflict`` checks it.
   * - write-back and host write
     - register-file write port
     - The write-back wins. The host write waits, at most one period.
   * - record read and host read
     - register-file read port
     - The record read wins. The host read waits, at most one period.
   * - host read and write-back of the same active-page field
     - register-file entry
     - A host read of a delay or phase that would read the register file in
       the cycle in which the write-back writes that entry does not wait:
       it returns the value written, the advanced one. Any other read
       returns the value before or after that period's advance. Either way
       all 46 bits come from one side. Rates are never written back. Two
       fields of one path read separately may come from different periods.
   * - commit and a period in flight
     - page bit
     - The commit takes effect at the next accepted strobe. Write-backs in
       flight go to their own page.
   * - commit and an early strobe
     - page bit
     - The early strobe is ignored, and the commit waits for the next
       accepted strobe.
   * - ``hresetn`` and a pending commit
     - commit request
     - Completes if the core has applied it, else cancelled (see Resets).
   * - ``rst_core_n`` and a pending commit
     - commit request
     - Stays pending and applies after the release. It puts live the page
       that was inactive when COMMIT was written.
   * - ``rst_core_n`` and a COMMIT write
     - commit request
     - Decided at the ``hclk`` edge after the one that takes the write's
       address phase, from the register that STATUS.CORE_RESET shows: OKAY
       and pending, as in the row above, if it reads the core out of reset
       at that edge; else the two-cycle ERROR, and nothing is requested
       (see Commit).
   * - ``rst_smp_n`` and a period in flight
     - lane outputs
     - A period whose path sum has not ended at the assertion is dropped on
       every carrier, for any legal pulse. One whose sum has ended is
       in the output FIFO, and may leave at the edges before the stream
       stops.
   * - any reset and a stream or bus transfer in flight
     - FIFOs, slave
     - As in Resets.
   * - W1C write and a new event on the same bit
     - sticky flag
     - The new event wins and the flag stays set.
   * - OVERRUN write and an early strobe in the same core cycle
     - overrun count
     - The count is cleared and the early strobe is counted, so it reads 1.
   * - commit and enable or disable
     - carrier enable
     - Applied at the accepted strobe, as in Carrier enable.
   * - sample taken near a strobe
     - input FIFO
     - Counts for that strobe or the next, as in Sample streams.
   * - late sample after an underrun
     - input FIFO
     - Dropped when it arrives, as in Sample streams.
   * - new output sample and a full FIFO
     - output FIFO
     - The new sample is dropped and OVERFLOW set. SATURATE is not set, even
       for a saturated sample.
   * - word 1 write after a word 0 of another field
     - word 0 holding register
     - The field of word 1 is written with the held word 0.
   * - two bus transfers
     - slave
     - Served in order, one at a time.

Lane ports
----------

The lane (``zomba_lane``) is seen only by the top. It is verified in place by
the top-level testbench, and its ports are given here for the top's RTL and
for debugging.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk_core``, ``smp_clk``
     - 1, 1
     - in
     -
     - core and sample clocks, both carry ``scan_clk`` in shift
   * - ``rst_core_n``, ``rst_smp_n``
     - 1, 1
     - in
     - own clock
     - synchronized resets of the core and sample domains. After a sample
       reset the top also holds ``rst_core_n`` low (see below).
   * - ``rst_fifo_core_n``, ``rst_fifo_smp_n``
     - 1, 1
     - in
     - own clock
     - output FIFO reset. Each is low from the assertion of either raw
       reset until two edges of the FIFO side's clock after both are
       released.
   * - ``rec_valid``, ``rec_first``, ``rec_last``, ``rec_path``
     - 1, 1, 1, 4
     - in
     - clk_core
     - record strobe, first and last path of a period, path number
   * - ``rec_delay``, ``rec_bank``, ``rec_gain``, ``rec_phase``
     - 36, 2, 16, 24
     - in
     - clk_core
     - delay u10.26, bank of the oldest tap, gain u1.15, phase u0.24
   * - ``hist_data``
     - 128
     - in
     - clk_core
     - the carrier's four bank outputs, bank b in bits 32b+31 to 32b
   * - ``cfg_enable``, ``cfg_freq``
     - 1, 34
     - in
     - clk_core
     - active enable and frequency offset
   * - ``stat_overflow``, ``stat_clamp``
     - 1, 1
     - out
     - clk_core
     - one-cycle pulses 20 cycles after the ``rec_last`` record, for an
       output sample dropped on a full FIFO and for a saturated output
       sample written into it
   * - ``iq_out_valid``, ``iq_out_data``
     - 1, 32
     - out
     - smp_clk
     - output stream
   * - ``iq_out_ready``
     - 1
     - in
     - smp_clk
     - output stream ready
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     -
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     -
     - the lane's two scan chains

The top drives every lane input but ``hist_data`` from a register, and
``hist_data`` comes straight from the bank outputs. Every lane output comes
from a lane register.

* Records of a period arrive on 16 consecutive cycles with ``rec_valid``
  high, paths 0 to 15 in order, ``rec_first`` with path 0 and ``rec_last``
  with path 15. Two periods are at least one idle cycle apart. While
  ``rec_valid`` is low, ``rec_first`` and ``rec_last`` are low, and the
  other record fields are free.
* ``hist_data`` for a path is valid exactly 10 cycles after that path's
  record, and free in every other cycle.
* ``cfg_enable`` and ``cfg_freq`` change only at an accepted strobe, before
  the period's first record. The lane processes a period when ``cfg_enable``
  is 1 as its ``rec_first`` record arrives.
* After a sample reset the top holds every lane's ``rst_core_n`` low from the
  first ``clk_core`` edge after the assertion until 3 cycles before the
  start's ``rec_first`` record. Every lane drops the periods that it has
  taken at that edge, and none takes a period before the start's.
* ``stat_overflow`` pulses for one cycle for each output sample dropped on
  a full FIFO, and ``stat_clamp`` for each saturated output sample written
  into the FIFO. Both pulse 20 cycles after the period's ``rec_last``
  record, and never in the same cycle. In release 1.1 ``stat_clamp``
  pulsed one cycle earlier, 19 cycles after that record, for every
  saturated sample, written or dropped.
* The output stream follows the same rules as the top's streams.

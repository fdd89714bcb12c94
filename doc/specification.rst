Zomba-FE specification
======================

Zomba-FE is the fading engine of one MIMO link of the channel emulator. It
applies one set of 16 geometric paths to eight component carriers at
61.44 Msps, so that the fading of every carrier comes from the same delays.
It is built in ASAP7 at 1.125 GHz as a top level (``zomba_fe``) that holds
eight hardened copies of one carrier lane (``zomba_lane``), 32 history SRAMs
(``fakeram7_256x32``) and 3 path-state register files (``fakeregfile_32x46``).

This document is the specification of the block. The ports and registers as
seen from outside are in the interface document (``interface.rst``), and the
findings of the design review with their fixes are in ``design_review.rst``.

Operation
---------

Each sample period starts with the timebase strobe, on average every 18.31
core cycles (1125 / 61.44), or 19.53 in the 1.2 GHz grade (1200 / 61.44).

* Each carrier's input stream (``smp_clk``) fills an 8-entry asynchronous FIFO
  in its input buffer. At each accepted strobe every carrier pops one sample
  into its write-data register and writes it into its history one cycle
  before that period's first history read. A carrier whose sample has not
  arrived writes zero and sets its sticky underrun flag (see 'Sample
  numbering').
* The history of carrier k is four 256x32 banks. Sample n goes to bank
  n mod 4 at address (n / 4) mod 256, so any four consecutive samples lie in
  four different banks and are read in one cycle.
* The path engine holds each path's delay, delay rate, gain, phase and phase
  rate in the three register files, in two pages of 16 records. From the
  strobe on it reads one record per cycle, broadcasts it to the lanes,
  advances delay and phase by their rates and writes the record back to the
  page it came from. A fixed number of cycles after each record it issues
  that path's history read.
* Each lane turns the record into a complex coefficient, interpolates its
  carrier's four history samples to the fractional delay, multiplies, and
  adds the product into the path sum. After the 16th path the sum is rounded
  into the lane's output FIFO and leaves on its output stream (``smp_clk``).
* The host writes the inactive page, the frequency offsets and the carrier
  enables over AHB-Lite, then sets the commit bit. At the next accepted
  strobe the pages swap and the new offsets and enables take effect together.

Sample numbering
~~~~~~~~~~~~~~~~

Sample n is the one popped at the n-th accepted strobe after the core reset
(n = 0, 1, ...). All carriers pop at the same strobes, so n is common to all
of them. Period n is the processing that starts at that strobe.

Input samples are numbered per carrier from 0, counting from the last time
the input FIFOs were emptied by a reset. The pop follows two rules, so that
input sample i of every carrier lands in the same history sample:

* Start. After a reset the carriers pop zero, with no underrun flag, until
  every input FIFO holds at least 2 samples (START_LEVEL). The first accepted
  strobe at which the core sees this, strobe S, pops input sample 0 of every
  carrier. From then on, input sample i of every carrier is popped at
  strobe S + i.
* Underrun. If input sample i of a carrier has not arrived by strobe S + i,
  that carrier pops zero and sets its underrun flag. Sample i is dropped when
  it arrives, and the carrier pops sample i + 1 at strobe S + i + 1 as
  usual. A carrier owes at most 1,023 samples in this way.

A sample taken at least 4 ``clk_core`` cycles before the edge that captures
the strobe counts for that strobe, both for the start and for the pop. A
sample taken later counts for that strobe or only for the next one. The
start therefore needs traffic on all eight input streams.

Formats
-------

All values are two's complement (s) or unsigned (u), written as integer bits
and fraction bits. Phases are in turns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Where
   * - Input and output samples, I and Q
     - s16 each, I in bits 31:16, Q in bits 15:0
     - streams
   * - Delay d
     - u10.36 samples
     - register file 0, bits 45:0
   * - Delay rate
     - s30, LSB 2^-36 samples per sample
     - register file 1, bits 45:16
   * - Gain g
     - u1.15
     - register file 1, bits 15:0
   * - Phase
     - u0.28 turns
     - register file 2, bits 45:18
   * - Phase rate
     - s18, LSB 2^-28 turns per sample (0.229 Hz, range +-30 kHz)
     - register file 2, bits 17:0
   * - Frequency offset f
     - s8.26 turns per sample (34 bits)
     - staging and active configuration
   * - Broadcast delay
     - u10.26
     - ``rec_delay[35:0]``
   * - Broadcast phase
     - u0.24 turns (top 24 phase bits)
     - ``rec_phase[23:0]``
   * - Coefficient C
     - s2.15, 18 bits, I and Q
     - lane
   * - Filter output F
     - s18 in sample LSBs, I and Q
     - lane
   * - Path sum
     - s40, LSB 2^-14 sample LSB, I and Q
     - lane

Arithmetic
----------

The reference model (``model/zomba_model.py``) implements this section bit
for bit. ``>>`` is an arithmetic shift right (floor) and ``mod`` is always
non-negative.

Path advance (top)
~~~~~~~~~~~~~~~~~~

The delay range is DMIN = 2.0 to DMAX = 1021.0 samples, whatever ``TAPS`` is.

1. Read delay d, rate r, gain g, phase ph and phase rate pr of the path.
2. d_used = clamp(d, DMIN, DMAX). The clamp sets the path's sticky clamp flag
   when it changes d.
3. Broadcast: ``rec_delay`` = (d_used + 2^9) >> 10, ``rec_phase`` = ph >> 4,
   ``rec_gain`` = g.
4. Write back: d_next = clamp(d_used + r, DMIN, DMAX), which sets the clamp
   flag when it acts; ph_next = (ph + pr) mod 2^28; r, g and pr unchanged.

A record is broadcast with the values read in its period. The values that the
host writes into a page are therefore the ones used in the first period after
that page goes live.

Taps and banks
~~~~~~~~~~~~~~

For broadcast delay D, the integer delay is m = D >> 26 and the fraction is
M = (D >> 10) mod 2^16 (u0.16). In period n the four taps j = 0 to 3 are
samples t_j = n - m - 2 + j: tap 0 (``s[-2]``) is the oldest and tap 3
(``s[+1]``) the newest. The record carries ``rec_bank`` = (n - m - 2) mod 4,
and tap j lies in bank (``rec_bank`` + j) mod 4 at address (t_j / 4) mod 256.
``hist_data[32b+31:32b]`` holds bank b.

A tap reads as zero when its sample was not written since the core reset,
that is when m + 2 - j >= w, where w is the number of samples written so far
in this carrier, counting the one of period n (w saturates at 1024).

Carrier phase (lane ``phase_offset``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. P = f * D, a 70-bit product (s18.52).
2. frac = ((P mod 2^52) + 2^27) >> 28, taken mod 2^24 (u0.24 turns).
3. theta = (``rec_phase`` + frac) mod 2^24.

The host writes the offset with the sign that it wants added, so a carrier
Doppler ratio is applied by writing minus the carrier's offset from the
reference frequency, divided by the sample rate.

Coefficient (lane ``cordic``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x, y are 22-bit signed and z is 25-bit signed.

1. q = theta >> 22 (quadrant), z0 = theta mod 2^22.
2. x0 = (g * 39797 + 2^13) >> 14, y0 = 0.
3. For i = 0 to 17: if z >= 0 then x' = x - (y >> i), y' = y + (x >> i),
   z' = z - A[i]; else x' = x + (y >> i), y' = y - (x >> i), z' = z + A[i].
   A[i] = round(atan(2^-i) / (2 pi) * 2^24), round half away from zero.
4. Quadrant: q = 0 gives (x, y); 1 gives (-y, x); 2 gives (-x, -y);
   3 gives (y, -x).
5. C_i = (x_q + 2) >> 2 and C_q = (y_q + 2) >> 2 (s2.15).

The table A, for i = 0 to 17: 2097152, 1238021, 654136, 332050, 166669,
83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20.

Interpolation coefficients (lane ``fd_coeff``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a = M, b = 2^16 - M, c = 2^17 - M, e = 2^16 + M (all as integers):

* p_ab = (a * b) >> 16, p_eb = (e * b) >> 16, p_ae = (a * e) >> 16.

``TAPS`` = 4 (Lagrange, nodes +1, 0, -1, -2; coefficients s1.16, 18 bits):

* H[+1] = -(((p_ab * c) >> 16) * 43691 >> 18)
* H[0] = ((p_eb * c) >> 16) >> 1
* H[-1] = ((p_ae * c) >> 16) >> 1
* H[-2] = -(((p_ae * b) >> 16) * 43691 >> 18)

``TAPS`` = 3 (nodes +1, 0, -1): H[+1] = -(p_ab >> 1), H[0] = p_eb,
H[-1] = p_ae >> 1, H[-2] = 0.

``TAPS`` = 2 (linear): H[0] = b, H[-1] = a, H[+1] = H[-2] = 0.

In every product above the multiplication happens before the shift, and the
negation after it.

Filter and path sum (lane ``fd_filter``, ``path_mac``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. F = (sum over the taps of H[k] * s[k] + 2^15) >> 16, I and Q apart
   (18-bit signed; the taps' samples are s16).
2. Product: P_i = F_i C_i - F_q C_q and P_q = F_i C_q + F_q C_i; then
   p = (P + 1) >> 1 for each.
3. Path sum: on the record with ``rec_first`` the sum is p, otherwise the sum
   plus p, 40 bits.
4. After the record with ``rec_last``: y = (sum + 2^13) >> 14, saturated to
   s16. A sample in which I or Q saturates sets SATURATE if it is written
   into the output FIFO (see 'Output FIFO').

Output sample n of an enabled carrier is y for period n.

Timing of a period
------------------

The strobe is registered at the port (cycle 0 is the edge that captures it)
and accepted in the sequencer. A strobe is a rising edge of
``timebase_strobe``. A strobe that comes fewer than 17 cycles after the last
accepted one is counted as an overrun and ignored. The table below gives the
offset of each step from the accepted strobe, in ``clk_core`` cycles, for
path p (0 to 15).

.. list-table::
   :header-rows: 1

   * - Offset
     - Step
   * - 0
     - strobe port register
   * - 1
     - rising-edge register
   * - 2
     - acceptance (``period_start``) or overrun pulse, sample count
   * - 3
     - page swap and active configuration, sequencer start, pop registered in each input buffer
   * - 4
     - popped sample (or zero and the underrun pulse) in the input buffer's sample register
   * - 4 + p
     - register-file read address for path p
   * - 5 + p
     - register-file read
   * - 6 + p
     - register-file data register
   * - 7 + p
     - delay clamp and first half of the rounding
   * - 8 + p
     - record register (``rec_valid``), first half of the advance
   * - 9 + p
     - tap and bank stage, second half of the advance
   * - 10 + p
     - write-back register, clamp of the advanced delay
   * - 11 + p
     - register-file write
   * - 15
     - history write command in the address register
   * - 16
     - per-carrier copy of the write and write-data register
   * - 17
     - bank write of sample n
   * - 16 + p
     - history read-address register
   * - 17 + p
     - per-carrier address copy
   * - 18 + p
     - bank read, ``hist_data`` at the lane ports
   * - 19 + p
     - lane input register
   * - 26 + p
     - lane path-sum register
   * - 42
     - rounding register of the lane
   * - 43
     - output FIFO write pointer and word enable, ``stat_overflow`` or
       ``stat_clamp``
   * - 44
     - output FIFO word

The exact count from the history read-address register to the path-sum
register is 10 cycles (at most 12 is allowed): address register (0), per-carrier
address copy (1), bank read (2), lane input register (3), byte products
(4), tap sums (5), combination and rounding (6), complex multiply (7, 8),
product register (9) and sum
(10). The history write of period n comes one cycle before its first read,
and the next write comes after the last read of period n, so no bank sees a
write and a read in one cycle.

A sample period is 18.31 ``clk_core`` cycles on average at 1.125 GHz
(9,375 cycles for 512 samples) and 19.53 at 1.2 GHz (10,000 for 512). Every
offset above counts in cycles from the accepted strobe and is the same at
both grades. Two periods overlap, and the shortest strobe interval of 17
cycles, which is counted in cycles at both grades, keeps the write of
period n + 1 (cycle 34 at the earliest) after the last read of period n
(cycle 33). Because the interval is counted in cycles, its time differs
between the grades: 15.11 ns at 1.125 GHz and 14.17 ns at 1.2 GHz. A strobe
14.5 ns after the last accepted one is accepted at 1.2 GHz. At 1.125 GHz it
is an overrun, unless the accepted strobe rose less than 0.28 ns before the
edge that sampled it, since the later one is then sampled 17 cycles after. The 4-cycle rule of 'Sample numbering' is 3.56 ns and
3.33 ns likewise.

The path engine's record register and its history read-address register are
8 cycles apart. With the per-carrier address copy and the bank read, at the
lane's ports ``hist_data`` for a path is therefore valid exactly 10 cycles
after the path's record (``rec_valid`` high). The lane
delays only the fraction and bank of the record to meet the samples, and the
coefficient path (carrier phase and CORDIC) has 13 cycles from the lane's
record register to the complex multiply.

Lane ports
----------

Every lane port but the output stream is on the north edge. Inputs from the
top come from top registers, except ``hist_data``, which comes straight from
the bank outputs, and every lane output comes from a lane register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``smp_clk``
     - in
     -
     - core and sample clocks (``scan_clk`` on both in mode shift)
   * - ``rst_core_n``, ``rst_smp_n``
     - in
     - own clock
     - synchronized resets of the core and sample domains, synchronous inputs.
       After a sample reset the top also holds ``rst_core_n`` low, from the
       first ``clk_core`` edge after the assertion until two cycles after the
       start's pop (see Resets)
   * - ``rst_fifo_core_n``, ``rst_fifo_smp_n``
     - in
     - own clock
     - output FIFO reset, in the FIFO side's clock. Each is low from the
       assertion of either raw reset until two edges of the FIFO side's
       clock after both are released. The lane stops the stream first and
       holds the FIFO's core side until its sample side has been reset.
   * - ``rec_valid``, ``rec_first``, ``rec_last``, ``rec_path[3:0]``
     - in
     - clk_core
     - record strobe, first and last path of a period, path number
   * - ``rec_delay[35:0]``, ``rec_bank[1:0]``, ``rec_gain[15:0]``, ``rec_phase[23:0]``
     - in
     - clk_core
     - broadcast delay, bank of the oldest tap, gain, reference phase
   * - ``hist_data[127:0]``
     - in
     - clk_core
     - the carrier's four bank outputs, bank 0 in bits 31:0, valid 10 cycles
       after the record
   * - ``cfg_enable``, ``cfg_freq[33:0]``
     - in
     - clk_core
     - active carrier enable and frequency offset. They change at offset 3
       of an accepted strobe, while the last records of the previous period
       may still arrive. The lane takes the enable and the offset only with
       an accepted first record, keeps the gate open on its period flag
       until the period's last record, and drains from the last record
       taken
   * - ``stat_overflow``, ``stat_clamp``
     - out
     - clk_core
     - one-cycle pulses for an output sample dropped on a full FIFO and
       for a saturated output sample written into it. Both come 20 cycles
       after the ``rec_last`` record (offset 43), never together.
   * - ``iq_out_valid``, ``iq_out_ready``, ``iq_out_data[31:0]``
     - out, in, out
     - smp_clk
     - output stream
   * - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - scan_clk
     - test ports; ``scan_out`` is tied low in the RTL and driven once scan
       is inserted

A lane processes a period when ``cfg_enable`` is 1 as that period's
``rec_first`` record arrives, and then writes exactly one output sample
for it. A disabled lane writes nothing, and no partial sum or record in
flight survives a disable and enable: the first output after an enable is a
whole period. The clock gate at the lane's ``clk_core`` root is open while
the carrier is enabled, a period is still in the pipeline (up to 21 cycles
after its last record) or a reset of the core logic or the output FIFO's
core side is active. Beside it, each pipeline stage, the path sum and each
output FIFO word have gates of their own (section 'Lane clock gates'). The
output FIFO
has 8 entries ahead of the stream's output register, so a stalled stream
holds 9 samples.

Output FIFO
~~~~~~~~~~~

The core side of the output FIFO registers the rounded sample's flags, the
write pointer and the word enables on the lane's gated ``clk_core`` branch.
``sample_q`` and the eight words load through gates of their own on the free
``clk_core``. Every register below but ``sample_q`` and ``storage`` is reset
by the FIFO's core-side run flag (``fifo_core_run``, which is
``rst_fifo_core_n`` inside ``output_fifo``). The offsets are those of
'Timing of a period'.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
     - Offset
   * - ``write_q``
     - ``sum_done & write_allowed``
     - 42
   * - ``sample_q``
     - the rounded sample, loaded only when ``sum_done`` is 1
     - 42
   * - ``sample_clamp``
     - ``sum_done & write_allowed & (result_i[16] | result_q[16])``
     - 42
   * - ``stat_overflow``
     - ``write_q & full``
     - 43
   * - ``stat_clamp``
     - ``write_q & !full & sample_clamp``
     - 43
   * - ``word_enable_q[w]``
     - ``write_q & !full & (write_binary[2:0] == w)``
     - 43
   * - ``storage[w]``
     - ``sample_q``, loaded only when ``word_enable_q[w]`` is 1
     - 44

The write is decided at the edge after ``write_q`` rises. If the FIFO is not
full, the write pointer moves at that edge and the enable of the word under
it is set, and the word takes ``sample_q`` one edge later. ``sample_q`` holds
from one sum to the next, which is at least 17 cycles later. If the FIFO is
full, the sample is dropped and pulses ``stat_overflow`` alone, saturated
or not, so a lane never pulses both flags for one sample and the host can
tell a clipped output from a lost one. This rule holds from release 1.1.1
on, where metal revision 1 built it from spares on the base layers of 1.1,
and is part of the RTL from the base of release 1.2. In releases 1.0 and 1.1
the flag of the saturated sample drove the ``stat_clamp`` port directly, one
cycle after ``sum_done`` and ahead of the full check, so a dropped saturated
sample pulsed both flags.

The words cross to ``smp_clk`` unsynchronized, behind the Gray write pointer.
The sample side reads a word only after the moved pointer has passed its two
synchronizer flops, so at least two ``smp_clk`` periods (8.1 ns) after the
pointer moved. With nothing ahead of it, valid rises at the third
``smp_clk`` edge after the pointer moved, or the fourth if a synchronizer
flop resolves late. The word lands one ``clk_core`` period (0.89 ns, or
0.83 ns in the 1.2 GHz grade) after the pointer, and the crossing bound
holds it to one more, so it is stable long before the read. The assertion ``no_read_of_loading_word`` fails any read of
a word whose enable is set. A word is written again only after the read
pointer has passed it and crossed back to ``clk_core``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
   * - clocks
     - ``clk_core``, ``smp_clk``, ``hclk``, ``scan_clk``
     -
     - north
   * - resets
     - ``rst_core_n``, ``rst_smp_n`` (asynchronous assertion), ``hresetn``
       (synchronous to ``hclk``)
     -
     - north
   * - AHB-Lite
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - hclk
     - north
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - scan_clk
     - north
   * - input streams
     - ``iq_in_valid[7:0]``, ``iq_in_ready[7:0]``, ``iq_in_data[255:0]``
       (carrier k in bits 32k+31 to 32k, I in the upper half)
     - smp_clk
     - south
   * - strobe
     - ``timebase_strobe``
     - clk_core
     - south
   * - output streams
     - ``iq_out_valid[7:0]``, ``iq_out_ready[7:0]``, ``iq_out_data[255:0]``
     - smp_clk
     - south

South edge order, west to east: the input group of carrier 0 (valid, ready,
data) to carrier 7, then the strobe, then the output groups of carrier 7 down
to carrier 0. Every stream output and ``hreadyout``, ``hresp`` and ``hrdata``
come straight from a register, stream ready and valid included.

Streams follow valid/ready: a sample moves in a cycle of ``smp_clk`` in which
both are high. An input stream is ready while its FIFO has room and the
stream is not stopped by a reset (see Resets). Input buffers accept and pop
samples whatever the carrier enable is, so the history of a disabled carrier
stays current.

Register map
------------

AHB-Lite accesses are 32-bit words (``hsize`` = 2, aligned); any other size,
an unmapped address or a refused write gets a two-cycle ERROR response.
Registers are in the ``hclk`` domain unless marked core; an access to a core
resource, or a write of 1 to CTRL.COMMIT, while the core domain is in reset
gets ERROR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - R
     - 0x5A4F_1300: bits 15:8 the base-layer release, bits 7:0 the metal
       revision (see below)
   * - 0x004
     - CTRL
     - R/W
     - bit 0 COMMIT: write 1 to request a commit; reads 1 while it is pending
   * - 0x008
     - STATUS
     - R
     - bit 0 commit pending, bit 1 active page, bit 2 core domain in reset,
       bit 3 sample domain in reset
   * - 0x00C
     - UNDERRUN
     - R/W1C (core)
     - bits 7:0 sticky underrun flag per carrier
   * - 0x010
     - OVERFLOW
     - R/W1C (core)
     - bits 7:0 sticky output overflow per carrier
   * - 0x014
     - SATURATE
     - R/W1C (core)
     - bits 7:0 sticky per carrier, a saturated output sample was written
       into the output FIFO
   * - 0x018
     - CLAMP
     - R/W1C (core)
     - bits 15:0 sticky delay clamp per path
   * - 0x01C
     - OVERRUN
     - R/W1C (core)
     - bits 15:0 count of ignored early strobes (saturating); any write
       clears it
   * - 0x020
     - ENABLE
     - R/W (staged)
     - bits 7:0 carrier enables, applied at the commit
   * - 0x040 + 8k
     - FREQ_LO k
     - R/W (staged)
     - bits 31:0 of carrier k's frequency offset
   * - 0x044 + 8k
     - FREQ_HI k
     - R/W (staged)
     - bits 1:0 are bits 33:32 of the offset
   * - 0x200 + 32p + 8f + 4w
     - PATH (inactive page)
     - R/W (core)
     - path p, field f (0 delay, 1 rate and gain, 2 phase and phase rate),
       word w (0: bits 31:0, 1: bits 45:32)
   * - 0x400 + 32p + 8f + 4w
     - PATH (active page)
     - R (core)
     - as above, from the live page; writes get ERROR

Writes to ENABLE, FREQ and the inactive page while a commit is pending get
ERROR. A path-table field is written as word 0 then word 1: word 0 is held,
and the write of word 1 writes all 46 bits. A read of word 0 captures all 46
bits of the field and returns bits 31:0; a read of word 1 returns bits 45:32
of the last capture. Core resources add wait states (``hreadyout`` low) while
the request crosses to ``clk_core``, takes a free register-file cycle and
returns; the wait is at most one sample period plus the crossings. A host
read of a delay or phase that meets the write-back of its entry, in the
cycle of the register file's write, takes the written value, all 46 bits,
and does not wait. The three files share one read enable, so a rate read
may read the delay and phase files at an entry that they write in that
cycle; it leaves their undefined data unused.

The ID register names the device (0x5A4F in bits 31:16), the base-layer
release (bits 15:8, in binary-coded decimal) and the metal revision (bits
7:0). Each bit of the metal revision comes from a tie cell of its own, placed
beside the host interface's spare cells, so that a metal-only change can
invert any bit through a spare inverter. The bit's tie-low cell then drives
a spare inverter beside it, and the inverter drives the bit's loads. Software
reads the whole register to learn which SATURATE rule holds (see 'Output
FIFO'). Each release reads:

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - Note
   * - 1.0
     - 0x5A4F_0100
     - before the field existed, bits 7:0 were a constant
   * - 1.1
     - 0x5A4F_1100
     - base layers of 1.1, metal revision 0
   * - 1.1.1
     - 0x5A4F_1101
     - base layers of 1.1, metal revision 1, SATURATE only for written
       samples
   * - base of 1.2
     - 0x5A4F_1200
     - base layers of 1.2, metal revision 0, SATURATE only for written
       samples in the RTL
   * - metal-only change n on the 1.2 base
     - 0x5A4F_12nn
     - the change sets the revision to n (1 to 255)
   * - base of 1.3, both grades
     - 0x5A4F_1300
     - base layers of 1.3, metal revision 0, so that a metal change on
       1.3 never reads like one on release 1.2
   * - metal-only change n on the 1.3 base
     - 0x5A4F_13nn
     - the change sets the revision to n (1 to 255)

Commit
~~~~~~

The host side reads the core reset from one register in ``hclk``, behind
the reset synchronizer of ``rst_core_n`` in ``hclk``, which takes the
synchronizer's asynchronous assertion at a single edge. The AHB slave's
decisions, its synchronizers of the commit handshake, the host bridge and
STATUS.CORE_RESET all read that register, so every flop that decides one
transfer, the response and the request alike, sees the reset at the same
edge. A write of 1 to COMMIT while no commit is pending, decoded at an edge
at which that register reads the core out of reset, gets OKAY and sets the
commit pending, and the slave takes the page that is inactive then, from its
copy of STATUS.PAGE, as the commit's page. It holds that page with the staged values while the
commit is pending. At the next accepted strobe the commit's page becomes
active and the staged ENABLE and FREQ values become the active
configuration for that period and every later one, then the pending bit
clears. A commit still pending across ``rst_core_n`` applies at the first
accepted strobe after the release in the same way, so it puts live the page
that the host wrote although the reset has made page 0 active. The record
reads of that period come from the new page. Write-backs of the previous
period that are still in flight go to the page they came from. A write of 1
decoded while that register reads the core in reset is refused with the
two-cycle ERROR and requests nothing, since the core could only take it after
the release. Every request that the slave passes to the core is refused in
the same way: core registers and path words through the bridge, and the
commit.

Resets
------

``rst_core_n`` and ``rst_smp_n`` are asserted asynchronously and released
through two-flop reset synchronizers, one for each raw reset in each clock
that uses it. ``hresetn`` is a synchronous input of the ``hclk`` domain.
Functional registers use synchronous resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the sequencer, sample count, history write pointer, active
       configuration (page 0, carriers disabled, offsets zero), sticky core
       flags, overrun count and every lane's core logic. Empties every input
       and output FIFO on both sides, as in the stream rule below.
       Register-file and bank contents are kept. Core accesses from AHB get
       ERROR.
   * - ``rst_smp_n``
     - Empties every input and output FIFO on both sides, as in the stream
       rule below; the core domain keeps running. Until the next start, pops
       write zero without an underrun flag, and lanes drop their outputs
       without an overflow flag. One register in ``clk_core``, set by the
       sample reset and cleared two cycles after the start's pop, holds the
       core logic of every lane in reset. It is set at the first
       ``clk_core`` edge after the assertion, so every period that the
       lanes have taken is dropped at that edge in all of them, for any
       legal pulse. No lane takes a period before the start's, which is
       every carrier's first output. While the register is set each lane's
       root clock gate is open, as in any reset of its core logic.
   * - ``hresetn``
     - Resets the AHB slave, the staging registers and the commit request.
       A commit that the core domain has already taken completes; otherwise
       it is cancelled. Core state is kept.

Stream ready and valid are registers and change only at ``smp_clk`` edges.
Each FIFO takes either reset through two more flip-flops in ``smp_clk``, so
that the stream stops first and the FIFO is emptied after it:

* Ready and valid fall at the third ``smp_clk`` edge after the reset is
  asserted (the fourth if the first flop resolves late). A transfer at that
  edge or before it completes, and the sample is then dropped by the FIFO
  reset.
* The FIFO's sample side is cleared from the next edge on. Its core side
  follows into reset once the sample side's reset has crossed to
  ``clk_core``, and leaves it only after the sample side is running again.
* The sample side leaves reset 3 ``smp_clk`` edges after the synchronized
  release, and ready (with room) and valid (with a sample) can rise at the
  edge after that, the 4th edge after the synchronized release and the 6th
  after the raw release.

No port therefore takes or gives a sample while the FIFO behind it is in
reset, and any legal reset pulse empties both sides of every FIFO. A legal
pulse of ``rst_core_n`` or ``rst_smp_n`` is one no shorter than the shortest
pulse that the interface gives in 'Resets', which clears every flop of every
reset synchronizer that takes it (the integration notes, 'Resets', give its
source in the library).

Each lane still brings its output FIFO's run flag into ``clk_core`` through
a synchronizer of its own, and writes no sum before that flag is up. After a
sample reset the flag is up within 4 ``smp_clk`` edges and 3 ``clk_core``
cycles of the synchronized release, as early as the input FIFOs' pointers
can show their first two samples. The start's path sum comes at least 42
cycles after the start's strobe, so every lane is writing by then, whichever
edge its synchronizer resolves at. The lane's assertion
``sum_meets_writable_fifo`` and the bench's monitor of every lane's path sums
(``tb/lane_sum_monitor.sv``) check in every bench run that no path sum finds
the FIFO refusing the write or still held in reset, except in the cycle in
which a reset is asserted, so the lanes' own FIFO states never decide which
period is written. Which of the samples already in an output FIFO leave
before the stream stops is still decided by each lane's first flop of the
stop (section 'Known limits of the reset rules').

Known limits of the reset rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases are outside the rules above and are not repaired in this
release.

* Each FIFO's sample side takes the assertion into its own first flop of
  the stop, which samples the asynchronous reset. A sample whose path sum
  ended just before a sample reset is in the output FIFO, and whether it
  leaves before the stream stops is decided by that flop, lane by lane. At
  an assertion near an ``smp_clk`` edge one carrier can give one sample more
  before the gap than another. A shared first flop in the top, whose output
  every FIFO takes at its next edge, would make the stop one decision, at
  the cost of one more edge before ready and valid fall.
* From a sample reset until the start each lane's root clock gate is open,
  as in any reset of its core logic, so a lane draws clock power while the
  input streams are held. The power figures are of the workload, not of
  that state.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domains
   * - ``clk_core``
     - 0.8889 ns (0.83333 ns in the 1.2 GHz grade)
     - path engine, history, every lane's datapath
   * - ``smp_clk``
     - 4.0690 ns
     - input buffers (top), output FIFOs (lanes)
   * - ``hclk``
     - 2.5 ns
     - AHB slave and registers
   * - ``scan_clk``
     - 10 ns
     - every scan flip-flop in mode shift

The three functional clocks are asynchronous to each other. Each has an
on-chip clock controller near its port: a glitch-free switch that gives
``scan_clk`` while ``scan_mode`` and ``scan_en`` are 1 and, after ``scan_en``
falls with ``scan_mode`` at 1, exactly two pulses of the functional clock.
``scan_mode`` is static during test and 0 in functional operation. Lanes
have no ``scan_clk`` port: in mode shift their ``clk_core`` and ``smp_clk``
ports carry ``scan_clk``.

Scan chains 2k and 2k+1 at the top run through lane k's two chains, and
chains 16 and 17 hold the top's own flip-flops. Reset synchronizers, the
clock controllers and the first stages of synchronizers are not scanned.
Spare flip-flops join no chain.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Beside the clock controllers and the input buffers' storage gates, the top
clocks its memories and the registers that load rarely through clock gates.
Every gate is an instance of ``zomba_clock_gate`` in the RTL, never one that
synthesis infers. Its enable comes straight from one register of the gate's
own clock, and its test enable is ``scan_en``, so it is open throughout the
shift. Where a load condition is combinational, the enable register
computes it one cycle ahead. The gates and their enables (paths from
``zomba_fe``, k the carrier and b the bank):

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Enable register
     - Clocks
   * - ``gen_carrier[k].u_history.gen_bank[b].u_bank.u_clock_gate``
     - 32
     - ``copy_enable[b]``, which also drives ``ce_in``
     - the bank's ``clk`` pin
   * - ``u_path_engine.u_<file>_file.u_read_gate``, file delay, rate and
       phase
     - 3
     - ``read_enable``, equal to ``read_record | read_host``, which also
       drives ``ren_in``
     - the file's ``rclk`` pin
   * - ``u_path_engine.u_<file>_file.u_write_gate``
     - 3
     - ``write_delay``, ``write_rate`` or ``write_phase``, which also drives
       ``wen_in``
     - the file's ``wclk`` pin
   * - ``gen_carrier[k].u_history.u_stage_gate``
     - 8
     - ``hist_write_early`` of the path engine, ``hist_write`` one cycle
       ahead
     - ``write_stage`` (32)
   * - ``gen_carrier[k].u_history.u_write_data_gate``
     - 8
     - ``hist_write``
     - ``write_data`` (32)
   * - ``u_core_regs.u_config_gate``
     - 1
     - ``config_load``, set at each accepted strobe (``period_start`` one
       cycle ahead) and while ``rst_core_n`` is low
     - ``active_page``, ``cfg_enable``, ``cfg_freq`` (281)
   * - ``u_core_regs.u_request_gate``
     - 1
     - ``core_req_valid``
     - ``host_rf_write``, ``host_rf_page``, ``host_rf_field``,
       ``host_rf_path`` (8)
   * - ``u_path_engine.u_host_data_gate``
     - 1
     - ``data_host``
     - ``host_rf_rdata`` (46)
   * - ``u_host_bridge.u_response_gate``
     - 1
     - ``core_resp_valid``
     - ``response_rdata`` (46)
   * - ``u_host_bridge.u_request_gate`` (``hclk``)
     - 1
     - ``bridge_load`` of the AHB slave, high in the states DECODE and
       CORE_START
     - ``request_write``, ``request_addr``, ``request_wdata`` (59)

The function is unchanged for these reasons:

* A bank acts only at an edge with ``ce_in`` high, and a register file reads
  or writes only with ``ren_in`` or ``wen_in`` high. The gate and the pin
  take the same register, so the macro sees exactly the edges at which it
  acted before.
* ``write_stage`` loads at the edge before ``hist_write`` rises and
  ``write_data`` at the edge before the bank write, the two edges at which
  the sample written was taken when both loaded every cycle. A sample
  register cleared by a FIFO reset between the pop and the write is
  therefore written exactly as before. An enable taken from the pop would
  not give that.
* The configuration, request and read-data registers keep their own load
  conditions where the gate's register opens more often than they load
  (``commit_apply`` under ``config_load``, ``bridge_start`` under
  ``bridge_load``), and the other gates open exactly when their registers
  loaded. Assertions check that each gate is open at every load.
* ``config_load`` is set while ``rst_core_n`` is low, so the gate opens from
  the second edge at which a register sees the reset. The synchronizer
  asserts ``rst_core_n`` at once, so a short reset can reach a register at
  one edge only. The configuration registers therefore also reset at the
  edge after ``rst_core_n`` rises, from ``config_reset_n``, a copy of the
  reset one edge late; no commit can apply at that edge (assertion
  ``config_reset_after``). Between the first reset edge and the gated one
  they may still hold the old configuration. Every user is then in reset as
  well: the lanes on their own synchronizers of the same reset,
  ``rec_valid`` and ``core_req_valid``, and the ``hclk`` copy of the page,
  held at zero until two ``hclk`` edges after the release.
* Two more gates were built and measured, and taken out again (runs/32):
  one for each address copy, enabled one cycle ahead of its bank, and one
  for each register file's read-data register. Their gates and enable
  registers drew more than the clock pins they stopped (0.18 mW against
  0.09 mW for the 32 address gates), so the address copies and the read
  data load every cycle.

The registers below keep their load enables on the ungated clock:

* The AHB slave's registers reset by ``hresetn`` and the staging registers,
  which the ``hresetn`` clear reaches at the first edge of the reset.
  ``hresetn`` is a synchronous port that can be low for one edge only, so
  no register can open a gate ahead of it without a change of function.
* ``core_req_write``, ``core_req_addr``, ``core_req_wdata`` and the bridge's
  ``resp_rdata``. They load on the output of a synchronizer whose first stage
  is not visible to the bridge, so no register gives their load one cycle
  ahead.
* ``core_resp_rdata`` and ``overrun_count``. A register ahead of their loads
  would need the next state of registers in the path engine and the bridge.

The 38 macro clock pins hang below their gates, so the macro clock branch
(MACRO_EARLY, see 'Skew schedule') ends at the clock pins of the 38 gates
and each gate drives one macro pin. The offset is still measured at the
macro pins, through the gate. The enables of these gates (``copy_enable``,
``read_enable`` and the write flags) lose the offset from their setup, as
the other register-to-macro paths do. The data, address and host gates hang
on the register tree.

Placement builds the ``scan_en`` tree once the chains are stitched, of
``BUFx4_ASAP7_75t_R`` over clusters of at most 48 enable pins, and keeps it
from setup repair, which reads the enable as constant in mode func. The
placed lane's tree is 84 buffers and 8.5 um2, and the top's 294 buffers
(runs/29).

Lane clock gates
~~~~~~~~~~~~~~~~

The lane gate (``u_clock_gate``) gives ``clk_gated`` to the record register,
the tags and every other control register. Below the free ``clk_core`` root
and beside it, 26 more gates clock the datapath only where it takes a new
value. Every gate is an instance of ``zomba_clock_gate`` in the RTL, none is
inferred in synthesis, and each has ``scan_en`` on its test enable, so that
it is open in shift. Each enable but the lane gate's comes straight from one
register, and every one of those registers is reset, so no gate enable is
unknown after reset.

A datapath register is at depth d when it takes a record d cycles after the
record register (depth 0: ``delay_q``, ``bank_q``, ``gain_q``, ``phase_q``
and ``tag_q[0]``). The depth follows the data, not the stage comments of a
unit. ``fraction_q3`` in ``fd_coeff``, for example, takes ``fraction_q2`` and
is at depth 3. The stage gate of depth d is enabled by the valid register
that the record reaches one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - ``u_clock_gate``
     - ``gate_enable``
     - record register, ``freq_q``, ``tag_q``, ``path_mac`` control and
       ``sum_done``, output FIFO core side but ``sample_q`` and ``storage``
   * - ``g_stage_gate[1]``
     - ``tag_q[0][2]``
     - ``phase_offset`` and ``gain_scale`` stage 1, ``fd_coeff`` stage 1,
       ``u_bank_delay.stage[0]``
   * - ``g_stage_gate[2]``
     - ``tag_q[1][2]``
     - ``phase_offset`` and ``gain_scale`` stage 2, ``fd_coeff`` stage 2,
       ``u_bank_delay.stage[1]``
   * - ``g_stage_gate[3]``
     - ``tag_q[2][2]``
     - ``theta``, ``magnitude_q``, ``p_ab_q``, ``p_eb_q``, ``p_ae_q``,
       ``fraction_q3``, ``u_bank_delay.stage[2]``
   * - ``g_stage_gate[d]``, d = 4 to 8
     - ``tag_q[d-1][2]``
     - CORDIC stage d - 3, ``fd_coeff`` registers of depth d,
       ``u_bank_delay.stage[d-1]``
   * - ``g_stage_gate[9]``
     - ``tag_q[8][2]``
     - CORDIC stage 6, ``tap_coef_q``, ``tap_bank_q``
       (``u_bank_delay.stage[8]``)
   * - ``g_stage_gate[d]``, d = 10 to 12
     - ``tag_q[d-1][2]``
     - CORDIC stage d - 3, ``fd_filter`` stage d - 9 (``hist_q`` and the
       rotated coefficients, byte products, tap sums)
   * - ``g_stage_gate[13]``
     - ``tag_q[12][2]``
     - ``coef_i``, ``coef_q``, ``filtered_i``, ``filtered_q``
   * - ``g_stage_gate[14]``
     - ``tag_q[13][2]``
     - ``path_mac`` partial products (``low_q``, ``high_q``)
   * - ``g_stage_gate[15]``
     - ``u_path_mac.valid_q[0]``
     - ``real_q``
   * - ``g_stage_gate[16]``
     - ``u_path_mac.valid_q[1]``
     - ``rounded_i_q``, ``rounded_q_q``
   * - ``u_sum_gate``
     - ``u_path_mac.valid_q[2]``
     - ``sum_i``, ``sum_q``
   * - ``u_output_fifo.u_sample_gate``
     - ``sum_done``
     - ``sample_q``
   * - ``u_output_fifo.g_word[w]``, w = 0 to 7
     - ``word_enable_q[w]``
     - ``storage[w]``

With ``TAPS`` = 2 or 3, the coefficient registers and their delay line take
the stage gates of their depths in the same way.

A register behind a stage gate takes a new value only with a record, and
holds it otherwise. No output changes, because no register reads a stage
without the record that loaded it. The path sum has no load enable of its
own: its gate is the load enable, so its loop is the register, the clear's
AND and the adder.

The valid registers that enable the gates stay on ``clk_gated``, since a
register clocked only while its own value is 1 would never clear. The lane
gate must therefore be open in every cycle in which one of those enables is
set. The last of them, ``word_enable_q``, clears 20 cycles after the last
record is taken, the same edge at which ``stat_overflow`` and ``stat_clamp``
clear. The drain count (``DRAIN_CYCLES``) is 21, which keeps the lane gate
open one cycle beyond that edge. An assertion in the lane fails when a stage,
sum, sample or word enable is set while the lane gate is closed, and with
the count at 19 it fails the bench.

Floorplan
---------

The floorplan follows the data flow from south to north: the streams at the
south edge, the row of lanes, the history banks above their lanes, and the
path engine with the bus and clock logic at the north edge. The sizes below
are planned from the cell estimate and will be replaced by the areas of the
first synthesis.

Lane
~~~~

* Cells: 28,000 placed instances at about 0.12 um2 each, scan flip-flops
  included, give about 3,400 um2.
* Core: at the specified 58% utilization, 3,400 / 0.58 gives about
  5,900 um2.
* Outline: about 58 um wide and 102 um tall (5,916 um2, aspect ratio 1.76).
  Every copy is placed in orientation R0.

The eight lanes in one row set the width of the die, so a narrow, tall lane
keeps the die near the required 2.5 to 1. A square lane of the same area
(77 um) would give a die about 3.6 times as wide as it is tall. The north
edge of the lane carries 262 pins (128 of them ``hist_data``) and the south
edge the 34 pins of the output stream. The lane routes on M1 to M6, with M1
and M2 rails, M5 and M6 straps and its supply pins on M6.

Top
~~~

Eight lanes of 58 um and seven channels of 12 um make 548 um, and 6 um at
each side gives a die 560 um wide. From south to north:

.. list-table::
   :header-rows: 1

   * - Strip
     - Height
     - Contents
   * - south
     - 30 um
     - stream pins, port registers, input buffers below their lanes, the
       strobe register at the middle of the edge, and the output streams
       from each lane's south edge to their pins, routed east and west
       below M7
   * - lanes
     - 102 um
     - the eight lanes, carrier 0 at the west. The top routes only M7 over
       them, north to south.
   * - history
     - 60 um
     - the four banks of carrier k above lane k: 42 um of macro, 12 um
       clear of the lane's north edge and 6 um below the north strip
   * - north
     - 30 um
     - AHB slave, registers and synchronizers near their pins, the clock
       controllers near the clock pins, and the path engine with its three
       register files (6.08 by 16.8 um each) at the middle, so that the
       record and address wires reach both ends equally

The strips add up to 222 um, and the die is 224 um tall, 560 by 224 um in
all (2.5 to 1).

The history band gives each carrier a column of 70 um (560 / 8). A
``fakeram7_256x32`` is 8.36 um wide and 42 um tall with all its pins on the
west edge (M4), so the four banks of a column leave 9.1 um of channel west of
each bank. That channel holds the carrier's address copies and write-data
registers, and the bank outputs run straight down from it into the lane's
north edge. No macro sits over a lane, and no lane edge is closer than 12 um
to a macro.

The south edge carries 545 pins, about one every micron, and the north edge
131. The top grid has M7 straps over the whole die, fed from the chip's M8
straps, above the lanes' own grids.

The south pins are placed at computed positions. The north pins and every
lane pin stand at the places that the pin placer gave release 1.2, which
the floorplans read from ``flow/pins_zomba_fe.csv`` and
``flow/pins_zomba_lane.csv``. Left to the pin placer, they moved with every
netlist, so a new synthesis gave other pins (runs/50).

As built
~~~~~~~~

The first synthesis replaced the planned sizes (runs/01 and runs/02), and the
outline was fixed at RTL freeze:

* Lane: 26,918 cells and 3,805 um2 from synthesis at ``TAPS`` = 4. The
  outline is fixed at 65.556 by 113.04 um (7,410 um2, 1.72 to 1), which the
  routed lane fills to 58% of its core. The lane floorplan takes it as its
  die and does not size it from the cell area.
  From the base of release 1.2 placement keeps to the flow's dont-use list
  (runs/26). The lane's layout stages may take cells down to the ``xp``
  sizes, which its synthesis does not use, and the placed lane fills 58.3%
  of its core (runs/29, section 'Dont-use list'). With the clock gates of
  release 1.2 it filled 58.0% placed and 60.3% routed (runs/36). Synthesis
  weighed by the workload's power gives 3,850 um2 (27,497 cells), and the
  lane fills 58.9% placed and 60.4% routed (runs/38).
* Top: the lanes are stepped by 77.328 um, a whole number of sites
  (0.054 um) and of M5 tracks (0.048 um), so that the macro placer moves
  every lane alike onto the tracks and all seven channels are 11.772 um.
  The die is 632.988 by 241.380 um (152,791 um2, 2.62 to 1).
* The top grid's M7 straps are at a 5.4 um pitch, twice as dense as first
  built, to keep the static drop at the register files within the top's
  2.0%.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells in their base layers, so that a
later fix can be made in metal only. Every cluster holds the same mix, in
LVT like the registers:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, enables and decodes
   * - ``INVx1``
     - 4
     - polarity, the mux select, and an inverter pair as a delay
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - set and clear terms of a flag, wider decodes
   * - ``AO22x1``
     - 1
     - a two-input mux with one inverter on its select, since the kit has no
       mux cell
   * - ``XOR2x1``
     - 1
     - a counter bit's toggle, a compare or a parity
   * - ``BUFx4``
     - 1
     - a drive or slew fix on a long wire
   * - ``DFFHQNx1``
     - 2
     - flags and counter bits without reset
   * - ``DFFASRHQNx1``
     - 1
     - a register with an asynchronous reset (set and reset tied inactive)
   * - ``TIELOx1``, ``TIEHIx1``
     - 4 and 1
     - the ties of the cluster's inputs

A cluster can build a small state change: a flag (a flop with an AOI21 or
OAI21 for set and clear), a counter bit (a flop with an XOR2 and a NAND2
for the carry) or a mux in front of a register (AO22 and an inverter ahead
of a flop). A cluster is 22 cells and 2.49 um2. We size the spares at about
1.5% of each level's standard-cell area at placement, inside the 1% to 2%
that a metal fix of this size needs without crowding the rows. Repair and
hold buffers add cells later, so the routed share is lower:

* Lane: 24 clusters on a grid of 3 columns and 8 rows over the core, one at
  the middle of each 21 by 14 um tile, so that no cell is more than about
  13 um from a cluster. They add 59.8 um2, 1.45% of the lane's cells at
  placement and 1.42% routed (1.41% routed in runs/36), and the lane's
  utilization rises by 0.9 points inside the fixed outline.
* Top: 32 clusters where its logic is: two by each carrier's input buffer,
  one by each carrier's history control, four over the path engine and
  four over the host interface (the AHB slave, the bridge and the core
  registers). Each is seeded at the mean place of a slice of its logic
  after global placement. They add 79.8 um2, 1.56% at placement and 1.39%
  routed.

The clusters are inserted after global placement and scan stitching, so that
they join no chain, and are legalized with the rest. Every logic input is
tied low through the cluster's tie cells, about eight pins a tie, and the
reset flop's set and reset are tied high. The gates, the tie cells and their
nets are kept from every later repair.

The spare flops hang on the clock of the nearest register that runs on the
free tree or behind the lane gate, never one behind a stage, word or
register gate, which runs only with a record, a sample or a write, and join
that register's leaf when the tree is built. A metal-only change that uses one
then needs only data wires. A flop with a tied clock would need a new wire
from a leaf, which moves that leaf's skew and load, and the tree can't be
rebalanced in metal. The cost is the clock pin load of 72 flops in the lane
and 96 at the top. The flops are kept from repair only once the tree is
built, because the tree builder refuses a kept sink.

Metal revision 1 (release 1.1.1) built the SATURATE rule of 'Output FIFO'
from two NOR2, one NAND2, one inverter and one ``DFFHQNx1`` of the cluster
nearest each lane's output FIFO, and set bit 0 of the metal revision through
one spare inverter at the top. From the base of release 1.2 the rule is in
the RTL, so every spare of both levels is free again.

doc/spare_cells.rst is generated from the delivered routed levels by
scripts/spare_inventory.py (``make spare-cells-doc``). It lists each
cluster's place, cells and clock net, the totals by cell type with the
spares used and those still free, and the nets on each used spare. A spare
is free while its inputs lie on tie nets and its output is open, the rule by
which the metal-only stage picks one. The inventory fails if a level's
spares, used or free, fall outside 1% to 2% of its standard-cell area, or if
a spare is only partly wired.

Clock tree and skew schedule
----------------------------

``clk_core`` enters at the middle of the north edge. The top's tree drives
the 8 lane clock pins, the 38 macro clock gates (one for each bank clock and
for the ``rclk`` and ``wclk`` of each register file, see 'Clock gates of the
top'), the top's other gates and its registers. Each
lane builds its own ``clk_core`` and ``smp_clk`` trees below the clock gate
at its root.

Each clock controller merges its functional gate and its scan gate in an
OR that drives the root of its tree. The clock tree stage places the three
cells of each controller side by side in the channel between the lanes and
the memory row, at the middle of the die: the core's at 316.5 um, the sample
controller's 4 um west and the bus controller's 4 um east, at 149.0 um.
Each scan gate then drives only its own OR, so that scan_clk reaches the
three trees in shift as their own clocks do in operation, and the memory
branch starts from the middle of the memory row. Left to the placer, the
core's root moved by 70 um between builds and took the insertion and the
hold buffers with it (runs/47). The tree builder moves each functional gate
and OR toward its tree too, so the stage places the roots there once before
the tree and again after it (runs/54).

The core clock controller's own registers (the two stages of its shift
synchronizer, ``func_enable`` and ``pulse_count``) hang on the root ahead of
its gate. The tree builder balances them before the delay cells of the
offset go in ahead of the gated tree, so they would come out about 50 ps
before every other ``clk_core`` sink and set the skew (runs/24). The clock
tree stage therefore delays them to the mean arrival of the gated
``clk_core`` registers, as it does for the ``smp_clk`` and ``hclk`` roots.
Every delay cell that the stage adds is a buffer, because the flow's
dont-use list bars the HB delay cells.

The targets hold across the hierarchy and are measured flat at SS with the
5% late derate: insertion at most 595 ps at any sink, skew within 100 ps
apart from the scheduled offsets, and every offset built within 20 ps of
plan.

Insertion
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Nominal at SS
     - With 5% late derate
   * - port to a lane's clock pin
     - 330 ps
     - 347 ps
   * - lane clock pin to its latest register
     - 200 ps
     - 210 ps
   * - latest register
     - 530 ps
     - 557 ps

The latest register is 38 ps inside the 595 ps limit. The macro clock pins
are earlier than the registers by the schedule below, so they are never the
latest sinks.

Skew schedule
~~~~~~~~~~~~~

An offset here is the clock latency of a sink minus that of the registers
that exchange data with it, in the capture-minus-launch sense of 'Skew,
Latency and Insertion Delay'. Its section 'What People Get Wrong' notes that
some timers print the opposite sign, so our scripts check every offset
against the two latencies.

.. list-table::
   :header-rows: 1

   * - Offset
     - Sinks
     - Paths served
     - Planned at SS
     - Expected at FF
   * - MACRO_EARLY
     - the 38 macro clock pins
     - hold at the 1,344 bank input pins and the register files' input
       pins, and setup from the macro outputs into the lanes and the
       advance registers
     - -70 ps
     - -47 ps

An early macro clock gives hold margin at every macro input and takes the
same time from the setup of those paths, as in the section 'Useful Skew:
Borrowing Time Between Stages'. Both macros have a library hold of 50 ps on
every input at every corner, which would otherwise cost hold buffers on
every one of those pins. The schedule moves the macro clocks and not the registers,
so the register mean that the port registers are held to does not move.

The offset is sized from the hold check at FF, at a macro input driven by a
register a few microns away:

.. code-block:: text

   t_data + E - t_hold - U_hold >= 0

   t_data   28 ps   clock-to-output of an LVT DFFHQNx1 at its lightest
                    loads (28 to 32 ps at FF), with the 5% early derate
   t_hold   50 ps   library hold of the macro input
   U_hold    8 ps   hold uncertainty
   E                offset as built at FF

   E >= 50 + 8 - 28 = 30 ps

The offset must still give 30 ps at FF at the low end of its build
tolerance and with the derate on its branch:

.. code-block:: text

   E = 0.95 x r x (|O_SS| - 20 ps) >= 30 ps
   |O_SS| >= 30 / (0.95 x r) + 20

* r is the FF to SS ratio of the offset. Up to release 1.1.1 the branch was
  buffers alone, whose FF to SS delay ratio is 0.53 (0.49 to 0.57 in the
  kit's tables at clock-branch loads): an offset of at least 79.6 ps gave -80 ps at SS
  and about -42 ps at FF. Since release 1.2 each memory's own gate stands at
  the end of the branch, and the offset built on the routed top scaled by
  0.665 between the corners (-68.4 ps at SS and -45.5 ps at FF on average,
  runs/34). The offset must then be at least 67.5 ps, and the plan is -70 ps at SS and
  -47 ps at FF.
* 20 ps is the build tolerance at SS.
* 0.95 is the early derate. The delay that makes the offset lies on the
  register side of the point where the macro branch leaves the register
  tree, shared with no macro, so reconvergence removal gives it no credit
  (section 'Why CPPR Does Not Cover the Delay Branch').

As planned, the hold slack at FF is 28 + 0.95 x 47 - 58 = +14.7 ps, and
+1.6 ps at the low end of the tolerance. Wires and buffers on a real path only add to
it.

The macro side of the branch is not shared with the registers either: the
branch leaves the register tree at the root, and each memory's own gate
stands on it since release 1.2. In a hold check that side is the capture
clock and takes the 5% late derate, so with B its delay at SS the slack is

.. code-block:: text

   28 + r x (0.95 x |O_SS| - 0.10 x B) - 58

and each 10 ps of B costs about 0.7 ps. A whole branch of some 150 ps at SS
takes about 10 ps, more than the planned slack leaves at the low end of the
tolerance. Hold repair pays for it where the data path is short: on the
routed top of runs/34, 29 of the 1,342 memory input nets carry a hold
buffer, and the top's hold buffers are 7.14% of its standard-cell area
against the specification's 10% (runs/36). The offset is not made larger for it, because a larger one moves
the same hold onto the paths out of the memories and costs setup on the
paths into them.

The cost is setup on the register-to-macro paths, which are short and local
(address copies, write-data registers and the write-back and address
registers of the path engine). At SS each keeps 888.9 - 27 - 50 - 90 =
722 ps for the launching register, buffers and wire, with the offset taken at
the high end of its tolerance (70 + 20 ps). The paths out of the macros gain the same
time, and start with 218 ps of clock-to-output (229 ps with the late
derate). At FF the hold that moves onto them meets 207 ps of clock-to-output
after the early derate, against at most 56 ps of offset, so they need no
buffers either. The macros have one abstract timing model for every corner,
so these figures are estimates.

The macro branch taps the register tree upstream and is built after the
register tree. The delay comes in steps of real cells, so the built offset is
measured against plan at SS and FF (section 'Building Skew from Real Clock
Cells'). Three steps build it:

* Placement sees the schedule before there is a tree: the 38 macro clock
  pins and the clock pins of their gates carry -80 ps of latency while
  clocks are ideal, and the clock tree stage drops it.
* The clock tree stage builds the branch with at most 40 um between its
  cells, so that its delay, and the offset with it, is mostly cell delay
  and aims it at -80 ps with placement parasitics. The routed branch comes
  out about 12 ps later against the registers at SS than that estimate
  (-68.4 ps on average in runs/34), so the aim is 10 ps beyond the plan.
* A trim stage on the routed top measures every pin flat at SS and FF with
  extracted parasitics. It first resizes each branch cell whose pins are
  more than 10 ps off plan, smallest groups first, then the cells ahead of
  the branch, and adds a delay cell ahead of a pin that is early at both
  corners only where its estimate leaves the pin within 5 ps, since routed
  delay cells came out 2 to 5 ps later than estimated. It routes the change
  and measures again, and the layout nearer to plan, before or after the
  trim, goes on. It aims at every pin within 10 ps of plan at both corners,
  half the tolerance, to leave room for the difference between the flat
  analysis and the top's own. A trial that pushes four pins 15 ps or more
  off plan and trims them back is kept as ``make top-trim-trial``.

Further offsets are added only where the trial placement shows a
multi-register loop, or a fixed latency with a short stage beside a long
one. Each is then listed in the table above with its paths at SS and FF. The
lane's path sum is a single-cycle loop that no offset can help (section
'Why Skew Around a Loop Sums to Zero'), so it is closed by design: both
operands are registered and the clear gates the feedback ahead of the adder.

The lane has 27 clock gates at its ``clk_core`` root (section 'Lane clock
gates'). They all hang off the free root side by side, so every gated
register is one gate below the root, as it was with the lane gate alone. The
top has one gate for each input buffer, one ahead of each macro clock pin and
the register gates of 'Clock gates of the top'.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Lane, planned
     - Top, planned
   * - placed instances
     - synthesis within twice the plan
     - 28,000
     - 18,000 (242,000 in all)
   * - cell area
     -
     - 3,400 um2
     - 2,160 um2
   * - utilization
     - 58% in the lane
     - 58%
     -
   * - channels between lanes
     - at most 12 um
     -
     - 12 um
   * - hold buffers
     - under 10% of cell area
     - under 340 um2
     - under 216 um2, 85 um2 for scan shift
   * - SLVT cells
     - at most 32%
     - 25%
     - 25%
   * - static drop
     - 3% per rail
     - 1.0%
     - 2.0%
   * - routing layers
     -
     - M1 to M6
     - M1 to M7

Insertion, skew and offsets are in 'Clock tree and skew schedule'.

Hold buffers
~~~~~~~~~~~~

Hold buffers are counted by our own script at each level against 10% of that
level's cell area. The top has no hold buffers at the macro pins, because of
the schedule. Scan shift takes most of its share, about 85 um2 of 216 um2,
because a shift path has no logic between two flip-flops and the top's
chains run between flip-flops on different branches of the tree in both
strips. The remaining 131 um2 cover functional hold at FF. The lane has no
macros and keeps its whole 340 um2 for its own shift and functional paths.

Static drop
~~~~~~~~~~~

The drops of the two levels add: a lane cell sees the top grid's drop at the
lane's M6 supply pins plus the drop in the lane's own grid. The 3% per rail
is therefore shared, 2.0% at the top and 1.0% in the lane, and each level is
checked against its own share.

The top takes the larger share because its M7 straps carry the current of
all eight lanes and of the 35 memories (67 mW for the memories at 2.0 mW per
bank and 1.0 mW per register file) across a 560 um die from the chip's M8
straps. A lane carries an eighth of the lane current over a 58 by 102 um
grid of M5 and M6 straps that sits directly under its supply pins, so the
short grid gets the small share.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 32% of the cells at each level may be SLVT. LVT is the first
threshold given to synthesis, so the flip-flops and clock buffers are LVT,
and SLVT goes only to the long arithmetic stages (multipliers, CORDIC
adders and the path sum). We plan 25%, which leaves 7 points for repair
after routing.

From release 1.2 the lane's routed database goes through a threshold
recovery stage before fill (runs/38). A flip-flop whose worst path has
60 ps of setup slack at SS moves to the RVT twin of its scan flop, and a
logic cell moves from SLVT to LVT at 40 ps and from LVT to RVT at 60 ps. A
swap on or beside a path that then ends under 20 ps of setup, or under its
own slack if it had less, or under 10 ps of hold in either mode, is taken
back. The clock network, the cells between the ports and the first or last
registers, and the spare cells keep their thresholds, so the tree and the
lane's timing views at its ports are those of the routed lane. In the
workload an RVT cell draws less power for each edge than its LVT twin, and
an LVT cell less than its SLVT twin; the stage took the lane from 13.04 to
12.80 mW. The top has no such stage.

Dont-use list
~~~~~~~~~~~~~

Synthesis and every layout stage that sizes or inserts cells keep to a
dont-use list, and a stage that names its own cells checks them against it.
The list starts from the kit's list in OpenROAD-flow-scripts, which bars the
small sizes, every scan flip-flop and the integrated clock gates. We add the
flip-flops that the scan swap could not replace, and drop the clock gates.

.. list-table::
   :header-rows: 1

   * - Entry
     - Barred in
     - Reason
   * - ``*xp*_ASAP7*``, ``*x1p*_ASAP7*``
     - synthesis of both levels, the top's layout
     - The kit bars the fractional sizes (``xp2`` to ``xp75``, and
       ``x1p5``), the HB delay cells among them, to ease pin access in
       detailed routing (OpenROAD-flow-scripts user guide,
       'Flow variables', ``DONT_USE_CELLS``). The lane's routed trial with
       18,353 of these cells (145 masters) had no router violation, no
       antenna violation and no pin without access (runs/29), so no master
       of the sizes is barred in the lane's layout. Synthesis keeps the bar
       because with these sizes it gives 3,380 um2 for the lane, which then
       places at 54.3%, below the floorplan check's band of 56% to 60%,
       with +0.2 ps of setup slack at SS after routing (runs/29). The top
       was not routed with them and needs no area, so its layout keeps the
       bar. The plan of the 1.2 GHz grade lifts the bar in the lane's
       synthesis ('Synthesis bar on the small sizes').
   * - ``SDF*``
     - everywhere
     - Synthesis and the repairs must not pick scan flip-flops. The scan swap
       puts in the LVT ``SDFH`` twin of each synthesized flip-flop, and the
       lane's threshold recovery moves some to the RVT ``SDFH`` twin; the
       barred-cell check allows both twins.
   * - ``DFFHQx4*``
     - everywhere
     - It has a ``Q`` output, and every ``SDFH`` cell has ``QN`` alone, so
       the scan swap finds no twin for it.
   * - ``DFF*_ASAP7_75t_R``, ``DFF*_ASAP7_75t_SL``
     - everywhere
     - Synthesis gives every flip-flop as LVT, so that each has an LVT
       ``SDFH`` twin for the scan swap. Only the lane's threshold recovery
       changes a flip-flop's threshold, by slack ('Threshold voltages').

The kit's list also bars ``ICG*``. Ours does not, because the RTL's clock
gate wrapper instantiates ``ICGx1_ASAP7_75t_R``, which the barred-cell check
would refuse.

Speed grade of 1.2 GHz
----------------------

Release 1.3 runs ``clk_core`` at 1.2 GHz (833.33 ps) at both levels, on
release 1.2's outlines, pins, ports and register map, with every other
target of this specification unchanged, so that it takes release 1.2's
place in the chip. ``make GRADE=1200`` builds it, and the configurations
``zomba_lane_1200`` and ``zomba_fe_1200`` sign it off. The constraints of
every mode read the period from ``CLK_CORE_PERIOD_PS``.

The plan rests on a first layout of release 1.2's RTL and flow at 833.33 ps,
the ID aside (runs/44). No class of path fails there, at placement or at
sign-off, and the flat timing across the lane boundary meets. The grade
therefore keeps release 1.2's pipeline. What the faster clock costs is area
in the lane and a little power, and the plan spends the first on the second.

Paths by class
~~~~~~~~~~~~~~

The worst setup slack of each class at SS, with OCV, uncertainty, scan
flip-flops and clock gates in, on the first layout. Placement times ideal
clocks after the placement repairs. Sign-off comes after the threshold
recovery, which spends slack above its margin on power, so the sign-off
figures show what the recovery left, not how deep the logic is. The fourth
column is the grade as it builds now, with the synthesis bar lifted in the
lane, at sign-off (runs/45).

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ps)
     - Sign-off (ps)
     - Sign-off, bar lifted (ps)
     - Plan
   * - lane: fractional-delay filter (``hist_q`` to the byte products)
     - +22.3
     - +16.9
     - +15.3
     - sizing and thresholds; no stage
   * - lane: complex multiply
     - +25.0
     - +13.5
     - +19.4
     - sizing and thresholds; no stage
   * - lane: delay coefficients
     - +26.0
     - +11.8
     - +18.8
     - sizing and thresholds; no stage
   * - lane: CORDIC
     - +26.4
     - +18.4
     - +14.2
     - two iterations a stage, as now
   * - lane: phase offset and gain
     - +34.1, +53.0
     - +20.4, +12.3
     - +14.6, +14.9
     - sizing and thresholds
   * - lane: path sum
     - +62.2
     - +53.6
     - +44.1
     - stays a single-cycle loop, closed by design ('Skew schedule')
   * - lane: output FIFO
     - +184.4
     - +77.4
     - +57.8
     - none
   * - lane: ports
     - +95.5
     - +81.7
     - +65.3
     - budgets below
   * - top: path engine (``clamp_delay`` to ``advance_low``)
     - +89.3
     - +34.6
     - +47.5
     - none
   * - top: input buffers
     - +118.7
     - +20.6
     - +30.7
     - none
   * - top: into the lanes, and out of them
     - +110.7, +161.3
     - +29.5, +256.7
     - +26.8, +246.4
     - budgets below
   * - top: history read data into the lanes
     - +401.1
     - +324.8
     - +301.2
     - MACRO_EARLY as planned
   * - top: register-file write and read
     - +482.2, +537.4
     - +319.4, +532.3
     - +294.9, +520.1
     - none
   * - flat, the whole hierarchy; across the lane boundary alone
     -
     - +5.5 setup at SS, +10.0 hold at FF; +26.0 setup at SS
     - +6.2 setup at SS, +10.2 hold at FF; +31.9 setup at SS
     - none

A stage is added only where a path is logic-deep and misses, and none does.
The count from the history read-address register to the path-sum register
stays 10 cycles (12 allowed), and 'Timing of a period' holds at both grades.
If closure loses the margin of the fractional-delay filter, its fix at the
cause is a register across the byte products. It is held in reserve in the
area budget and not planned now, because it adds about 0.40 mW of register
clock pins in the workload (3.28 mW for 3,748 registers in runs/44). The
reserve is specified here so that it can be taken without a new plan:

* The byte multiply (``hist_q`` and the rotated coefficient to the 16 byte
  products) is split across two registers of the products' width: the
  product register of today and one more of 416 flip-flops after it, with
  synthesis retiming the multiply across the two. The path from ``hist_q``
  to the products is then cut, and the sign-off command's rtl check lists
  ``fd_filter`` as retimed.
* The new stage stands at depth 11 behind a stage gate of its own, enabled
  by ``tag_q[10][2]``, so the lane has 28 gates. Every register from the
  byte products on moves one depth and takes the gate of its new depth,
  ``tag_q`` gains one reset stage on ``clk_gated``, and
  ``u_path_mac.valid_q[0]`` starts one cycle later.
* The coefficient path gets one more register (36 flip-flops), so that it
  is 14 cycles from the lane's record register to the complex multiply, and
  the filter output of path p still meets the coefficient of path p.
* In 'Timing of a period' the path-sum register moves to 27 + p, the
  rounding to 43, the write pointer and the status flags to 44 and the FIFO
  word to 45, and the count from read address to path sum becomes 11 (12
  allowed). The bank schedule does not move. ``stat_overflow`` and
  ``stat_clamp`` come 22 cycles after the ``rec_last`` record,
  ``DRAIN_CYCLES`` becomes 22 so that the lane gate keeps its edge of
  margin, the lane's sum latency assertion expects 18 cycles, and
  ``test=reset_core_sweep`` steps over edges 40 to 46.
* In all about 455 flip-flops, 132 to 166 um2 and 0.40 mW.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane ports
     - 1.125 GHz
     - 1.2 GHz
     - Follows the period
   * - ``rec_*``, ``hist_data``, ``cfg_*``, ``rst_core_n``,
       ``rst_fifo_core_n`` (input delay)
     - 356 ps
     - 356 ps
     - no
   * - ``stat_overflow``, ``stat_clamp`` (output delay)
     - 533 ps
     - 533 ps
     - no
   * - ``scan_out`` outside shift (output delay)
     - 89 ps
     - 89 ps
     - no
   * - ``rst_smp_n``, ``rst_fifo_smp_n``, ``iq_out_*``
     - on ``smp_clk``
     - on ``smp_clk``
     - not ``clk_core``'s
   * - crossing bounds between ``clk_core`` and the other clocks
     - 888 ps
     - 833 ps
     - yes, one ``clk_core`` period

The top's share of a ``clk_core`` port path is the wire and buffer delay of
its fan-out to eight lanes or of the status wires back, which the period
does not change, so those budgets stay in picoseconds and the lane's side
takes the 55.6 ps. At 833 ps the lane's port paths keep +81.7 ps at
sign-off, and the top's paths into the lanes +29.5 ps against the lanes'
views. The scan output's budget only keeps the last flip-flop of each chain
timed outside shift and stays as it is. The crossing bounds are one period
by their definition.

The flat analysis reads the whole hierarchy with the layout's own
extraction. Its worst setup path lies inside a lane, at the +5.5 ps that
the threshold recovery left in that extraction, against +11.8 ps in the
lane's sign-off. Across the boundary its worst path, from the path engine's
``rec_valid`` to lane 7's record register, keeps +26.0 ps, against +29.5 ps
for the same path in the top's analysis with the lanes' views. The budgets
split that margin and do not add to it, so the grade holds the flat
analysis to the same limit of 0 as release 1.2, at SS and FF, on the lane
it builds. With the bar lifted the flat analysis keeps +6.2 ps of setup at
SS and +10.2 ps of hold at FF, and +31.9 ps across the boundary (runs/45).

Offsets
~~~~~~~

MACRO_EARLY stays -70 ps at SS and -47 ps at FF, because it is sized from
the hold check at FF, which the period does not enter. Its cost is setup on
the register-to-macro paths, which keep 833.33 - 27 - 50 - 90 = 666 ps at SS
for the launching register, buffers and wire, with the offset at the high
end of its tolerance. On the first layout the trimmed offset was built at
-79.1 to -57.3 ps at SS and -55.5 to -37.8 ps at FF, 12.7 ps and 9.2 ps off
plan at worst (20 ps allowed), and the top's hold buffers came to 7.19% of
its cell area (10% allowed). Against the lane with the bar lifted the offset
was built 16.8 ps and 8.9 ps off plan at worst, and the top's hold buffers
came to 9.98%, at the edge of their budget, and the insertion at SS to
572.8 ps (runs/45). Both came from the clock roots, which the placer had
put 50 um east of the middle, and the roots are now placed (see 'Clock
tree and skew schedule'). With them placed before the tree and again after
it, and release 1.2's pins, the grade's top has 5.79% of hold buffers and
499.0 ps of insertion, and the offset is built 14.1 ps and 7.9 ps off plan
at worst at SS and FF (runs/61). The trim corrects the offset pin by pin
where the routed register tree arrives unevenly across the die, and keeps
the layout before it where its result comes out further off plan, as at
this grade in runs/61 (16.9 ps at SS). The first layout shows no multi-register loop and
no fixed latency beside a short stage, so no other offset is added.

Threshold recovery
~~~~~~~~~~~~~~~~~~

The recovery keeps its margins at 1.2 GHz: 20 ps of setup at SS and 10 ps of
hold at FF after each swap, and the swap thresholds of 60 ps for flip-flops
and for LVT to RVT and 40 ps for SLVT to LVT. The margins cover the
difference between the stage's own timing and the sign-off extraction,
which does not grow with the clock. On the first layout the stage read
+5.5 ps after its swaps and sign-off read +11.8 ps, with 2,096 flip-flops
and 4,489 logic cells moved up.

Synthesis bar on the small sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.125 GHz the lane's synthesis keeps the bar on the ``xp`` and ``x1p``
sizes, because without it the lane places under its band ('Dont-use list').
At 833 ps synthesis builds larger, and the bar costs the lane area and power
that the grade needs. With the bar the lane places at 59.9%, 4.7 um2 under
its ceiling, and draws 12.99 mW in the workload. With the bar lifted in the
lane's synthesis it places at 56.2%, inside its band, and draws 11.62 mW.
Its sign-off slack is +12.9 ps of setup and +9.3 ps of hold, and the router
reports no violation (runs/44). The grade therefore lifts the bar in the
lane's synthesis for area and power. The top keeps it, since it was not
routed with these sizes and its area does not bind.

The specification's 58% is the utilization at which the outline was sized at
RTL freeze, and the outline is release 1.2's. The floorplan check holds the
placed lane to 56% to 60% around it, and the grade's lane sits 0.2 points
(14 um2) above the floor. If a later netlist places under 56%, the bar goes
back on the smallest sizes first (``xp33`` and below) until the lane is
inside its band, and the reserve register would add 1.9 to 2.4 points. With
the bar lifted the lane's SLVT share is 6.2% and its hold buffers 88.1 um2
(2.2%). The threshold recovery read +7.3 ps of setup in its own extraction,
and sign-off +12.9 ps. The grade's build with the bar lifted places at 56.3%
and reads 6.4%, 2.03%, +6.1 ps in the stage and +14.2 ps of setup and +10.1
ps of hold at sign-off (runs/45). The recovery's hold margin of 10 ps is
also taken in its own extraction, and sign-off reads +9.3 ps at FF, as
release 1.2 read +8.3 ps after a stage with the same margin: the two
extractions differ by about a picosecond on the shortest paths.

Area
~~~~

The lane's core is 7,017.9 um2, and its ceiling of 60% placed leaves
4,210.7 um2 for cells, of which the taps and ties take 35.9 um2, so
4,174.8 um2 for the rest.

.. list-table::
   :header-rows: 1

   * - Lane placed
     - Cell area without taps and ties (um2)
     - Utilization
     - To the ceiling (um2)
   * - release 1.2 at 888.9 ps
     - 4,095.3
     - 58.9%
     - 79.5
   * - release 1.2's flow at 833.33 ps
     - 4,170.1
     - 59.9%
     - 4.7
   * - the grade, bar lifted in synthesis
     - 3,908.2
     - 56.2%
     - 266.6
   * - with the reserve register across the byte products
     - 4,040 to 4,074
     - 58.1% to 58.6%
     - 101 to 135

The placement repairs at 833 ps add no area beyond synthesis's in the
table, since the placed figure includes them. Hold buffers come after
placement and are held to 10% of cell area by their own budget (2.14% on
the first layout).

Power
~~~~~

At TT in the workload (61.44 Msps at both grades), from the sign-off
command's power check (runs/44). The memories' share rests on their
abstract views, so the chip figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2 at 1.125 GHz
     - Release 1.2's layout at 1.2 GHz
     - Goal at 1.2 GHz
     - First layout at 1.2 GHz
     - Lane with the bar lifted
   * - lane
     - 12.80
     - 12.87
     - 12.87
     - 12.99
     - 11.62
   * - top's own cells
     - 12.43
     - 12.85
     - 12.85
     - 12.20
     -
   * - lanes and top's own cells
     - 114.8
     - 115.8
     - 115.8
     - 116.1
     - 105.2
   * - chip
     - 267.9
     - 269.0
     - 268.9
     - 269.2
     - 258.2

The goals are what the faster clock costs release 1.2's layout, rounded
down, and ``zomba_lane_1200`` and ``zomba_fe_1200`` hold them. The last
column takes the top's own cells of the first layout. Those drew 0.65 mW
less than release 1.2's top at the same period, because the route stage's
setup repair did not upsize the record bus trees in this layout (1,043
BUFx6f and BUFx12f buffers at RVT in release 1.2's top, 93 in the first
layout), the same repair that took release 1.2's top up by 0.68 mW
(runs/42). The top's own goal therefore has to be met again by the layout
that goes forward, and its sign-off power check holds it. The lane's power
hardly follows the clock (+0.08 mW), because its stage gates open once for
each record and the records follow the sample rate, so only the part of
its tree ahead of them runs with the clock (clock tree +1.7%, register
clock pins +0.9%, logic +0.1%). The top's clock network (+5.2%) and
registers (+4.8%) follow the clock, because many of its registers are
clocked on every edge. The memories do not (+0.1 mW).

The grade as it builds now, with the bar lifted in the lane's synthesis,
draws 11.67 mW a lane, 12.00 mW in the top's own cells and 258.5 mW in all
(runs/45), within every goal.

Latency
-------

A path delays its carrier by exactly its delay d in samples, counted in
strobes: output sample n is built from input samples n - m - 2 to n - m + 1.
The pipeline adds no samples to this. In time, the delay from stream to
stream is elastic, because a sample waits in its input FIFO for its strobe
and its output waits in the output FIFO until the router takes it.

Inside a period every step has a fixed offset from the accepted strobe, as
given in 'Timing of a period'. The emulator's minimum-delay calibration
assumes that the history read of a path reaches the path sum within 12 core
cycles. The count from the read-address register to the path-sum register is
given in 'Timing of a period'. Two assertions check it in every simulation:
``address_follows_record`` in the path engine (the read address follows its
record by 8 cycles) and the lane's check that the path sum loads 17 cycles
after the record it belongs to. A change to the pipeline that moves the count must keep
it within 12 and update that section.

Verification
------------

Verification works from this specification and its reference model.

* The reference model (``model/zomba_model.py``) implements 'Arithmetic' bit
  for bit, with the sample numbering, the taps that read as zero and the
  commit rule. It gives the expected output streams and flags for an input,
  a path table and a strobe pattern.
* The top-level testbench is self-checking and is written from this
  specification by someone other than the RTL's author. It drives the eight
  input streams, the strobe and the AHB-Lite port as the sample router and
  the fabric would, takes the outputs with its own ready patterns, and
  compares every output sample and flag with the expected ones. A run is
  chosen by a ``+test=NAME`` argument and ends with BENCH PASS or BENCH FAIL.
  The workload run keeps traffic on every carrier, prints the sustained
  output rate of the slowest carrier over a whole number of strobe patterns
  as ``FIGURE msps`` (61.44 at least), and gives the activity for power.
* Two assertions in the RTL hold in every simulation: ``single_port_bank``
  in the history (no bank sees a write and a read in one cycle) and
  ``address_follows_record`` in the path engine. Others
  check that stream ready and valid are high only while the FIFO behind them
  runs, that no carrier flags an underrun before the start, and that no host
  read reaches a register-file entry in the cycle in which it is written.
* Our own scripts cover what the sign-off command does not: scan shift
  through every chain, capture with its pulse count in each domain, a
  four-state run in which no control output is unknown after reset, flat
  timing of the hierarchy, insertion, skew, the offsets at SS and FF,
  hold-buffer area, SLVT share, utilization and channels.

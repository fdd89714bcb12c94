import argparse
import math
import os
import random

from zomba_model import (ATAN_TABLE, CARRIERS, DMAX, DMIN, ID_VALUE, PATHS, ZombaModel, carrier_phase,
                         field_delay, field_phase, field_rate_gain, pack_iq, signed)

# OPERATION CODES

OP_END = 0x00
OP_STROBES = 0x01
OP_STROBE_JOIN = 0x02
OP_STROBE_AT = 0x03
OP_IDLE = 0x04
OP_AHB = 0x05
OP_POLL = 0x06
OP_FEED_LIMIT = 0x07
OP_FEED_SET = 0x08
OP_FEED_SHIFT = 0x09
OP_OUT_READY = 0x0A
OP_OUT_SYNC = 0x0B
OP_DRAIN = 0x0C
OP_RESET = 0x0D
OP_COMMIT_PAIR = 0x0E
OP_CARRY_READ = 0x0F
OP_COUNT_START = 0x10
OP_COUNT_CHECK = 0x11
OP_MEASURE = 0x12
OP_MARK = 0x13
OP_CAPTURE = 0x14
OP_FEED_SAME = 0x15
OP_STAGGER = 0x16
OP_SAME_CHECK = 0x17
OP_RESET_EDGE = 0x18
OP_SWEEP_READ = 0x19
OP_SMP_EDGE = 0x1A
OP_SATURATE_CHECK = 0x1B
OP_STROBE_MIX = 0x1C
OP_FIELD_READ = 0x1D
OP_WAIT_LIMIT = 0x1E
OP_ORDER_START = 0x30
OP_ORDER_CHECK = 0x31
OP_RESET_PULSE = 0x32
OP_COMMIT_RACE = 0x33
OP_RACE_CHECK = 0x34
OP_RACE_COUNT = 0x35

AHB_WRITE = 1
AHB_NOWAIT = 2
AHB_ERROR = 4
AHB_CHECK = 8

RESET_CORE = 0
RESET_SAMPLE = 1
RESET_HOST = 2

# REGISTERS

ID = 0x000
CTRL = 0x004
STATUS = 0x008
UNDERRUN = 0x00C
OVERFLOW = 0x010
SATURATE = 0x014
CLAMP = 0x018
OVERRUN = 0x01C
ENABLE = 0x020

FEED_OPEN = 0xFFFFFFFF
SAMPLE_RATE = 61.44e6

# The bench's smp_clk period, and clk_core's at the two grades (1.125 and 1.2 GHz), in ps.
SMP_PERIOD_PS = 4069
GRADE_PERIODS_PS = (888.9, 833.33)

# Samples that a stalled output holds: the eight FIFO entries and the output register.
OUTPUT_HELD = 9


def freq_lo(k):
    return 0x040 + 8 * k


def path_address(page_window, path, field, word):
    return page_window + 32 * path + 8 * field + 4 * word


def input_sample(carrier, index, shift):
    """Input word of a carrier at a feed index.

    Input samples are not stored in the cases: the bench computes the same hash.
    """
    mask = 0xFFFFFFFF
    x = (index * 0x9E3779B1 + (carrier + 1) * 0x7F4A7C15) & mask
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & mask
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & mask
    x ^= x >> 16
    i = signed(x >> 16, 16) >> shift
    q = signed(x, 16) >> shift
    return pack_iq(i, q)


def offset_word(turns_per_sample):
    return round(turns_per_sample * (1 << 26)) & ((1 << 34) - 1)


def carrier_offset(hz):
    """Frequency offset word for a carrier hz above the reference."""
    return offset_word(-hz / SAMPLE_RATE)


def phase_rate(hz):
    return round(hz / SAMPLE_RATE * (1 << 28))


def delay_word(samples):
    return round(samples * (1 << 36))


def delay_rate(samples_per_sample):
    return round(samples_per_sample * (1 << 36))


class Path:
    def __init__(self, delay, rate=0, gain=0, phase=0, phase_step=0):
        self.fields = (field_delay(delay), field_rate_gain(rate, gain), field_phase(phase, phase_step))


class Scenario:
    def __init__(self, name, taps, shift=2):
        self.name = name
        self.model = ZombaModel(taps)
        self.ops = []
        self.lines = []
        self.feed_index = [0] * CARRIERS
        self.feed_limit = [FEED_OPEN] * CARRIERS
        self.shift_before = [shift] * CARRIERS
        self.shift_after = [shift] * CARRIERS
        self.shift_from = [0] * CARRIERS
        self.unknown_samples = 0
        self.unknown_outputs = 0
        self.optional = 0
        self.same_from = FEED_OPEN
        self.commit_waiting = False
        self.held = {}
        self.dropped_saturated = [0] * CARRIERS
        self.outputs_held = False
        self.outputs_dropped = False
        self.op(OP_FEED_SHIFT, a=0xFF, b=shift, c=0)

    def op(self, code, a=0, b=0, c=0, d=0, e=0):
        self.ops.append((code, a, b, c, d, e))

    # STROBES

    def period(self):
        if self.outputs_held:
            self.held_period()
            return
        samples = []
        underrun = 0
        dropped = 0
        for k in self.held:
            if self.held[k] >= OUTPUT_HELD:
                dropped |= 1 << k
            self.held[k] += 1
        for k in range(CARRIERS):
            if (self.unknown_samples >> k) & 1:
                samples.append(None)
            elif self.feed_index[k] < self.feed_limit[k]:
                index = self.feed_index[k]
                shift = self.shift_after[k] if index >= self.shift_from[k] else self.shift_before[k]
                samples.append(input_sample(0 if index >= self.same_from else k, index, shift))
                self.feed_index[k] += 1
            else:
                # The late sample is dropped when it arrives, so the carrier stays in step with the others.
                samples.append(0)
                underrun |= 1 << k
                self.feed_index[k] += 1
        outputs = self.model.strobe(samples, underrun, dropped, outputs_held=self.outputs_dropped)
        for k in range(CARRIERS):
            self.dropped_saturated[k] += (dropped & self.model.period_saturated) >> k & 1
        present = 0
        unknown = 0
        values = [0] * CARRIERS
        for k, value in enumerate(outputs):
            if value is None:
                continue
            present |= 1 << k
            if value == "X" or (self.unknown_outputs >> k) & 1:
                unknown |= 1 << k
            else:
                values[k] = value
        self.lines.append([present, unknown, (self.optional | dropped) & present, values])

    def held_period(self):
        """A period from a sample reset to the start, in which the pops write zero and no lane writes an output."""
        samples = [None if (self.unknown_samples >> k) & 1 else 0 for k in range(CARRIERS)]
        self.model.strobe(samples, outputs_held=True)
        self.lines.append([0, 0, 0, [0] * CARRIERS])

    def strobes(self, count, interval=0, background=False, accepted=None):
        """Strobes at the sample rate, or interval clk_core cycles apart.

        The bench makes the sample-rate pattern for the run's clock (9,375 cycles for 512 strobes at
        1.125 GHz, 10,000 at 1.2 GHz). A given interval stays in cycles at any clock, as the shortest
        interval of 17 cycles must.
        """
        if accepted is None:
            accepted = count
        first = len(self.lines)
        for _ in range(accepted):
            self.period()
        self.op(OP_STROBES, a=1 if background else 0, b=interval, c=count, d=first, e=accepted)
        if self.commit_waiting and accepted and not background:
            self.commit_waiting = False
            self.poll(STATUS, 0, 0x1)

    def strobe_at(self, interval, accepted):
        line = len(self.lines)
        if accepted:
            self.period()
        else:
            self.model.overrun_strobe()
        self.op(OP_STROBE_AT, a=1 if accepted else 0, b=interval, d=line)

    def join(self, in_traffic=False):
        """Wait for background strobes; in_traffic checks that they outlasted the operations before."""
        self.op(OP_STROBE_JOIN, a=1 if in_traffic else 0)

    def idle(self, cycles, ps=0):
        """Wait clk_core cycles and a time, which the bench rounds to cycles at the run's clock.

        A wait that only gives room, for a reset to cross or a FIFO to fill, is in cycles and long
        enough at both grades. One whose place against smp_clk decides what a case tests takes its
        time in ps.
        """
        for period in GRADE_PERIODS_PS:
            assert cycles + math.floor(ps / period + 0.5) >= 0
        self.op(OP_IDLE, c=cycles & 0xFFFFFFFF, d=ps & (2 ** 64 - 1))

    def drain(self):
        self.op(OP_DRAIN, c=len(self.lines))

    def mark_optional(self, first_line, mask):
        for line in self.lines[max(first_line, 0):]:
            line[2] |= line[0] & mask

    # AHB

    def write(self, address, data, error=False, nowait=False):
        flags = AHB_WRITE | (AHB_ERROR if error else 0) | (AHB_NOWAIT if nowait else 0)
        self.op(OP_AHB, a=flags, b=2, c=address, d=data & 0xFFFFFFFF)

    def read(self, address, expect=None, mask=0xFFFFFFFF, error=False, nowait=False, size=2):
        flags = (AHB_ERROR if error else 0) | (AHB_NOWAIT if nowait else 0) | (AHB_CHECK if expect is not None else 0)
        self.op(OP_AHB, a=flags, b=size, c=address, d=(expect or 0) & mask, e=mask)

    def poll(self, address, value, mask):
        self.op(OP_POLL, c=address, d=value, e=mask)

    def write_path(self, path, field, value, nowait=False):
        self.write(path_address(0x200, path, field, 0), value & 0xFFFFFFFF, nowait=True)
        self.write(path_address(0x200, path, field, 1), (value >> 32) & 0x3FFF, nowait=nowait)
        self.model.write_path(path, field, value)

    def write_page(self, paths):
        for p, path in enumerate(paths):
            for field in range(3):
                self.write_path(p, field, path.fields[field], nowait=True)
        self.read(ID, ID_VALUE)

    def read_path(self, window, path, field, nowait=False):
        page = self.model.active_page if window == 0x400 else 1 - self.model.active_page
        value = self.model.read_path(page, path, field)
        self.read(path_address(window, path, field, 0), value & 0xFFFFFFFF, nowait=True)
        self.read(path_address(window, path, field, 1), value >> 32, nowait=nowait)

    def set_enable(self, mask):
        self.write(ENABLE, mask)
        self.model.write_enable(mask)

    def set_freq(self, carrier, word):
        self.write(freq_lo(carrier), word & 0xFFFFFFFF, nowait=True)
        self.write(freq_lo(carrier) + 4, (word >> 32) & 0x3)
        self.model.write_freq(carrier, word)

    def commit(self):
        """Commit with strobes paused, so that the next strobe takes it."""
        self.write(CTRL, 1)
        self.read(CTRL, 1, 0x1)
        self.read(STATUS, 1, 0x1)
        self.idle(120)
        self.model.request_commit()
        self.commit_waiting = True

    def commit_pair(self, background_count):
        """Commit taken by a strobe 17 cycles after the previous one."""
        first = len(self.lines)
        self.period()
        self.model.request_commit()
        self.period()
        for _ in range(background_count):
            self.period()
        self.op(OP_COMMIT_PAIR, c=background_count, d=first)
        self.join()
        self.poll(STATUS, 0, 0x1)

    def check_flags(self, underrun=None, overflow=None, saturate=None, clamp=None, overrun=None):
        model = self.model
        self.read(UNDERRUN, model.underrun if underrun is None else underrun, 0xFF)
        self.read(OVERFLOW, model.overflow if overflow is None else overflow, 0xFF)
        self.read(SATURATE, model.saturate if saturate is None else saturate, 0xFF)
        self.read(CLAMP, model.clamp if clamp is None else clamp, 0xFFFF)
        self.read(OVERRUN, model.overrun if overrun is None else overrun, 0xFFFF)

    def clear_flags(self):
        for address, mask in ((UNDERRUN, 0xFF), (OVERFLOW, 0xFF), (SATURATE, 0xFF), (CLAMP, 0xFFFF)):
            self.write(address, mask)
            self.read(address, 0, mask)
        self.write(OVERRUN, 0)
        self.read(OVERRUN, 0, 0xFFFF)
        self.model.underrun = 0
        self.model.overflow = 0
        self.model.saturate = 0
        self.model.clamp = 0
        self.model.overrun = 0

    # STREAMS

    def feed_limit_set(self, mask, limit):
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                self.feed_limit[k] = limit
        self.op(OP_FEED_LIMIT, a=mask, c=limit)

    def feed_set(self, mask, index):
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                self.feed_index[k] = index
        self.op(OP_FEED_SET, a=mask, c=index)

    def feed_shift(self, mask, shift, ahead=40):
        """Change the input scale from a feed index that the bench has not reached yet."""
        first = max(self.feed_index) + ahead
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                assert self.feed_index[k] >= self.shift_from[k]
                self.shift_before[k] = self.shift_after[k]
                self.shift_after[k] = shift
                self.shift_from[k] = first
        self.op(OP_FEED_SHIFT, a=mask, b=shift, c=first)

    def out_ready(self, mask, mode):
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                self.held.pop(k, None)
        self.op(OP_OUT_READY, a=mask, b=mode)

    def stall(self, mask):
        """Hold the outputs of the carriers in mask, whose FIFOs must be empty.

        The first OUTPUT_HELD periods fill each FIFO and its output register, and the
        outputs of later periods are dropped until out_ready releases the carrier.
        """
        self.out_ready(mask, 0)
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                self.held[k] = 0

    def saturate_check(self, mask, dropped):
        """Check OVERFLOW and SATURATE of the carriers in mask, with a message of its own.

        With dropped, their saturated outputs were dropped at a full FIFO, so OVERFLOW must be
        set and SATURATE clear. Otherwise they were written since OVERFLOW was cleared, and the
        reverse holds.
        """
        model = self.model
        if dropped:
            assert model.overflow & mask == mask and not model.saturate & mask
        else:
            assert model.saturate & mask == mask and not model.overflow & mask
        self.op(OP_SATURATE_CHECK, a=mask, b=1 if dropped else 0)

    def out_sync(self):
        self.op(OP_OUT_SYNC, c=len(self.lines))

    def feed_same(self, first):
        """Every carrier gets carrier 0's input samples from feed index first on."""
        assert first > max(self.feed_index) + 16
        self.same_from = first
        self.op(OP_FEED_SAME, c=first)

    def stagger(self, mask, step_ps, center_ps):
        """One accepted strobe with each carrier's held feed opened at its own time around it."""
        line = len(self.lines)
        for k in range(CARRIERS):
            if (mask >> k) & 1:
                assert self.feed_limit[k] == 0
                self.feed_limit[k] = FEED_OPEN
        self.period()
        self.op(OP_STAGGER, a=mask, b=step_ps, c=center_ps & 0xFFFFFFFF, d=line)

    def same_check(self, mask, first, last):
        """Outputs of the carriers in mask equal carrier 0's, line by line, where the model knows them too."""
        for present, unknown, optional, values in self.lines[first:last]:
            assert present & (mask | 1) == mask | 1 and not optional & (mask | 1)
            for k in range(1, CARRIERS):
                if (mask >> k) & 1 and not (unknown >> k) & 1 and not unknown & 1:
                    assert values[k] == values[0]
        self.op(OP_SAME_CHECK, a=mask, c=first, d=last)

    def capture(self, strobes=0, lead_ps=0):
        """Scan capture without a shift, opened lead_ps after scan_mode rises.

        The strobes come at the sample rate while the design's clocks stand still.
        """
        self.op(OP_CAPTURE, c=strobes, d=lead_ps)

    def reset_pulse(self, which, width_ps):
        """A reset pulse of width_ps, however short, 0.3 ns after the current clk_core falling edge."""
        self.op(OP_RESET_PULSE, a=which, d=width_ps)

    def commit_race(self, offset_ps):
        """A write of 1 to CTRL with rst_core_n asserted offset_ps from the hclk edge that takes its address phase.

        The reset stays asserted. The write may get OKAY or the two-cycle ERROR, and race_check
        expects what follows from the one that came.
        """
        self.model.core_reset()
        self.op(OP_COMMIT_RACE, d=offset_ps & (2 ** 64 - 1))

    def race_check(self, address, okay, error, mask):
        """A read that gives okay after the last commit race's OKAY and error after its ERROR."""
        self.op(OP_RACE_CHECK, c=address, d=(okay << 32) | error, e=mask)

    def race_count(self, least):
        """The commit races gave at least least of each response."""
        self.op(OP_RACE_COUNT, c=least)

    def reset_edge(self, which, before_ps):
        self.op(OP_RESET_EDGE, a=which, b=before_ps)

    def sweep_read(self, path, count, first_line, start, rate):
        self.op(OP_SWEEP_READ, a=path, b=count, c=first_line, d=start, e=rate & (2 ** 64 - 1))

    def smp_edge(self):
        """Wait for an smp_clk edge, so that the next operations keep their phase to smp_clk."""
        self.op(OP_SMP_EDGE)

    def mixed_strobes(self, count, widest):
        """Background strobes, about half of them 17 cycles apart and the others 18 to widest."""
        assert widest > SHORTEST_INTERVAL
        first = len(self.lines)
        for _ in range(count):
            self.period()
        self.op(OP_STROBE_MIX, b=widest, c=count, d=first)

    def field_read(self, path, field, count, first_line, start, step):
        """Reads of a live field across its write-back, which the bench matches to start plus step per period."""
        self.op(OP_FIELD_READ, a=path | field << 4, b=count, c=first_line, d=start, e=step % (1 << 46))

    def wait_limit(self, cycles):
        """Fail every later AHB transfer that waits more than cycles hclk cycles, none for 0."""
        self.op(OP_WAIT_LIMIT, c=cycles)

    def order_start(self):
        """Record every carrier's outputs in the order they leave, from now on."""
        self.op(OP_ORDER_START)

    def order_check(self, mask, least):
        """The carriers in mask gave carrier 0's outputs since order_start, in its order, and at least least."""
        self.op(OP_ORDER_CHECK, a=mask, c=least)

    # FILES

    def finish(self):
        self.drain()
        self.op(OP_END, c=len(self.lines))

    def write_files(self, folder, taps):
        header = "// generated by model/make_cases.py (TAPS = %d), run %s" % (taps, self.name)
        with open(os.path.join(folder, self.name + "_ops.hex"), "w") as handle:
            handle.write(header + "\n")
            for code, a, b, c, d, e in self.ops:
                word = (code << 184) | (a << 176) | (b << 160) | (c << 128) | ((d & (2 ** 64 - 1)) << 64) \
                    | (e & (2 ** 64 - 1))
                handle.write("%048x\n" % word)
        with open(os.path.join(folder, self.name + "_exp.hex"), "w") as handle:
            handle.write(header + "\n")
            for present, unknown, optional, values in self.lines:
                word = (present << 272) | (unknown << 264) | (optional << 256)
                for k in range(CARRIERS):
                    word |= values[k] << (32 * k)
                handle.write("%070x\n" % word)


# PATH SETS

def workload_paths(generator):
    """Sixteen paths over the whole delay range with Doppler and fading gains."""
    delays = [2.0, 2.37, 3.5, 5.91, 9.25, 17.6, 33.03, 64.5, 127.75, 250.1, 401.33, 512.0, 700.66, 888.2,
              1019.99, 1021.0]
    paths = []
    for p, delay in enumerate(delays):
        doppler_hz = generator.uniform(-900.0, 900.0)
        rate = delay_rate(-doppler_hz / 3.5e9) if 3 <= delay <= 1019 else 0
        gain = int(32768 * 0.9 / (1 + p * 0.35)) + generator.randrange(0, 300)
        phase = generator.randrange(1 << 28)
        paths.append(Path(delay_word(delay), rate, gain, phase, phase_rate(doppler_hz)))
    return paths


def short_paths(generator, longest=24.0):
    paths = []
    for p in range(PATHS):
        delay = 2.0 + (longest - 2.0) * p / (PATHS - 1) + generator.uniform(0, 0.9)
        paths.append(Path(delay_word(min(delay, longest)), delay_rate(generator.uniform(-1e-4, 1e-4)),
                          int(30000 / (1 + p)), generator.randrange(1 << 28), generator.randrange(-3000, 3000)))
    return paths


def carrier_offsets(generator):
    return [carrier_offset(hz) for hz in (0.0, 2.8e9, -1.2e9, 450e6, -3.9e9, 7.0e9, 123.4e6, -777.7e6)]


# After seven CORDIC steps from this u0.24 phase the angle left is -1, so one step more of the
# carrier phase turns the eighth step the other way and moves the coefficient by several LSBs.
THETA_EDGE = 16448537
EDGE_STEPS = 7


def cordic_residue(theta, steps):
    z = theta % (1 << 22)
    for i in range(steps):
        z = z - ATAN_TABLE[i] if z >= 0 else z + ATAN_TABLE[i]
    return z


def rounding_edge_delay(freq, start):
    """First broadcast delay from start on whose offset product lies less than 2^21 below a rounding step.

    The lane forms the product from 6-bit digits of the delay. Bit 21 of the lowest digit's product is
    clear at the delay returned, so that bit alone decides the rounding of the carrier phase.
    """
    freq_unsigned = freq % (1 << 34)
    delay = start
    while True:
        low = (freq * delay) % (1 << 28)
        digit_product = freq_unsigned * (delay % 64)
        if (1 << 27) - (1 << 21) <= low < (1 << 27) and not (digit_product >> 21) & 1:
            return delay
        delay += 1


def rounding_edge_path(freq, samples):
    """Full-gain path whose carrier phase for this offset lies one step below THETA_EDGE."""
    assert cordic_residue(THETA_EDGE, EDGE_STEPS) == -1
    delay = rounding_edge_delay(signed(freq, 34), round(samples * (1 << 26)))
    phase = (THETA_EDGE - carrier_phase(signed(freq, 34), delay, 0)) % (1 << 24)
    return Path(delay << 10, 0, 32767, phase << 4, 0)


def start(scenario, paths, enable=0xFF, offsets=None):
    scenario.write_page(paths)
    if offsets:
        for k, word in enumerate(offsets):
            scenario.set_freq(k, word)
    scenario.set_enable(enable)
    scenario.read(ENABLE, enable, 0xFF)
    scenario.commit()


# RUNS

def run_workload(taps):
    generator = random.Random(11)
    scenario = Scenario("workload", taps)
    start(scenario, workload_paths(generator), 0xFF, carrier_offsets(generator))
    scenario.strobes(40)

    # one whole strobe pattern, at any clock
    window = len(scenario.lines)
    scenario.strobes(512 + 1)
    scenario.op(OP_MEASURE, c=window, d=window + 512)
    scenario.strobes(8)
    scenario.drain()
    scenario.check_flags()
    scenario.finish()
    return scenario


# Idle cycles from the strobe to the sample reset. The reset falls just before the edge of cycle 42
# (cycle 0 captures the strobe one edge after the bench drives it), and the lane's copy of the FIFO
# reset passes it on one edge later, to the edge of cycle 43 that writes the period's output.
RESET_AT_WRITE = 42


def run_reset_sample(taps):
    generator = random.Random(12)
    scenario = Scenario("reset_sample", taps)
    start(scenario, short_paths(generator), 0xFF, carrier_offsets(generator))
    scenario.strobes(60)
    scenario.out_ready(0xFF, 2)
    scenario.feed_limit_set(0x08, scenario.feed_index[3] + 15)
    scenario.strobes(24)

    # reset in traffic, carrier 3 with room in its FIFO
    assert_line = len(scenario.lines)
    scenario.mark_optional(assert_line - 6, 0xFF)
    scenario.optional = 0xFF
    scenario.unknown_samples = 0xFF
    scenario.strobes(12, background=True)
    scenario.idle(9)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.read(UNDERRUN, scenario.model.underrun, 0xFF, nowait=True)
    scenario.read(STATUS, 0x8, 0x8)
    scenario.join(in_traffic=True)
    scenario.idle(150)
    scenario.feed_set(0xFF, 5000)
    scenario.feed_limit_set(0x08, FEED_OPEN)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.idle(150)
    scenario.read(STATUS, 0x0, 0x8)
    scenario.out_sync()
    scenario.optional = 0
    scenario.unknown_samples = 0

    # resumption
    scenario.strobes(90)
    scenario.out_ready(0xFF, 1)
    scenario.strobes(10)
    scenario.drain()
    assert scenario.model.underrun == 0x08
    scenario.check_flags(overflow=0)

    # reset at the write of a sample that finds every output FIFO full
    scenario.out_ready(0xFF, 0)
    scenario.idle(20)
    stalled_line = len(scenario.lines)
    scenario.strobes(OUTPUT_HELD)
    scenario.idle(80)
    scenario.read(OVERFLOW, 0, 0xFF)
    scenario.strobe_at(20, True)
    scenario.mark_optional(stalled_line, 0xFF)
    scenario.idle(RESET_AT_WRITE)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.idle(40)
    scenario.feed_set(0xFF, 7000)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.idle(150)
    scenario.out_sync()
    scenario.out_ready(0xFF, 1)
    scenario.read(OVERFLOW, 0, 0xFF)
    scenario.strobes(20)
    scenario.drain()
    scenario.check_flags(overflow=0)
    scenario.finish()
    return scenario


# Core reset pulses that find the last record of a period in stage 6 and in stage 1 of the lanes' tag
# pipeline: the time from an smp_clk edge to the pulse in ps, the cycle of the first reset edge
# (counted as for RESET_AT_WRITE) and the cycles that the pulse is held. The first pulse spans no
# smp_clk edge and the second one edge, so that a lane's clock gate is open for 9 to 14 cycles while its
# output FIFO is held and then closes with that record still inside. The times keep that at both
# grades: 34 and 29 cycles from the edge at 1.125 GHz, 37 and 31 at 1.2 GHz. The second pulse is held
# for 6 cycles because the path engine's check address_follows_record fails on a shorter pulse within
# 8 cycles of a record.
TAG_PULSES = ((30518, 31, 1), (25431, 26, 6))

# Core pulses in the restart of the output FIFOs after a sample reset: the clk_core cycles from an
# smp_clk edge to the sample reset, the time from that edge to the core pulse in ps, the cycles from
# the strobe to the pulse, the time from the sample release to the pulse in ps, the cycles that the
# pulse is held, and the cycles from its release to the strobe that takes a commit written before the
# pulse. The pulses find the period's last record in stage 13 and in stage 11 of the tag pipeline, and
# the FIFOs' core side runs for a few cycles before the pulse has crossed their sample side. Those
# crossings are in smp_clk edges, so the pulse keeps its time from the smp_clk edge and from the
# sample release at any clock: 43 and 18 cycles at 1.125 GHz for the first pulse, 46 and 19 at
# 1.2 GHz. The commit enables the lanes in those cycles, so a record left behind by the pulse would be
# written then. Each delay from the strobe to the pulse is exact to one cycle, because a record stays
# in a stage for one cycle only.
RESTART_PULSES = ((2, 38200, 38, 16000, 1, 3), (2, 36450, 36, 14200, 1, 3))

# Cycles from opening the held feeds to the first strobe, so that every input FIFO holds START_LEVEL
# samples well before that strobe is captured and the strobe pops input sample 0. A strobe at once
# would find the FIFOs empty and pop zero, and the start would move to the next strobe. The 33 ns that
# the cycles last at 1.2 GHz are still enough.
START_FILL = 40

# Periods on the page that the commit after a restart pulse takes. The first 21 outputs read the unknown
# sample of the commit's period, and the other 19 check the page kept through the pulse.
CARRIED_PERIODS = 40


def run_reset_core(taps):
    generator = random.Random(13)
    scenario = Scenario("reset_core", taps)
    paths = short_paths(generator)
    start(scenario, paths, 0xFF, carrier_offsets(generator))
    scenario.strobes(50)
    scenario.strobe_at(9, False)
    scenario.strobes(30)
    scenario.feed_limit_set(0x10, scenario.feed_index[4] + 25)
    scenario.strobes(40)
    scenario.idle(60)
    scenario.feed_limit_set(0x10, FEED_OPEN)
    scenario.idle(150)
    scenario.strobes(20)
    scenario.drain()
    scenario.read(OVERRUN, 1, 0xFFFF)
    scenario.read(UNDERRUN, 0x10, 0xFF)
    scenario.feed_limit_set(0x20, scenario.feed_index[5] + 15)
    scenario.strobes(24)

    # reset in traffic, carrier 5 with room in its FIFO
    assert_line = len(scenario.lines)
    scenario.mark_optional(assert_line - 6, 0xFF)
    scenario.strobes(16, background=True, accepted=0)
    scenario.idle(9)
    scenario.op(OP_RESET, a=RESET_CORE, b=1)
    scenario.model.forget_page(scenario.model.active_page)
    scenario.model.core_reset()
    scenario.idle(20)
    scenario.read(STATUS, 0x4, 0x4)
    scenario.read(UNDERRUN, error=True)
    scenario.read(path_address(0x200, 3, 0, 0), error=True)
    scenario.write(path_address(0x200, 3, 0, 0), 0, error=True)
    scenario.read(ID, ID_VALUE)
    scenario.join(in_traffic=True)
    scenario.feed_set(0xFF, 9000)
    scenario.feed_limit_set(0x20, FEED_OPEN)
    scenario.idle(40)
    scenario.op(OP_RESET, a=RESET_CORE, b=0)
    scenario.poll(STATUS, 0x0, 0x4)
    scenario.read(STATUS, 0x0, 0x3)
    scenario.check_flags(underrun=0, overflow=0, saturate=0, clamp=0, overrun=0)
    scenario.out_sync()

    # resumption from sample zero
    scenario.write_page(short_paths(generator, longest=40.0))
    scenario.read(ENABLE, 0xFF, 0xFF)
    scenario.commit()
    scenario.strobes(100)
    scenario.drain()
    scenario.check_flags(overflow=0)

    # short pulses with a last record in the lanes, which must not come out after the reset
    base = 11000
    for pulse_ps, reset_edge, held in TAG_PULSES:
        scenario.feed_limit_set(0xFF, 0)
        scenario.idle(40)
        scenario.smp_edge()
        scenario.idle(-1 - reset_edge, pulse_ps)
        scenario.strobes(1, interval=20, accepted=0)
        scenario.idle(reset_edge)
        scenario.op(OP_RESET, a=RESET_CORE, b=1)
        scenario.idle(held)
        scenario.op(OP_RESET, a=RESET_CORE, b=0)
        scenario.model.forget_page(scenario.model.active_page)
        scenario.model.core_reset()
        scenario.idle(60)
        scenario.feed_set(0xFF, base)
        scenario.feed_limit_set(0xFF, FEED_OPEN)
        scenario.poll(STATUS, 0x0, 0x4)
        scenario.write_page(short_paths(generator, longest=20.0))
        scenario.commit()
        scenario.strobes(20)
        scenario.drain()
        scenario.check_flags(underrun=0, overflow=0)
        base += 1000

    # core pulses in the output FIFOs' restart, on a page that saturates every output
    for lead, pulse_ps, strobe_to_pulse, release_ps, held, to_commit in RESTART_PULSES:
        # The commit after the pulse takes page 1, so the quiet page must stand there and the loud one
        # go to page 0.
        assert scenario.model.active_page == 1
        scenario.write_page([Path(delay_word(2.0 + p), 0, 65535, 0, 0) for p in range(PATHS)])
        scenario.commit()
        scenario.feed_shift(0xFF, 0)
        scenario.strobes(60)
        scenario.drain()
        assert scenario.model.saturate == 0xFF
        scenario.clear_flags()
        scenario.feed_limit_set(0xFF, 0)
        scenario.idle(40)
        scenario.smp_edge()
        scenario.idle(lead)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
        scenario.idle(-lead - 1 - strobe_to_pulse, pulse_ps)
        scenario.strobes(1, interval=20, accepted=0)
        scenario.write(CTRL, 1, nowait=True)
        scenario.idle(strobe_to_pulse, -release_ps)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
        scenario.idle(0, release_ps)
        scenario.op(OP_RESET, a=RESET_CORE, b=1)
        scenario.idle(held)
        scenario.op(OP_RESET, a=RESET_CORE, b=0)
        scenario.model.forget_page(scenario.model.active_page)
        scenario.model.core_reset()
        scenario.model.request_commit()
        scenario.idle(to_commit)
        scenario.optional = 0xFF
        scenario.unknown_samples = 0xFF
        scenario.strobe_at(20, True)
        scenario.optional = 0
        scenario.unknown_samples = 0
        scenario.idle(20)
        scenario.read(SATURATE, 0, 0xFF)
        scenario.idle(60)
        scenario.out_sync()
        scenario.feed_set(0xFF, base)
        scenario.feed_shift(0xFF, 2, ahead=0)
        scenario.feed_limit_set(0xFF, FEED_OPEN)
        scenario.idle(START_FILL)

        # quiet page kept through the pulse
        scenario.strobes(CARRIED_PERIODS)
        scenario.drain()
        scenario.read(STATUS, 0x2, 0x3)
        scenario.check_flags(underrun=0, overflow=0)
        base += 1000
    scenario.finish()
    return scenario


# Core pulses across the end of a period: the edge of the pulse's assertion, counted as for
# RESET_AT_WRITE, and the cycles that it is held. The synchronizers hold each lane in reset for two
# edges more than the pulse. The first reset edge of the pulses at 42, 43 and 44 is the edge at which
# write_q, the word enable and the word itself are due to load, and the pulses on either side cut the
# path sum or come after the load. Every write-back of the period is done by cycle 26, so
# the active page comes through the pulse whole and the commit after it takes that page again.
SWEEP_EDGES = range(39, 46)
SWEEP_HELD = (1, 2)


def run_reset_core_sweep(taps):
    generator = random.Random(23)
    scenario = Scenario("reset_core_sweep", taps)
    start(scenario, short_paths(generator, longest=8.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(12)
    scenario.drain()
    base = 5000
    for held in SWEEP_HELD:
        for reset_edge in SWEEP_EDGES:
            assert scenario.model.active_page == 1
            assert len(set(scenario.feed_index)) == 1
            scenario.feed_limit_set(0xFF, scenario.feed_index[0] + 1)
            scenario.smp_edge()
            scenario.idle(2)

            # period cut at its end
            scenario.optional = 0xFF
            scenario.strobes(1, interval=20)
            scenario.optional = 0
            scenario.idle(reset_edge)
            scenario.op(OP_RESET, a=RESET_CORE, b=1)
            scenario.idle(held)
            scenario.op(OP_RESET, a=RESET_CORE, b=0)
            scenario.model.core_reset()
            scenario.idle(40)
            scenario.out_sync()

            # resumption on the same page
            scenario.feed_set(0xFF, base)
            scenario.feed_limit_set(0xFF, FEED_OPEN)
            scenario.poll(STATUS, 0x0, 0x4)
            scenario.write(CTRL, 1)
            scenario.model.request_commit()
            scenario.commit_waiting = True
            scenario.idle(START_FILL)
            scenario.strobes(6)
            scenario.drain()
            scenario.read(UNDERRUN, 0, 0xFF)
            scenario.read(OVERFLOW, 0, 0xFF)
            base += 1000
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Core pulses in the output FIFOs' restart after a sample reset, one for each stage of the lanes' tag
# pipeline: a strobe's last record is in stage 0 at reset edge 25 (counted as for TAG_PULSES) and one
# stage further at each edge after. The sample reset is released TAG_RELEASE_PS before the pulse, so
# the FIFOs' core side leaves reset just after the pulse's edges and takes writes until the pulse has
# crossed their sample side. TAG_PULSE_PS and one cycle from an smp_clk edge put the pulse less than
# two cycles after a later smp_clk edge at any phase of clk_core, which keeps that window longest.
# Both are times, because the crossings count smp_clk edges: the pulse comes 42 cycles after the edge
# and 18 after the release at 1.125 GHz, and 45 and 19 at 1.2 GHz.
# A record kept through the pulse in stage 6 or beyond reaches the path sum inside the window, and on a
# page that saturates every output its sample sets SATURATE before the lanes resume. A record kept in
# stages 0 to 5 comes too late for the window. The pulses that find those stages are held for 6
# cycles, as for TAG_PULSES, and those before TAG_WRITE_BACK_EDGE may cut the page's write-back.
TAG_STAGES = range(14)
TAG_FIRST_EDGE = 25
TAG_PULSE_PS = 9 * SMP_PERIOD_PS
TAG_RELEASE_PS = 16000
TAG_SHORT_FROM = 6
TAG_WRITE_BACK_EDGE = 27


def run_reset_core_tags(taps):
    generator = random.Random(24)
    scenario = Scenario("reset_core_tags", taps)
    loud = [Path(delay_word(2.0 + p), 0, 65535, 0, 0) for p in range(PATHS)]
    start(scenario, loud, 0xFF, carrier_offsets(generator))
    scenario.feed_shift(0xFF, 0)
    scenario.strobes(48)
    scenario.drain()
    assert scenario.model.saturate == 0xFF
    base = 20000
    for stage in TAG_STAGES:
        reset_edge = TAG_FIRST_EDGE + stage
        held = 1 if stage >= TAG_SHORT_FROM else 6
        assert scenario.model.active_page == 1
        scenario.feed_limit_set(0xFF, 0)
        scenario.idle(40)

        # sample reset across the strobe, core pulse in the FIFOs' restart
        scenario.smp_edge()
        scenario.idle(2)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
        scenario.idle(-2 - reset_edge, TAG_PULSE_PS)
        scenario.strobes(1, interval=20, accepted=0)
        scenario.idle(reset_edge, -TAG_RELEASE_PS)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
        scenario.idle(0, TAG_RELEASE_PS)
        scenario.op(OP_RESET, a=RESET_CORE, b=1)
        scenario.idle(held)
        scenario.op(OP_RESET, a=RESET_CORE, b=0)
        cut = reset_edge < TAG_WRITE_BACK_EDGE
        if cut:
            scenario.model.forget_page(scenario.model.active_page)
        scenario.model.core_reset()
        scenario.idle(20)
        scenario.read(SATURATE, 0, 0xFF)
        scenario.idle(60)
        scenario.out_sync()

        # resumption on the loud page
        scenario.feed_set(0xFF, base)
        scenario.feed_limit_set(0xFF, FEED_OPEN)
        scenario.poll(STATUS, 0x0, 0x4)
        if cut:
            scenario.write_page(loud)
        scenario.write(CTRL, 1)
        scenario.model.request_commit()
        scenario.commit_waiting = True
        scenario.idle(START_FILL)
        scenario.strobes(6)
        scenario.drain()
        scenario.check_flags(underrun=0, overflow=0)
        base += 1000
    scenario.finish()
    return scenario


# Core pulses that find a period's last record in stages 0 to 5 of the lanes' tag pipeline (from
# TAG_FIRST_EDGE on), each held as in TAG_PULSES and followed by a capture. A record kept through
# the pulse would reach the path sum about 20 cycles after the release, while the output FIFOs' core
# side is still held by the pulse, so with both clocks running its sample is always dropped. The
# capture stops the design's clocks but for its two pulses of each while the bench's clocks run on,
# which moves the FIFOs' restart ahead of the record, and a kept sample then leaves on the stream.
# CAPTURE_DELAYS gives the clk_core cycles from the release to the capture for each stage, tried as
# given and one cycle later, at CAPTURE_LEADS cycles after an smp_clk edge. A record further down the
# pipeline needs an earlier capture. The same cycles catch a record kept in any of these stages at
# both grades (1.125 and 1.2 GHz).
CAPTURE_HELD = 6
CAPTURE_DELAYS = (10, 9, 9, 8, 7, 6)
CAPTURE_LEADS = (0, 1, 2, 3)


def run_reset_core_capture(taps):
    generator = random.Random(25)
    scenario = Scenario("reset_core_capture", taps)
    # Rates and phase steps are zero, so a write-back cut by a pulse leaves the page as it was.
    loud = [Path(delay_word(2.0 + p), 0, 65535, 0, 0) for p in range(PATHS)]
    start(scenario, loud, 0xFF, carrier_offsets(generator))
    scenario.feed_shift(0xFF, 0)
    scenario.strobes(24)
    scenario.drain()
    assert scenario.model.saturate == 0xFF
    scenario.clear_flags()

    # No period below may give an output, since a pulse cuts each one. The input feeds stay stopped,
    # and outputs are taken only between captures. Each commit takes the loud page again, from the
    # page 0 that a core reset leaves active.
    scenario.feed_limit_set(0xFF, 0)
    scenario.out_ready(0xFF, 0)
    scenario.idle(40)
    scenario.op(OP_RESET, a=RESET_CORE, b=1)
    scenario.idle(20)
    scenario.op(OP_RESET, a=RESET_CORE, b=0)
    scenario.model.core_reset()
    for stage, first_delay in enumerate(CAPTURE_DELAYS):
        for delay in (first_delay, first_delay + 1):
            for lead in CAPTURE_LEADS:
                scenario.poll(STATUS, 0x0, 0x4)
                scenario.write(CTRL, 1)
                scenario.idle(40)
                scenario.smp_edge()
                scenario.idle(lead)
                scenario.strobes(1, interval=20, accepted=0)
                scenario.idle(TAG_FIRST_EDGE + stage)
                scenario.op(OP_RESET, a=RESET_CORE, b=1)
                scenario.idle(CAPTURE_HELD)
                scenario.op(OP_RESET, a=RESET_CORE, b=0)
                scenario.idle(delay)
                scenario.capture()
                scenario.idle(60)
                scenario.read(SATURATE, 0, 0xFF)
                scenario.out_ready(0xFF, 1)
                scenario.idle(60)
                scenario.out_ready(0xFF, 0)
                scenario.out_sync()

    # resumption on the loud page
    scenario.out_ready(0xFF, 1)
    scenario.feed_set(0xFF, 30000)
    scenario.feed_limit_set(0xFF, FEED_OPEN)
    scenario.poll(STATUS, 0x0, 0x4)
    scenario.write(CTRL, 1)
    scenario.model.request_commit()
    scenario.commit_waiting = True
    scenario.idle(START_FILL)
    scenario.strobes(8)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Core pulses in the output FIFOs' restart, timed as in RESTART_PULSES, in a period that the lanes
# take. The hold of the lanes' enables after a sample reset starts only at an accepted strobe, so the
# strobe comes first and the sample reset falls just before the edge of cycle TAKEN_RESET_EDGE
# (counted as for RESET_AT_WRITE). A reset before the edge of cycle 2 would hold the lanes from this
# strobe on and leave the tag pipeline empty. The pulse then finds the period's last record, valid,
# in stage 13 or 11. The FIFO resets drop the period's output, so the case counts its strobe as not
# accepted.
TAKEN_RESET_EDGE = 4


def run_restart_pulse_taken(taps):
    generator = random.Random(26)
    scenario = Scenario("restart_pulse_taken", taps)
    start(scenario, short_paths(generator, longest=20.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)
    scenario.drain()
    loud = [Path(delay_word(2.0 + p), 0, 65535, 0, 0) for p in range(PATHS)]
    base = 10000
    for _, pulse_ps, strobe_to_pulse, release_ps, held, to_commit in RESTART_PULSES:
        # The commit after the pulse takes page 1, so the quiet page must stand there and the loud one
        # go to page 0.
        assert scenario.model.active_page == 1
        scenario.write_page(loud)
        scenario.commit()
        scenario.feed_shift(0xFF, 0)
        scenario.strobes(60)
        scenario.drain()
        assert scenario.model.saturate == 0xFF
        scenario.clear_flags()
        scenario.feed_limit_set(0xFF, 0)
        scenario.idle(40)

        # strobe taken, then sample reset and core pulse
        scenario.smp_edge()
        scenario.idle(-1 - strobe_to_pulse, pulse_ps)
        scenario.strobes(1, interval=20, accepted=0)
        scenario.write(CTRL, 1, nowait=True)
        scenario.idle(TAKEN_RESET_EDGE)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
        scenario.idle(strobe_to_pulse - TAKEN_RESET_EDGE, -release_ps)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
        scenario.idle(0, release_ps)
        scenario.op(OP_RESET, a=RESET_CORE, b=1)
        scenario.idle(held)
        scenario.op(OP_RESET, a=RESET_CORE, b=0)
        scenario.model.forget_page(scenario.model.active_page)
        scenario.model.core_reset()
        scenario.model.request_commit()
        scenario.idle(to_commit)
        scenario.optional = 0xFF
        scenario.unknown_samples = 0xFF
        scenario.strobe_at(20, True)
        scenario.optional = 0
        scenario.unknown_samples = 0
        scenario.idle(20)
        scenario.read(SATURATE, 0, 0xFF)
        scenario.idle(60)
        scenario.out_sync()

        # quiet page kept through the pulse
        scenario.feed_set(0xFF, base)
        scenario.feed_shift(0xFF, 2, ahead=0)
        scenario.feed_limit_set(0xFF, FEED_OPEN)
        scenario.idle(START_FILL)
        scenario.strobes(CARRIED_PERIODS)
        scenario.drain()
        scenario.read(STATUS, 0x2, 0x3)
        scenario.check_flags(underrun=0, overflow=0)
        base += 1000
    scenario.finish()
    return scenario


def run_reset_host(taps):
    generator = random.Random(14)
    scenario = Scenario("reset_host", taps)
    start(scenario, short_paths(generator, longest=300.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)

    # reset in traffic, first access in the first cycle after it
    scenario.strobes(80, background=True)
    scenario.idle(300)
    scenario.op(OP_RESET, a=RESET_HOST, b=1)
    scenario.model.host_reset()
    scenario.idle(30)
    scenario.write(ENABLE, 0x5A, nowait=True)
    scenario.model.write_enable(0x5A)
    scenario.op(OP_RESET, a=RESET_HOST, b=0)
    scenario.read(ENABLE, 0x5A, 0xFF)
    scenario.read(CTRL, 0, 0x1)
    scenario.read(freq_lo(1), 0)
    scenario.read(freq_lo(1) + 4, 0, 0x3)
    scenario.read(ID, ID_VALUE)
    scenario.join(in_traffic=True)

    # commit after the reset takes the reset staging values
    scenario.idle(60)
    scenario.write_page(short_paths(generator, longest=200.0))
    scenario.set_freq(6, carrier_offset(-2.2e9))
    scenario.commit()
    scenario.strobes(60)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_limits(taps):
    generator = random.Random(15)
    scenario = Scenario("limits", taps)
    start(scenario, short_paths(generator, longest=60.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(40)

    # underrun of carrier 2
    scenario.feed_limit_set(0x04, scenario.feed_index[2] + 30)
    scenario.strobes(55)
    scenario.idle(60)
    scenario.feed_limit_set(0x04, FEED_OPEN)
    scenario.idle(150)
    scenario.strobes(10)
    scenario.drain()
    scenario.read(UNDERRUN, 0x04, 0xFF)
    scenario.write(UNDERRUN, 0x04)
    scenario.read(UNDERRUN, 0x00, 0xFF)
    scenario.model.underrun = 0

    # overflow of carrier 5
    # It stalls with its read pointer at 9 of 16, so the full test uses the pointer's top bit.
    scenario.strobes(15)
    scenario.drain()
    assert sum(1 for line in scenario.lines if line[0] & 0x20) % 16 == 8
    scenario.optional = 0x20
    scenario.stall(0x20)
    scenario.strobes(26)
    scenario.idle(100)
    scenario.op(OP_COUNT_START, a=5)
    scenario.out_ready(0x20, 1)
    scenario.idle(250)
    # eight FIFO entries and the output register
    scenario.op(OP_COUNT_CHECK, a=5, b=9, c=9)
    scenario.out_sync()
    scenario.optional = 0
    assert scenario.model.overflow == 0x20
    scenario.read(OVERFLOW, 0x20, 0xFF)
    scenario.write(OVERFLOW, 0x20)
    scenario.read(OVERFLOW, 0x00, 0xFF)
    scenario.model.overflow = 0

    # early strobes and the shortest interval
    scenario.strobes(5)
    scenario.strobe_at(16, False)
    scenario.strobe_at(2, True)
    scenario.strobe_at(10, False)
    scenario.strobe_at(5, False)
    scenario.strobe_at(3, True)
    scenario.strobes(40, interval=17)
    scenario.drain()
    scenario.read(OVERRUN, 3, 0xFFFF)
    scenario.write(OVERRUN, 0)
    scenario.read(OVERRUN, 0, 0xFFFF)
    scenario.model.overrun = 0

    # writes while a commit is pending
    page0 = short_paths(generator, longest=80.0)
    scenario.write_page(page0)
    scenario.set_freq(3, carrier_offset(1.5e9))
    scenario.set_enable(0xF7)
    scenario.write(CTRL, 1)
    scenario.model.request_commit()
    scenario.commit_waiting = True
    scenario.write(ENABLE, 0x00, error=True)
    scenario.write(freq_lo(0), 0x12345, error=True)
    scenario.write(freq_lo(0) + 4, 0x1, error=True)
    scenario.write(path_address(0x200, 0, 0, 0), 0x1111, error=True)
    scenario.write(path_address(0x200, 0, 0, 1), 0x2, error=True)
    scenario.read(CTRL, 1, 0x1)
    scenario.read(ENABLE, 0xF7, 0xFF)
    scenario.idle(120)
    scenario.strobes(30)
    scenario.read(STATUS, 0x0, 0x3)

    # commit 17 cycles after the previous strobe, with clamps at both range ends
    clamp_paths = short_paths(generator, longest=30.0)
    clamp_paths[0] = Path(DMAX - delay_rate(0.02), delay_rate(0.004), 20000, 0, 100)
    clamp_paths[1] = Path(DMIN + delay_rate(0.03), delay_rate(-0.005), 20000, 1 << 26, -100)
    clamp_paths[2] = Path(0, 0, 9000, 0, 0)
    clamp_paths[3] = Path((1 << 46) - 1, 0, 9000, 0, 0)
    clamp_paths[4] = Path(delay_word(1000.5), delay_rate(0.01), 65535, 0, 0)
    scenario.write_page(clamp_paths)
    scenario.set_enable(0x7E)
    scenario.set_freq(1, carrier_offset(-6.1e9))
    scenario.feed_shift(0x80, 0, ahead=30)
    scenario.commit_pair(40)
    scenario.strobes(20)
    scenario.drain()
    scenario.read_path(0x400, 0, 0)
    scenario.read_path(0x400, 1, 0)
    scenario.read_path(0x400, 2, 0)
    scenario.read_path(0x400, 3, 0)
    scenario.read_path(0x400, 5, 2)
    scenario.check_flags(underrun=0, overflow=0)

    # saturation of carrier 7
    loud = [Path(delay_word(2.0 + p), 0, 65535, 0, 0) for p in range(PATHS)]
    scenario.write_page(loud)
    scenario.set_enable(0xFF)
    scenario.commit()
    scenario.strobes(30)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    assert scenario.model.saturate & 0x80
    scenario.write(SATURATE, 0x80)
    scenario.read(SATURATE, scenario.model.saturate & 0x7F, 0xFF)
    scenario.write(OVERRUN, 0xFF)
    scenario.read(SATURATE, scenario.model.saturate & 0x7F, 0xFF)
    scenario.write(SATURATE, 0xFF)
    scenario.read(SATURATE, 0, 0xFF)
    scenario.model.saturate = 0

    # carrier phase decided by the rounding of the offset product
    edge_freq = carrier_offset(1.7e9)
    edge_paths = [Path(delay_word(2.0 + p), 0, 0, 0, 0) for p in range(PATHS)]
    edge_paths[0] = rounding_edge_path(edge_freq, 6.27)
    scenario.write_page(edge_paths)
    scenario.set_freq(3, edge_freq)
    scenario.commit()
    scenario.strobes(24)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)

    # saturated outputs of carrier 7 dropped at its full FIFO, then written
    # The held outputs come from the page of the rounding case, which leaves carrier 7 unsaturated,
    # and the loud page is taken while the FIFO stays full.
    scenario.clear_flags()
    scenario.stall(0x80)
    scenario.strobes(OUTPUT_HELD)
    assert not scenario.model.saturate & 0x80
    scenario.write_page(loud)
    scenario.commit()
    scenario.strobes(12)
    assert scenario.dropped_saturated[7] >= 8
    scenario.idle(100)
    scenario.saturate_check(0x80, dropped=True)
    scenario.op(OP_COUNT_START, a=7)
    scenario.out_ready(0x80, 1)
    scenario.idle(250)
    scenario.op(OP_COUNT_CHECK, a=7, b=OUTPUT_HELD, c=OUTPUT_HELD)
    scenario.out_sync()
    scenario.write(OVERFLOW, 0x80)
    scenario.read(OVERFLOW, 0x00, 0x80)
    scenario.model.overflow = 0
    scenario.strobes(10)
    scenario.drain()
    assert scenario.model.period_saturated & 0x80
    scenario.saturate_check(0x80, dropped=False)
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_banks(taps):
    generator = random.Random(16)
    scenario = Scenario("banks", taps)
    paths = []
    for p in range(4):
        paths.append(Path(delay_word(100 + p), 0, 9000 + 500 * p, generator.randrange(1 << 28), 0))
    for p, frac in enumerate((0.25, 0.5, 0.75, 0.999)):
        paths.append(Path(delay_word(2 + p + frac), 0, 7000 - 300 * p, generator.randrange(1 << 28), 0))
    for p in range(4):
        paths.append(Path(delay_word(10 + 7 * p + 0.97), delay_rate(0.0031 * (1 if p % 2 else -1)),
                          5000, generator.randrange(1 << 28), 0))
    # low Doppler on two carriers 2.8 GHz apart
    for p in range(4):
        doppler = (1.94, -1.94, 3.66, 0.5)[p]
        paths.append(Path(delay_word(400.3 + 151 * p), delay_rate(-doppler / 2.0e9 * (1 + p)), 6000 + 1000 * p,
                          generator.randrange(1 << 28), phase_rate(doppler)))
    offsets = [offset_word(0.0), carrier_offset(2.8e9), offset_word(127.99), offset_word(-128.0),
               carrier_offset(-2.8e9), offset_word(0.5), offset_word(-0.25), offset_word(45.123456)]
    start(scenario, paths, 0xFF, offsets)
    scenario.out_ready(0xFF, 2)
    scenario.strobes(160)
    scenario.strobes(200, background=True)
    for p in range(8):
        scenario.read_path(0x400, p, 0, nowait=True)
        scenario.read_path(0x400, p, 2, nowait=True)
    scenario.read(ID, ID_VALUE)
    scenario.join(in_traffic=True)
    scenario.out_ready(0xFF, 1)
    scenario.strobes(10)
    scenario.drain()
    for p in (0, 3, 6, 8, 9, 12, 15):
        scenario.read_path(0x400, p, 0)
        scenario.read_path(0x400, p, 2)
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_host(taps):
    generator = random.Random(17)
    scenario = Scenario("host", taps)
    paths = short_paths(generator, longest=50.0)
    paths[4] = Path(delay_word(300.0) - (1 << 32) * 3 + 5, (1 << 29) - 1, 12000, 0, 0)
    start(scenario, paths, 0xFF, carrier_offsets(generator))
    scenario.strobes(20)

    # two-word reads of an advancing delay
    scenario.strobes(90, background=True)
    scenario.op(OP_CARRY_READ, a=4, c=16, d=paths[4].fields[0], e=(1 << 29) - 1)
    scenario.join(in_traffic=True)

    # errors and back-to-back accesses in traffic
    scenario.strobes(260, background=True)
    scenario.read(0x024, error=True, nowait=True)
    scenario.read(ID, ID_VALUE, nowait=True)
    scenario.write(0x100, 0xDEAD, error=True, nowait=True)
    scenario.read(ID, ID_VALUE, 0xFFFF, size=1, error=True, nowait=True)
    scenario.read(0x002, error=True, nowait=True)
    scenario.write(path_address(0x400, 2, 0, 0), 0x1234, error=True, nowait=True)
    scenario.write(path_address(0x400, 2, 0, 1), 0x1, error=True, nowait=True)
    scenario.read(0x600, error=True, nowait=True)
    scenario.read(0x1FC, error=True, nowait=True)
    scenario.read(STATUS, 0x2, 0x3)
    new_paths = short_paths(generator, longest=45.0)
    new_paths[4] = paths[4]
    for p in range(PATHS):
        for field in range(3):
            scenario.write_path(p, field, new_paths[p].fields[field], nowait=True)
            if p % 5 == 0:
                scenario.read(ENABLE, 0xFF, 0xFF, nowait=True)
        scenario.read_path(0x200, p, 0, nowait=True)
    scenario.read(ID, ID_VALUE)
    for p in range(PATHS):
        for field in range(3):
            scenario.read_path(0x200, p, field, nowait=True)
    scenario.read(ID, ID_VALUE)
    scenario.join(in_traffic=True)

    # enables and offsets changed at the swap
    scenario.set_enable(0x0F)
    scenario.set_freq(0, carrier_offset(3.3e9))
    scenario.commit()
    scenario.strobes(25)
    scenario.read(STATUS, 0x0, 0x3)
    scenario.write_page(short_paths(generator, longest=35.0))
    scenario.set_enable(0xF0)
    scenario.set_freq(5, carrier_offset(-0.4e9))
    scenario.commit_pair(20)
    scenario.read(STATUS, 0x2, 0x3)
    scenario.write_page(short_paths(generator, longest=20.0))
    scenario.set_enable(0xA5)
    scenario.commit_pair(20)
    scenario.write_page(short_paths(generator, longest=28.0))
    scenario.set_enable(0xFF)
    scenario.commit()
    scenario.strobes(40)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_capture(taps):
    generator = random.Random(18)
    scenario = Scenario("capture", taps)
    start(scenario, short_paths(generator, longest=40.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)
    scenario.drain()

    # Streams stop first: in capture the port clocks run on while the design's clocks stand still.
    assert len(set(scenario.feed_index)) == 1
    scenario.feed_limit_set(0xFF, scenario.feed_index[0] + 8)
    scenario.out_ready(0xFF, 0)
    scenario.idle(60)
    scenario.capture(strobes=6, lead_ps=40000)
    scenario.out_ready(0xFF, 1)
    scenario.feed_limit_set(0xFF, FEED_OPEN)
    scenario.idle(100)

    # Strobes during the capture have no effect: the periods go on from the same sample.
    scenario.strobes(30)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


# Cycles from the first strobe to a sample reset pulse of one cycle. The pop of that strobe then reaches
# the input buffers after the pulse has ended and before their core sides follow into reset, when only
# their held state keeps it at zero.
PULSE_BEFORE_POP = 10


def run_align(taps):
    generator = random.Random(19)
    scenario = Scenario("align", taps)
    scenario.feed_same(40)
    paths = short_paths(generator, longest=8.0)
    offset = carrier_offset(1.3e9)
    start(scenario, paths, 0xFF, [offset] * CARRIERS)
    scenario.strobes(54)
    steady = len(scenario.lines)
    scenario.strobes(10)
    assert all(len(set(line[3])) == 1 for line in scenario.lines[steady:])

    # one underrun of carrier 3 in traffic
    scenario.feed_limit_set(0x08, scenario.feed_index[3] + 10)
    underrun_line = len(scenario.lines)
    scenario.strobes(10)
    # Carrier 3 is compared with carrier 0 from its underrun on, so that a lag shows as one finding.
    scenario.unknown_outputs = 0x08
    scenario.strobes(1)
    assert scenario.model.underrun == 0x08
    scenario.idle(40)
    scenario.feed_limit_set(0x08, FEED_OPEN)
    scenario.idle(100)
    scenario.strobes(30)
    scenario.drain()
    scenario.same_check(0xFE, steady, underrun_line + 10)
    scenario.same_check(0xFE, underrun_line + 24, len(scenario.lines))
    scenario.unknown_outputs = 0
    scenario.read(UNDERRUN, 0x08, 0xFF)
    scenario.write(UNDERRUN, 0xFF)
    scenario.model.underrun = 0

    # staggered starts after a reset, each carrier 1.5 ns after the one before
    for which, center_ps, base in ((RESET_CORE, -9000, 2000), (RESET_CORE, -6500, 3000), (RESET_SAMPLE, -4000, 4000),
                                   (RESET_CORE, -2000, 5000)):
        scenario.feed_limit_set(0xFF, 0)
        scenario.idle(60)
        scenario.op(OP_RESET, a=which, b=1)
        scenario.idle(20)
        scenario.feed_set(0xFF, base)
        scenario.op(OP_RESET, a=which, b=0)
        if which == RESET_CORE:
            scenario.model.core_reset()
            scenario.poll(STATUS, 0x0, 0x4)
            scenario.write_page(paths)
            scenario.commit()
            scenario.commit_waiting = False
        else:
            # The staggered strobe comes before the start, so no lane writes its period.
            scenario.idle(40)
            scenario.outputs_held = True
        scenario.unknown_outputs = 0xFF
        first = len(scenario.lines)
        scenario.stagger(0xFF, 1500, center_ps)
        scenario.outputs_held = False
        scenario.poll(STATUS, 0x0, 0x1)
        scenario.strobes(30)
        scenario.drain()
        scenario.same_check(0xFE, first + 12, len(scenario.lines))
        # pops before the start write zero without an underrun, and none comes after it
        scenario.read(UNDERRUN, 0x00, 0xFF)
        scenario.unknown_outputs = 0
        scenario.model.underrun = 0

    # sample reset pulse of one clk_core cycle just before a pop
    # Every input buffer is held from the pulse until its sample side has been reset, so the pop
    # writes zero on every carrier, and the carriers are compared from the restart on.
    scenario.unknown_outputs = 0xFF
    scenario.optional = 0xFF
    scenario.smp_edge()
    scenario.strobes(3, background=True)
    scenario.idle(PULSE_BEFORE_POP)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.idle(1)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.join(in_traffic=True)
    scenario.idle(150)
    scenario.out_sync()
    scenario.optional = 0
    first = len(scenario.lines)
    scenario.strobes(30)
    scenario.drain()
    scenario.same_check(0xFE, first, len(scenario.lines))
    scenario.read(UNDERRUN, 0x00, 0xFF)
    scenario.unknown_outputs = 0
    scenario.finish()
    return scenario


def run_commit_edges(taps):
    generator = random.Random(20)
    scenario = Scenario("commit_edges", taps)
    offsets = carrier_offsets(generator)
    start(scenario, short_paths(generator, longest=12.0), 0xFF, offsets)
    scenario.strobes(24)

    # disable and offset change by a commit 17 cycles after the previous strobe
    scenario.write_page(short_paths(generator, longest=12.0))
    scenario.set_enable(0xB7)
    scenario.set_freq(1, carrier_offset(5.5e9))
    scenario.set_freq(2, carrier_offset(-4.4e9))
    scenario.commit_pair(12)
    scenario.strobes(6)

    # enable again at the shortest interval, with another offset change
    scenario.write_page(short_paths(generator, longest=12.0))
    scenario.set_enable(0xFF)
    scenario.set_freq(1, offsets[1])
    scenario.set_freq(6, carrier_offset(2.2e9))
    scenario.commit_pair(12)
    scenario.strobes(6)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)

    # carrier 3 disabled and drained, then the sample domain reset alone with no strobe
    scenario.set_enable(0xF7)
    scenario.commit()
    scenario.strobes(8)
    scenario.drain()
    scenario.idle(100)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.idle(40)
    scenario.feed_set(0xFF, 5000)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.idle(300)
    scenario.strobes(24)
    scenario.drain()
    scenario.idle(300)

    # a pulse shorter than one smp_clk period empties every FIFO too
    scenario.feed_limit_set(0xFF, 0)
    scenario.idle(40)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.idle(2)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.idle(60)
    scenario.feed_set(0xFF, 5500)
    scenario.feed_limit_set(0xFF, FEED_OPEN)
    scenario.idle(300)
    scenario.strobes(24)
    scenario.drain()
    scenario.idle(300)

    # the same with strobes going on
    reset_line = len(scenario.lines)
    scenario.mark_optional(reset_line - 4, 0xF7)
    scenario.optional = 0xF7
    scenario.unknown_samples = 0xFF
    scenario.strobes(10, background=True)
    scenario.idle(9)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.join(in_traffic=True)
    scenario.idle(60)
    scenario.feed_set(0xFF, 6000)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.idle(150)
    scenario.out_sync()
    scenario.optional = 0
    scenario.unknown_samples = 0
    scenario.strobes(30)
    scenario.drain()
    scenario.set_enable(0xFF)
    scenario.commit()
    scenario.strobes(20)
    scenario.drain()

    # core reset with every carrier disabled
    scenario.set_enable(0x00)
    scenario.commit()
    scenario.strobes(6)
    scenario.drain()
    scenario.idle(60)
    scenario.op(OP_RESET, a=RESET_CORE, b=1)
    scenario.model.core_reset()
    scenario.idle(40)
    scenario.feed_set(0xFF, 8000)
    scenario.op(OP_RESET, a=RESET_CORE, b=0)
    scenario.poll(STATUS, 0x0, 0x4)
    scenario.idle(150)
    scenario.strobes(20)
    scenario.idle(200)
    scenario.write_page(short_paths(generator, longest=12.0))
    scenario.set_enable(0xFF)
    scenario.commit()
    scenario.strobes(20)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Assertion times before an smp_clk edge, in ps.
RESET_EDGE_TIMES = (3, 40, 400, 2000)


def run_reset_edges(taps):
    generator = random.Random(21)
    scenario = Scenario("reset_edges", taps)
    paths = short_paths(generator, longest=6.0)
    start(scenario, paths, 0xFF, carrier_offsets(generator))
    scenario.strobes(16)
    scenario.out_ready(0xFF, 2)
    base = 5000
    for which in (RESET_SAMPLE, RESET_CORE):
        for before_ps in RESET_EDGE_TIMES:
            # carriers 2 and 5 run dry so that their inputs are ready, carrier 6 holds a sample
            scenario.feed_limit_set(0x24, min(scenario.feed_index[2], scenario.feed_index[5]) + 12)
            scenario.strobes(8)
            scenario.out_ready(0x40, 0)
            scenario.strobes(6)
            assert_line = len(scenario.lines)
            scenario.mark_optional(assert_line - 12, 0xFF)
            if which == RESET_SAMPLE:
                scenario.optional = 0xFF
                scenario.unknown_samples = 0xFF
                scenario.strobes(6, background=True)
                scenario.idle(2)
                scenario.reset_edge(which, before_ps)
                scenario.join(in_traffic=True)
            else:
                scenario.strobes(6, background=True, accepted=0)
                scenario.idle(2)
                scenario.reset_edge(which, before_ps)
                scenario.model.forget_page(scenario.model.active_page)
                scenario.model.core_reset()
                scenario.join(in_traffic=True)
            scenario.idle(40)
            base += 1000
            scenario.feed_set(0xFF, base)
            scenario.feed_limit_set(0x24, FEED_OPEN)
            scenario.op(OP_RESET, a=which, b=0)
            scenario.out_ready(0x40, 2)
            scenario.idle(150)
            if which == RESET_CORE:
                scenario.poll(STATUS, 0x0, 0x4)
                scenario.write_page(paths)
                scenario.commit()
            scenario.out_sync()
            scenario.optional = 0
            scenario.unknown_samples = 0
            scenario.model.underrun = 0
            scenario.write(UNDERRUN, 0xFF)
            scenario.strobes(14)
    scenario.out_ready(0xFF, 1)
    scenario.strobes(4)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_host_race(taps):
    generator = random.Random(22)
    scenario = Scenario("host_race", taps)
    paths = short_paths(generator, longest=20.0)
    # Rates that change many bits of the delay at every advance, upwards and downwards.
    races = {10: (delay_word(300.0) - (1 << 32) * 2 + 5, 0x1AAAAAAB), 15: (delay_word(700.0) + 7, -0x1AAAAAAB),
             11: (delay_word(500.0) - (1 << 32) + 3, 0x15555555)}
    for path, (delay, rate) in races.items():
        paths[path] = Path(delay, rate, 9000, generator.randrange(1 << 28), 0)
    start(scenario, paths, 0xFF, carrier_offsets(generator))
    first_line = len(scenario.lines)
    scenario.strobes(4)
    for path, interval, count, strobes in ((10, 40, 40, 110), (15, 40, 40, 110), (11, 0, 24, 110)):
        start_value, rate = races[path]
        scenario.strobes(strobes, interval=interval, background=True)
        scenario.sweep_read(path, count, first_line, start_value, rate)
        scenario.join(in_traffic=True)
    scenario.drain()
    periods = len(scenario.lines) - first_line
    for path, (start_value, rate) in races.items():
        value = scenario.model.read_path(scenario.model.active_page, path, 0)
        assert value == start_value + periods * rate
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_output_full(taps):
    generator = random.Random(23)
    scenario = Scenario("output_full", taps)
    start(scenario, short_paths(generator, longest=40.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(20)
    scenario.drain()

    # every FIFO and its output register full, and held so without a drop
    # A full FIFO's write pointer names its oldest word, which must keep its sample while the
    # core side waits. Each fill of OUTPUT_HELD writes moves the pointer by one word, so eight
    # fills find the pointer at each word.
    for _ in range(8):
        scenario.stall(0xFF)
        scenario.strobes(OUTPUT_HELD)
        scenario.idle(100)
        scenario.out_ready(0xFF, 1)
        scenario.idle(100)
        scenario.out_sync()
    scenario.check_flags(underrun=0, overflow=0)

    # the same with three periods dropped at the full FIFOs
    scenario.strobes(10)
    scenario.drain()
    scenario.stall(0xFF)
    scenario.strobes(OUTPUT_HELD + 3)
    scenario.idle(200)
    scenario.out_ready(0xFF, 1)
    scenario.idle(250)
    scenario.out_sync()
    assert scenario.model.overflow == 0xFF
    scenario.read(OVERFLOW, 0xFF, 0xFF)
    scenario.write(OVERFLOW, 0xFF)
    scenario.read(OVERFLOW, 0x00, 0xFF)
    scenario.model.overflow = 0
    scenario.strobes(10)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Strobes LATE_STROBE_PS after the last accepted one, a case for each grade. The bench drives every
# rise of timebase_strobe just after a clk_core edge, and rounds the wait before the late strobe to
# whole cycles at the run's clock. The late strobe then rises at the last edge before 14.5 ns, 16
# cycles (14.22 ns) after the accepted one at 1.125 GHz and 17 cycles (14.17 ns) at 1.2 GHz, and
# the design samples it at the first edge after 14.5 ns, as it would a strobe that rises exactly
# 14.5 ns after the accepted one's rise. Against the shortest interval of 17 cycles it is an overrun
# at 1.125 GHz and starts a period at 1.2 GHz. OVERRUN is read after each one, before the outputs
# of a wrongly taken or ignored period reach the checks.
LATE_STROBE_PS = 14500
SHORTEST_INTERVAL = 17

# Interval in cycles of the accepted strobe before each late one, 0 for the sample rate.
REFERENCE_INTERVALS = (0, SHORTEST_INTERVAL, 0)


def late_strobe_cycles(period_ps):
    cycles = math.floor(LATE_STROBE_PS / period_ps + 0.5)
    assert cycles == math.ceil(LATE_STROBE_PS / period_ps) - 1
    return cycles


def run_overrun_window(taps, name, period_ps):
    accepted = late_strobe_cycles(period_ps) >= SHORTEST_INTERVAL
    generator = random.Random(26)
    scenario = Scenario(name, taps)
    start(scenario, short_paths(generator, longest=30.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)
    scenario.drain()
    scenario.read(OVERRUN, 0, 0xFFFF)

    # late strobes after one at the sample rate and after one at the shortest interval
    for reference_interval in REFERENCE_INTERVALS:
        scenario.strobes(4)
        if reference_interval:
            scenario.strobe_at(reference_interval, True)
        # one cycle short, since the bench drives the strobe at the edge after the wait
        scenario.idle(-1, LATE_STROBE_PS)
        scenario.strobe_at(1, accepted)
        scenario.idle(20)
        scenario.read(OVERRUN, scenario.model.overrun, 0xFFFF)
    assert scenario.model.overrun == (0 if accepted else len(REFERENCE_INTERVALS))
    scenario.strobes(20)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


def run_overrun_window_1125(taps):
    return run_overrun_window(taps, "overrun_window_1125", GRADE_PERIODS_PS[0])


def run_overrun_window_1200(taps):
    return run_overrun_window(taps, "overrun_window_1200", GRADE_PERIODS_PS[1])


# Reads of the live page's path HOST_WAIT_PATH across its write-back, each under the core wait of
# 16 hclk cycles. A strobe every 17 cycles leaves one free read cycle a period, in which the
# write-back of that path is written. The mixed strobes come 17 to MIXED_WIDEST cycles apart.
HOST_WAIT_PATH = 10
CORE_WAIT = 16
MIXED_WIDEST = 22
HOST_WAIT_STROBES = 130
HOST_WAIT_RATE = 0x1AAAAAAB
HOST_WAIT_PHASE_STEP = -0x15555


def run_host_wait(taps):
    generator = random.Random(27)
    scenario = Scenario("host_wait", taps)
    paths = short_paths(generator, longest=20.0)
    # A delay that changes many bits at every advance and carries into word 1, and a phase that wraps.
    path = Path(delay_word(300.0) - (1 << 32) * 2 + 5, HOST_WAIT_RATE, 9000, generator.randrange(1 << 28),
                HOST_WAIT_PHASE_STEP)
    paths[HOST_WAIT_PATH] = path
    steps = (HOST_WAIT_RATE, 0, HOST_WAIT_PHASE_STEP << 18)
    start(scenario, paths, 0xFF, carrier_offsets(generator))
    scenario.wait_limit(CORE_WAIT)
    first_line = len(scenario.lines)
    scenario.strobes(4)

    # one read a period at every offset, strobes at the shortest interval and then mixed
    for mixed in (False, True):
        for field in range(3):
            if mixed:
                scenario.mixed_strobes(HOST_WAIT_STROBES, MIXED_WIDEST)
            else:
                scenario.strobes(HOST_WAIT_STROBES, interval=SHORTEST_INTERVAL, background=True)
            scenario.field_read(HOST_WAIT_PATH, field, MIXED_WIDEST if mixed else SHORTEST_INTERVAL, first_line,
                                path.fields[field], steps[field])
            scenario.join(in_traffic=True)

    # back-to-back reads of the path's six words
    scenario.mixed_strobes(HOST_WAIT_STROBES, MIXED_WIDEST)
    rate_field = path.fields[1]
    for _ in range(6):
        for field in range(3):
            address = path_address(0x400, HOST_WAIT_PATH, field, 0)
            if field == 1:
                scenario.read(address, rate_field & 0xFFFFFFFF, nowait=True)
                scenario.read(address + 4, rate_field >> 32, nowait=True)
            else:
                scenario.read(address, nowait=True)
                scenario.read(address + 4, nowait=True)
    scenario.read(ID, ID_VALUE)
    scenario.join(in_traffic=True)
    scenario.drain()
    periods = len(scenario.lines) - first_line
    for field in range(3):
        value = scenario.model.read_path(scenario.model.active_page, HOST_WAIT_PATH, field)
        assert value == (path.fields[field] + periods * steps[field]) % (1 << 46)
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


# Core reset pulses with a commit pending. The bench drives a strobe at an edge, and the core applies a
# commit three edges after the one that captures it (cycle 3, counted as for RESET_AT_WRITE). A reset
# after an idle of COMMIT_RESET_EDGE cycles falls about 0.7 ns after that edge at either grade, before
# the hclk edge at which the commit's acknowledge enters its synchronizer. The slave's copy of the core
# reset falls at that edge, ahead of the acknowledge, so the request is still up when the core leaves
# reset.
COMMIT_RESET_EDGE = 4
CORE_PULSE_PS = 60000


def core_pulse(scenario, base, pending):
    """rst_core_n low for CORE_PULSE_PS with the feeds set to base, until STATUS.CORE_RESET reads 0."""
    scenario.op(OP_RESET, a=RESET_CORE, b=1)
    scenario.model.core_reset()
    scenario.idle(0, 24000)
    scenario.feed_set(0xFF, base)
    scenario.idle(0, CORE_PULSE_PS - 42000)
    scenario.op(OP_RESET, a=RESET_CORE, b=0)
    scenario.poll(STATUS, 0x0, 0x4)
    scenario.read(STATUS, 0x1 if pending else 0x0, 0xF)
    scenario.out_sync()
    scenario.idle(START_FILL)


def commit_offsets():
    return [carrier_offset(hz) for hz in (-3.1e9, 1.9e9, 0.0, -650e6, 4.4e9, -5.2e9, 2.05e9, 310e6)]


def run_commit_reset(taps):
    generator = random.Random(28)
    scenario = Scenario("commit_reset", taps)
    start(scenario, short_paths(generator, longest=16.0), 0xFF, carrier_offsets(generator))
    scenario.wait_limit(CORE_WAIT)
    scenario.strobes(30)
    scenario.drain()
    scenario.read(STATUS, 0x2, 0xF)

    # page 0 written and committed, then a core reset with no strobe
    assert scenario.model.active_page == 1
    scenario.write_page(short_paths(generator, longest=14.0))
    scenario.set_enable(0x7B)
    for k, word in enumerate(commit_offsets()):
        scenario.set_freq(k, word)
    scenario.write(CTRL, 1)
    scenario.read(STATUS, 0x3, 0xF)
    scenario.model.request_commit()
    scenario.idle(120)
    core_pulse(scenario, 3000, pending=True)

    # page 0 live from the first strobe, with the new enables and offsets
    scenario.strobes(2, interval=20)
    scenario.poll(STATUS, 0x0, 0x1)
    scenario.read(STATUS, 0x0, 0xF)
    assert scenario.model.active_page == 0
    for p in (0, 7, 10, 15):
        scenario.read_path(0x400, p, 1)
    scenario.strobes(38, interval=20)
    scenario.drain()
    for p in (0, 7, 10, 15):
        for field in range(3):
            scenario.read_path(0x400, p, field)
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


def run_commit_reapply(taps):
    generator = random.Random(29)
    scenario = Scenario("commit_reapply", taps)
    start(scenario, short_paths(generator, longest=16.0), 0xFF, carrier_offsets(generator))
    scenario.wait_limit(CORE_WAIT)
    scenario.strobes(30)
    scenario.drain()
    scenario.read(STATUS, 0x2, 0xF)

    # page 0 written and committed, then a core reset just after the strobe that applies it
    # Rates and phase steps of page 0 are zero, so the write-back that the reset cuts leaves the page as
    # it was.
    assert scenario.model.active_page == 1
    still = [Path(delay_word(2.5 + 1.3 * p), 0, 21000 - 1100 * p, generator.randrange(1 << 28), 0)
             for p in range(PATHS)]
    scenario.write_page(still)
    scenario.set_enable(0xDE)
    for k, word in enumerate(commit_offsets()):
        scenario.set_freq(k, word)
    scenario.write(CTRL, 1)
    scenario.read(STATUS, 0x3, 0xF)
    scenario.model.request_commit()
    scenario.idle(120)
    scenario.optional = 0xFF
    scenario.strobes(1, interval=20)
    scenario.optional = 0
    assert scenario.model.active_page == 0 and not scenario.model.commit_pending
    scenario.idle(COMMIT_RESET_EDGE)
    # The request is still up in hclk, so the core takes it again after the release.
    scenario.model.commit_pending = True
    core_pulse(scenario, 3000, pending=True)

    # page 0 live again from the first strobe
    scenario.strobes(2, interval=20)
    scenario.poll(STATUS, 0x0, 0x1)
    scenario.read(STATUS, 0x0, 0xF)
    assert scenario.model.active_page == 0
    for p in (0, 7, 10, 15):
        scenario.read_path(0x400, p, 1)
    scenario.strobes(38, interval=20)
    scenario.drain()
    for p in (0, 7, 10, 15):
        for field in range(3):
            scenario.read_path(0x400, p, field)
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


def run_readonly_write(taps):
    generator = random.Random(30)
    scenario = Scenario("readonly_write", taps)
    start(scenario, short_paths(generator, longest=16.0), 0xFF, carrier_offsets(generator))
    scenario.wait_limit(CORE_WAIT)
    scenario.strobes(20)
    scenario.drain()

    # ID and STATUS written with no commit pending, then with one
    for pending in (False, True):
        if pending:
            scenario.write_page(short_paths(generator, longest=12.0))
            scenario.write(CTRL, 1)
            scenario.model.request_commit()
        status = 0x1 | (scenario.model.active_page << 1) if pending else scenario.model.active_page << 1
        scenario.read(STATUS, status, 0xF)
        for address in (ID, STATUS):
            for data in (0xFFFFFFFF, 0):
                scenario.write(address, data, error=True)
        scenario.read(ID, ID_VALUE)
        scenario.read(STATUS, status, 0xF)
        scenario.read(CTRL, 1 if pending else 0, 0xFFFFFFFF)
    scenario.strobes(20)
    scenario.poll(STATUS, 0x0, 0x1)
    assert scenario.model.active_page == 0
    scenario.read(STATUS, 0x0, 0xF)

    # the same in traffic, back to back
    scenario.strobes(60, background=True)
    for address in (ID, STATUS):
        for data in (0xFFFFFFFF, 0):
            scenario.write(address, data, error=True, nowait=True)
            scenario.read(address, ID_VALUE if address == ID else 0x0, 0xFFFFFFFF if address == ID else 0xF,
                          nowait=True)
    scenario.read(ENABLE, 0xFF, 0xFF)
    scenario.join(in_traffic=True)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


# Strobes 20 cycles apart, and a sample reset of 30 ns among them. The input streams stop at the
# assertion, so no start comes until they run again. The outputs are stalled for HELD_STALLED of
# the periods after the release, which would fill every output FIFO and overflow it if the lanes
# wrote those periods, and then taken for HELD_TAKEN periods more.
START_INTERVAL = 20
HELD_STALLED = 3 * OUTPUT_HELD
HELD_TAKEN = 20


def run_output_start(taps):
    generator = random.Random(28)
    scenario = Scenario("output_start", taps)
    start(scenario, short_paths(generator), 0xFF, carrier_offsets(generator))
    scenario.strobes(30, interval=START_INTERVAL)
    scenario.drain()

    # sample reset in traffic, then no input
    scenario.outputs_held = True
    scenario.unknown_samples = 0xFF
    scenario.strobes(6, interval=START_INTERVAL, background=True)
    scenario.idle(9)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
    scenario.feed_limit_set(0xFF, 0)
    scenario.idle(0, 30000)
    scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
    scenario.join(in_traffic=True)
    scenario.unknown_samples = 0

    # periods before the start, with the outputs stalled and then taken
    scenario.stall(0xFF)
    scenario.strobes(HELD_STALLED, interval=START_INTERVAL)
    scenario.idle(100)
    scenario.read(OVERFLOW, 0, 0xFF)
    scenario.read(UNDERRUN, 0, 0xFF)
    scenario.out_ready(0xFF, 1)
    scenario.strobes(HELD_TAKEN, interval=START_INTERVAL)
    scenario.idle(200)
    scenario.read(OVERFLOW, 0, 0xFF)
    scenario.read(UNDERRUN, 0, 0xFF)

    # start, whose period is the first output of every carrier
    scenario.feed_set(0xFF, 5000)
    scenario.feed_limit_set(0xFF, FEED_OPEN)
    scenario.idle(START_FILL)
    scenario.outputs_held = False
    scenario.strobes(40, interval=START_INTERVAL)
    scenario.drain()
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Sample resets swept against the end of a period's path sum, with the input streams running
# across each reset and strobes 20 cycles apart until the first one after the release. The
# assertion comes SLIP_ASSERT cycles after an smp_clk edge and the release SLIP_HELD cycles and a
# feed set later, so the output FIFOs' run flags rise in the same clk_core cycle counted from that
# edge in every reset, while the strobes move one cycle later from one reset to the next. Over
# START_INTERVAL resets the path sum of some period then ends (offset 42) in each cycle around the
# rise. The strobes stop before the input FIFOs can hold START_LEVEL samples and come again after
# SLIP_GAP cycles, when every output of the periods before has left, and the first of them is the
# start. Every carrier has the same inputs and offset, so each must give carrier 0's outputs in the
# same order from before the reset on. The periods before the start may give outputs here, so that
# the order alone decides, and the run output_start holds them to none.
SLIP_ASSERT = 24
SLIP_HELD = 25
SLIP_GAP = 80
SLIP_STROBES = 20

# Time that the bench takes for a feed set, in ps.
FEED_SET_PS = 18000


def run_output_start_slip(taps):
    generator = random.Random(29)
    scenario = Scenario("output_start_slip", taps)
    scenario.feed_same(40)
    offset = carrier_offset(-0.9e9)
    start(scenario, short_paths(generator, longest=8.0), 0xFF, [offset] * CARRIERS)
    scenario.strobes(60, interval=START_INTERVAL)
    scenario.drain()
    base = 6000
    release = SLIP_ASSERT + SLIP_HELD + max(math.floor(FEED_SET_PS / period + 0.5) for period in GRADE_PERIODS_PS)
    for shift in range(START_INTERVAL):
        scenario.order_start()
        scenario.smp_edge()
        scenario.idle(shift)

        # sample reset across the strobes
        scenario.optional = 0xFF
        scenario.unknown_outputs = 0xFF
        scenario.unknown_samples = 0xFF
        scenario.strobes(-((shift - release) // START_INTERVAL) + 1, interval=START_INTERVAL, background=True)
        scenario.idle(SLIP_ASSERT - shift)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=1)
        scenario.idle(SLIP_HELD)
        scenario.feed_set(0xFF, base)
        scenario.op(OP_RESET, a=RESET_SAMPLE, b=0)
        scenario.join(in_traffic=True)
        scenario.idle(SLIP_GAP)
        scenario.out_sync()
        scenario.optional = 0
        scenario.unknown_outputs = 0
        scenario.unknown_samples = 0

        # start and resumption
        scenario.strobes(SLIP_STROBES, interval=START_INTERVAL)
        scenario.drain()
        scenario.order_check(0xFE, SLIP_STROBES)
        base += 1000
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# Sample reset pulses swept across the period under way. Strobes come 20 cycles apart, and the pulse
# starts PULSE_STARTS cycles after the second strobe, while the path sums of both periods are still to
# come (offset 41). The input streams stop at the pulse and open again once every FIFO has restarted,
# so the next strobe is the start. Neither period may give an output on any carrier, whatever the
# pulse's width, and every carrier's first output after the pulse is the start's period. A pulse at
# cycle 19 can meet the first period's path sum, whose output is then optional.
PULSE_WIDTHS_PS = (20, 1000, 3000, 6000, 10000)
PULSE_STARTS = range(6, 20)
PULSE_RESTART = 80
PULSE_STROBES = 5


def run_output_start_pulse(taps):
    generator = random.Random(31)
    scenario = Scenario("output_start_pulse", taps)
    start(scenario, short_paths(generator, longest=8.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(20, interval=START_INTERVAL)
    scenario.drain()
    base = 6000
    for width in PULSE_WIDTHS_PS:
        for cycle in PULSE_STARTS:
            # two periods under way at the pulse
            first_line = len(scenario.lines)
            scenario.outputs_dropped = True
            scenario.strobes(2, interval=START_INTERVAL, background=True)
            scenario.outputs_dropped = False
            if cycle >= 19:
                scenario.lines[first_line][0:3] = [0xFF, 0xFF, 0xFF]
            scenario.idle(START_INTERVAL + cycle)
            scenario.feed_limit_set(0xFF, 0)
            scenario.reset_pulse(RESET_SAMPLE, width)
            scenario.join()

            # restart, then the start
            scenario.idle(PULSE_RESTART)
            scenario.out_sync()
            scenario.feed_set(0xFF, base)
            scenario.feed_limit_set(0xFF, FEED_OPEN)
            scenario.idle(START_FILL)
            scenario.strobes(PULSE_STROBES, interval=START_INTERVAL)
            scenario.drain()
            base += 100
    scenario.check_flags(underrun=0, overflow=0)
    scenario.finish()
    return scenario


# A write of 1 to CTRL while the core domain is in reset, with ENABLE and FREQ staged during the reset
# and a new page written before it. Nothing is applied after the release until a commit written then.
COMMIT_HELD_PS = 2000000


def run_commit_in_reset(taps):
    generator = random.Random(32)
    scenario = Scenario("commit_in_reset", taps)
    start(scenario, short_paths(generator, longest=16.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)
    scenario.drain()
    scenario.read(STATUS, 0x2, 0xF)
    assert scenario.model.active_page == 1
    scenario.write_page(short_paths(generator, longest=14.0))

    # core reset with the commit and the core resources refused
    scenario.op(OP_RESET, a=RESET_CORE, b=1)
    scenario.model.core_reset()
    scenario.poll(STATUS, 0x4, 0x4)
    scenario.write(CTRL, 1, error=True)
    scenario.read(STATUS, 0x4, 0xF)
    scenario.read(CTRL, 0x0)
    scenario.write(CTRL, 0)
    scenario.read(UNDERRUN, error=True)
    scenario.write(path_address(0x200, 3, 0, 0), 0x1234, error=True)
    scenario.read(path_address(0x200, 3, 0, 1), error=True)
    scenario.read(path_address(0x400, 3, 0, 0), error=True)
    scenario.set_enable(0x7B)
    for k, word in enumerate(commit_offsets()):
        scenario.set_freq(k, word)
    scenario.write(CTRL, 1, error=True)
    scenario.read(STATUS, 0x4, 0xF)
    scenario.idle(0, 24000)
    scenario.feed_set(0xFF, 3000)
    scenario.idle(0, COMMIT_HELD_PS - 42000)
    scenario.op(OP_RESET, a=RESET_CORE, b=0)
    scenario.poll(STATUS, 0x0, 0x4)
    scenario.read(STATUS, 0x0, 0xF)
    scenario.out_sync()
    scenario.idle(START_FILL)

    # no commit pending after the release: page 0 active, no carrier enabled
    scenario.strobes(10, interval=20)
    scenario.read(STATUS, 0x0, 0xF)
    scenario.read(CTRL, 0x0)
    scenario.read(ENABLE, 0x7B, 0xFF)

    # a commit written after the release puts page 1 live with the values staged in the reset
    scenario.write(CTRL, 1)
    scenario.model.request_commit()
    scenario.read(STATUS, 0x1, 0xF)
    scenario.strobes(2, interval=20)
    scenario.poll(STATUS, 0x2, 0x3)
    assert scenario.model.active_page == 1
    scenario.strobes(38, interval=20)
    scenario.drain()
    for p in (0, 7, 15):
        for field in range(3):
            scenario.read_path(0x400, p, field)
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


# A write of 1 to CTRL with rst_core_n asserted at each of RACE_OFFSETS_PS from the hclk edge that
# takes its address phase: across the address phase, from -2,500 ps, and the data phase, whose edge
# at 2,500 ps decodes the write, to past that edge. Page 0 is live and no commit pending at each
# write. The reset is held RACE_HELD_PS and released. An OKAY must leave the commit pending after
# the release and page 1 live from the first accepted strobe; an ERROR must leave nothing pending and
# page 0 live. Both pages hold paths that never move, and no carrier is enabled, so the outputs are
# the same either way; a core reset then puts page 0 live again for the next write.
RACE_OFFSETS_PS = [-2390 + 230 * i for i in range(24)]
RACE_LEAST = 2


def race_held_ps(i):
    return 60000 + 20000 * (i * 7 % 9)


def run_commit_reset_race(taps):
    generator = random.Random(33)
    scenario = Scenario("commit_reset_race", taps)
    start(scenario, short_paths(generator, longest=16.0), 0xFF, carrier_offsets(generator))
    scenario.strobes(30)
    scenario.drain()
    scenario.read(STATUS, 0x2, 0xF)

    # both pages still, no carrier staged, page 0 live
    def still_paths():
        return [Path(delay_word(2.5 + 1.1 * p), 0, 20000 - 1000 * p, generator.randrange(1 << 28), 0)
                for p in range(PATHS)]
    assert scenario.model.active_page == 1
    scenario.write_page(still_paths())
    core_pulse(scenario, 3000, pending=False)
    assert scenario.model.active_page == 0
    scenario.write_page(still_paths())
    scenario.set_enable(0x00)
    scenario.strobes(10, interval=20)

    base = 6000
    for i, offset in enumerate(RACE_OFFSETS_PS):
        scenario.commit_race(offset)
        scenario.idle(0, 24000)
        scenario.feed_set(0xFF, base)
        scenario.idle(0, race_held_ps(i) - 42000)
        scenario.op(OP_RESET, a=RESET_CORE, b=0)
        scenario.poll(STATUS, 0x0, 0x4)
        scenario.race_check(STATUS, okay=0x1, error=0x0, mask=0xF)
        scenario.out_sync()
        scenario.idle(START_FILL)
        scenario.strobes(1, interval=20)
        scenario.idle(60)
        scenario.race_check(STATUS, okay=0x2, error=0x0, mask=0xF)
        core_pulse(scenario, base + 500, pending=False)
        base += 1000
    scenario.race_count(RACE_LEAST)

    # a commit written now puts page 1 live with every carrier
    scenario.set_enable(0xFF)
    for k, word in enumerate(commit_offsets()):
        scenario.set_freq(k, word)
    scenario.write(CTRL, 1)
    scenario.model.request_commit()
    scenario.read(STATUS, 0x1, 0xF)
    scenario.strobes(2, interval=20)
    scenario.poll(STATUS, 0x2, 0x3)
    assert scenario.model.active_page == 1
    scenario.strobes(38, interval=20)
    scenario.drain()
    for p in (0, 7, 15):
        for field in range(3):
            scenario.read_path(0x400, p, field)
    scenario.check_flags(underrun=0, overflow=0, overrun=0)
    scenario.finish()
    return scenario


RUNS = [run_workload, run_reset_sample, run_reset_core, run_reset_host, run_limits, run_banks, run_host, run_capture,
        run_align, run_commit_edges, run_reset_edges, run_host_race, run_reset_core_sweep, run_output_full,
        run_reset_core_tags, run_reset_core_capture, run_overrun_window_1125, run_overrun_window_1200,
        run_host_wait, run_commit_reset, run_commit_reapply, run_readonly_write,
        run_output_start, run_output_start_slip, run_restart_pulse_taken, run_output_start_pulse,
        run_commit_in_reset, run_commit_reset_race]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for run in RUNS:
        scenario = run(arguments.taps)
        scenario.write_files(arguments.out, arguments.taps)
        print("%-16s %5d operations %5d strobes" % (scenario.name, len(scenario.ops), len(scenario.lines)))


if __name__ == "__main__":
    main()

CARRIERS = 8
PATHS = 16
HISTORY = 1024
START_LEVEL = 2

DMIN = 2 << 36
DMAX = 1021 << 36

# Device 0x5A4F, base layers of release 1.3, metal revision 0 (ID[7:0] from the revision ties).
ID_VALUE = 0x5A4F1300

ATAN_TABLE = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
              5215, 2608, 1304, 652, 326, 163, 81, 41, 20]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


# PATH RECORD FIELDS

def field_delay(d):
    return d & ((1 << 46) - 1)


def field_rate_gain(rate, gain):
    return ((rate & ((1 << 30) - 1)) << 16) | (gain & 0xFFFF)


def field_phase(phase, phase_rate):
    return ((phase & ((1 << 28) - 1)) << 18) | (phase_rate & ((1 << 18) - 1))


def decode_record(fields):
    f0, f1, f2 = fields
    return {
        "d": f0 & ((1 << 46) - 1),
        "r": signed(f1 >> 16, 30),
        "g": f1 & 0xFFFF,
        "ph": (f2 >> 18) & ((1 << 28) - 1),
        "pr": signed(f2, 18),
    }


# PATH ADVANCE

def clamp_delay(d):
    if d < DMIN:
        return DMIN, True
    if d > DMAX:
        return DMAX, True
    return d, False


def advance(fields):
    """Return the broadcast values, the written-back fields and the clamp flag."""
    rec = decode_record(fields)
    d_used, clamped_read = clamp_delay(rec["d"])
    broadcast = {
        "delay": (d_used + (1 << 9)) >> 10,
        "phase": rec["ph"] >> 4,
        "gain": rec["g"],
    }
    d_next, clamped_next = clamp_delay(d_used + rec["r"])
    ph_next = (rec["ph"] + rec["pr"]) % (1 << 28)
    written = (field_delay(d_next), fields[1], field_phase(ph_next, rec["pr"]))
    return broadcast, written, clamped_read or clamped_next


def split_delay(delay):
    """Integer delay m and u0.16 fraction M of a broadcast u10.26 delay."""
    return delay >> 26, (delay >> 10) % (1 << 16)


# CARRIER PHASE

def carrier_phase(freq, delay, rec_phase):
    product = freq * delay
    frac = (((product % (1 << 52)) + (1 << 27)) >> 28) % (1 << 24)
    return (rec_phase + frac) % (1 << 24)


# CORDIC

def cordic(theta, gain):
    quadrant = theta >> 22
    z = theta % (1 << 22)
    x = (gain * 39797 + (1 << 13)) >> 14
    y = 0
    for i in range(18):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        assert fits_signed(x, 22) and fits_signed(y, 22) and fits_signed(z, 25)
    if quadrant == 0:
        xq, yq = x, y
    elif quadrant == 1:
        xq, yq = -y, x
    elif quadrant == 2:
        xq, yq = -x, -y
    else:
        xq, yq = y, -x
    c_i = (xq + 2) >> 2
    c_q = (yq + 2) >> 2
    assert fits_signed(c_i, 18) and fits_signed(c_q, 18)
    return c_i, c_q


# INTERPOLATION COEFFICIENTS

def fd_coeff(frac, taps=4):
    """Coefficients for taps s[-2], s[-1], s[0], s[+1] (oldest first)."""
    a = frac
    b = (1 << 16) - frac
    c = (1 << 17) - frac
    e = (1 << 16) + frac
    p_ab = (a * b) >> 16
    p_eb = (e * b) >> 16
    p_ae = (a * e) >> 16
    if taps == 4:
        h_p1 = -((((p_ab * c) >> 16) * 43691) >> 18)
        h_0 = ((p_eb * c) >> 16) >> 1
        h_m1 = ((p_ae * c) >> 16) >> 1
        h_m2 = -((((p_ae * b) >> 16) * 43691) >> 18)
    elif taps == 3:
        h_p1 = -(p_ab >> 1)
        h_0 = p_eb
        h_m1 = p_ae >> 1
        h_m2 = 0
    elif taps == 2:
        h_p1 = 0
        h_0 = b
        h_m1 = a
        h_m2 = 0
    else:
        raise ValueError("TAPS must be 2, 3 or 4")
    coefficients = [h_m2, h_m1, h_0, h_p1]
    assert all(fits_signed(h, 18) for h in coefficients)
    return coefficients


# FILTER, PRODUCT, SUM, OUTPUT

def fd_filter(coefficients, samples):
    acc_i = 0
    acc_q = 0
    for h, word in zip(coefficients, samples):
        s_i, s_q = unpack_iq(word)
        acc_i += h * s_i
        acc_q += h * s_q
    f_i = (acc_i + (1 << 15)) >> 16
    f_q = (acc_q + (1 << 15)) >> 16
    assert fits_signed(f_i, 18) and fits_signed(f_q, 18)
    return f_i, f_q


def path_product(f_i, f_q, c_i, c_q):
    p_i = f_i * c_i - f_q * c_q
    p_q = f_i * c_q + f_q * c_i
    return (p_i + 1) >> 1, (p_q + 1) >> 1


def output_round(sum_i, sum_q):
    """Round the path sum to s16 I and Q; returns the word and the saturation flag."""
    saturated = False
    result = []
    for value in (sum_i, sum_q):
        y = (value + (1 << 13)) >> 14
        if y > 32767:
            y = 32767
            saturated = True
        elif y < -32768:
            y = -32768
            saturated = True
        result.append(y)
    return pack_iq(result[0], result[1]), saturated


def tap_index(n, m, j):
    return n - m - 2 + j


def tap_bank_address(n, m, j):
    rec_bank = (n - m - 2) % 4
    t = tap_index(n, m, j)
    return (rec_bank + j) % 4, (t // 4) % 256


def path_contribution(broadcast, freq, samples, taps):
    """Complex product p of one path for one carrier, from its four tap samples."""
    m, frac = split_delay(broadcast["delay"])
    theta = carrier_phase(freq, broadcast["delay"], broadcast["phase"])
    c_i, c_q = cordic(theta, broadcast["gain"])
    f_i, f_q = fd_filter(fd_coeff(frac, taps), samples)
    return path_product(f_i, f_q, c_i, c_q)


class SampleAlignment:
    """Which input sample every carrier pops at each accepted strobe ('Sample numbering').

    No carrier pops until every input FIFO holds START_LEVEL samples. From that
    strobe on, input sample i of every carrier is popped at the i-th accepted
    strobe after it, or zero is popped with an underrun when sample i has not
    arrived in time (it is dropped when it arrives). Any reset that empties the
    FIFOs starts the count again.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.started = False
        self.index = 0

    def strobe(self, arrived):
        """arrived[k]: samples of carrier k taken in time for this strobe since the FIFOs were emptied.

        Returns the input index popped by each carrier (None for a zero) and the underrun mask.
        """
        if not self.started:
            if min(arrived) < START_LEVEL:
                return [None] * CARRIERS, 0
            self.started = True
        index = self.index
        self.index += 1
        popped = []
        underrun = 0
        for k in range(CARRIERS):
            if arrived[k] > index:
                popped.append(index)
            else:
                popped.append(None)
                underrun |= 1 << k
        return popped, underrun


class ZombaModel:
    """Period-level model of the top: path engine, histories, lanes and registers.

    A history sample or a path record may be unknown (None), for instance around
    an asynchronous reset, and an output that reads one is then unknown ('X').
    """

    def __init__(self, taps=4):
        self.taps = taps
        self.pages = [[[None, None, None] for _ in range(PATHS)] for _ in range(2)]
        self.staged_enable = 0
        self.staged_freq = [0] * CARRIERS
        self.commit_pending = False
        self.commit_page = 1
        self.core_reset()

    # RESETS

    def core_reset(self):
        """rst_core_n: sequencer, histories, active configuration and core flags."""
        self.n = 0
        self.written = 0
        self.banks = [[[None] * 256 for _ in range(4)] for _ in range(CARRIERS)]
        self.active_page = 0
        self.enable = 0
        self.freq = [0] * CARRIERS
        self.underrun = 0
        self.overflow = 0
        self.saturate = 0
        self.period_saturated = 0
        self.clamp = 0
        self.clamp_unknown = 0
        self.overrun = 0

    def host_reset(self):
        """hresetn: staging registers and an untaken commit."""
        self.staged_enable = 0
        self.staged_freq = [0] * CARRIERS
        self.commit_pending = False

    def forget_page(self, page):
        """Mark a page unknown, for a core reset that cuts its write-backs."""
        self.pages[page] = [[None, None, None] for _ in range(PATHS)]

    # HOST ACCESS

    def write_path(self, path, field, value):
        assert not self.commit_pending
        self.pages[1 - self.active_page][path][field] = value & ((1 << 46) - 1)

    def read_path(self, page, path, field):
        value = self.pages[page][path][field]
        assert value is not None, "read of an unknown path field"
        return value

    def write_enable(self, value):
        assert not self.commit_pending
        self.staged_enable = value & 0xFF

    def write_freq(self, carrier, value):
        assert not self.commit_pending
        self.staged_freq[carrier] = signed(value, 34)

    def request_commit(self):
        """The page inactive at the request goes live at the next accepted strobe, across a core reset too."""
        self.commit_pending = True
        self.commit_page = 1 - self.active_page

    def overrun_strobe(self):
        self.overrun = min(self.overrun + 1, 0xFFFF)

    # PERIOD

    def strobe(self, samples, underrun_mask=0, dropped_mask=0, outputs_held=False):
        """Process one accepted strobe.

        samples holds the popped word of each carrier (None when unknown).
        dropped_mask marks the carriers whose output FIFO is full, so that
        their output of this period is dropped: it sets OVERFLOW, and never
        SATURATE, saturated or not. period_saturated marks the carriers whose output
        saturated in this period, written or dropped.
        Returns one entry per carrier: None when the carrier is disabled,
        else the output word, or 'X' when it depends on an unknown value.
        With outputs_held every lane is disabled for the period, as from a
        sample reset until the start.
        """
        if self.commit_pending:
            self.active_page = self.commit_page
            self.enable = self.staged_enable
            self.freq = list(self.staged_freq)
            self.commit_pending = False
        enable = 0 if outputs_held else self.enable
        n = self.n
        self.underrun |= underrun_mask

        for k in range(CARRIERS):
            self.banks[k][n % 4][(n // 4) % 256] = samples[k]
        self.written = min(self.written + 1, HISTORY)

        sums = [[0, 0] for _ in range(CARRIERS)]
        unknown = [False] * CARRIERS
        page = self.pages[self.active_page]
        for p in range(PATHS):
            fields = page[p]
            if None in fields:
                if self.enable:
                    raise AssertionError("path %d of the active page is unknown" % p)
                self.clamp_unknown |= 1 << p
                continue
            broadcast, written, clamped = advance(fields)
            page[p] = list(written)
            if clamped:
                self.clamp |= 1 << p
            m, _ = split_delay(broadcast["delay"])
            for k in range(CARRIERS):
                if not (enable >> k) & 1:
                    continue
                taps = []
                for j in range(4):
                    if m + 2 - j >= self.written:
                        taps.append(0)
                        continue
                    bank, address = tap_bank_address(n, m, j)
                    taps.append(self.banks[k][bank][address])
                if None in taps:
                    unknown[k] = True
                    continue
                p_i, p_q = path_contribution(broadcast, self.freq[k], taps, self.taps)
                sums[k][0] += p_i
                sums[k][1] += p_q

        outputs = []
        self.period_saturated = 0
        for k in range(CARRIERS):
            if not (enable >> k) & 1:
                outputs.append(None)
                continue
            dropped = (dropped_mask >> k) & 1
            if dropped:
                self.overflow |= 1 << k
            if unknown[k]:
                outputs.append("X")
                continue
            assert fits_signed(sums[k][0], 40) and fits_signed(sums[k][1], 40)
            word, saturated = output_round(*sums[k])
            if saturated:
                self.period_saturated |= 1 << k
                if not dropped:
                    self.saturate |= 1 << k
            outputs.append(word)
        self.n += 1
        return outputs

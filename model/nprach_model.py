"""Bit-exact reference model of the NPRACH preamble detector."""

import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))

from gen_tables import sincos_table  # noqa: E402

COS_TABLE, SIN_TABLE = sincos_table()

CANDIDATES = 48
SETS = 4
TONES = 12
GROUPS = 4
SYMBOLS = 5
SLOTS = 5
ENTRIES = 96
HOP_ORDER = (1, -1, 6, -6)
TRANSFORM_POINTS = 64
CORDIC_ITERATIONS = 12
CORDIC_ANGLES = [math.floor(2 ** 24 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                 for i in range(CORDIC_ITERATIONS)]

MASK24 = (1 << 24) - 1

# register map
REG_ID = 0x0000
REG_CELL_ID = 0x0001
REG_THRESHOLD = 0x0002
REG_LOOP = 0x0003
REG_FREQ_INIT = 0x0004
REG_DRIFT_INIT = 0x0005
REG_STATUS = 0x0006
REG_UPDATE_COUNT = 0x0007
BLOCK_ID = 0x4E505241
LOOP_RESET = 0x00000602
THRESHOLD_RESET = 0x00001000

# stimulus operation codes
OP_BEAT = 0
OP_IDLE = 1
OP_WRITE = 2
OP_DRAIN = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Hop sequence

def gold_sequence(c_init, length):
    """c(0) to c(length-1) of 3GPP TS 36.211, section 7.2."""
    total = length + 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def hop_function(cell_id, count):
    """f(0) to f(count-1) of 3GPP TS 36.211, section 10.1.6.1."""
    c = gold_sequence(cell_id, 10 * count + 10)
    values = []
    previous = 0
    for t in range(count):
        word = sum(c[n] << (n - 10 * t - 1) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + word % 11 + 1) % 12
        values.append(previous)
    return values


def hop_offsets(cell_id, count):
    """o(t) for t = 0 to count-1: zero in repetition 0, f(t) after it."""
    values = hop_function(cell_id, count)
    return [0] + values[1:count]


def candidate_tones(n_init, offset):
    """Local tones k0 to k3 of a candidate in a repetition with offset o(t)."""
    k0 = (n_init + offset) % 12
    k1 = k0 + 1 if k0 % 2 == 0 else k0 - 1
    k2 = k1 + 6 if k1 < 6 else k1 - 6
    k3 = k2 + 1 if k2 % 2 == 0 else k2 - 1
    return (k0, k1, k2, k3)


def tone_hops(tones):
    """Hops h01, h12 and h23 between the groups of one repetition."""
    return (tones[1] - tones[0], tones[2] - tones[1], tones[3] - tones[2])


# Gatherer

def group_sum(accumulator, sample):
    """Rounded group sum from the sum of symbols 0 to 3 and symbol 4."""
    return (accumulator + sample + 4) >> 3


def history_address(slot, group, tone):
    return slot * 48 + group * 12 + tone


def history_half(antenna, i, q):
    """Data and bit mask of one antenna's half of a history word."""
    half = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
    shift = 32 * antenna
    return half << shift, 0xFFFFFFFF << shift


def history_write(memory, address, data, mask):
    memory[address] = (memory[address] & ~mask) | (data & mask)


def history_samples(word):
    """Both antennas' (I, Q) of a history word."""
    return ((signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16)))


def replay_addresses(candidate, first_rep, last_rep, offsets):
    """History addresses of a candidate's window, oldest repetition first."""
    addresses = []
    for t in range(first_rep, last_rep + 1):
        tones = candidate_tones(candidate % TONES, offsets[t] % 12)
        for group in range(GROUPS):
            addresses.append(history_address(t % SLOTS, group, tones[group]))
    return addresses


# Phase generator

def gap_drift_step(drift, gap_shift):
    """Dg = (D * (N + 1)) >>> 1 with the product taken at full width."""
    gap = 1 << gap_shift
    return ((signed(drift, 24) * (gap + 1)) >> 1) & MASK24


def phase_sequence(frequency, drift, gap_shift, count):
    """(freq_j, phase_j) for the samples j = 0 to count-1 of one replay."""
    gap_step = gap_drift_step(drift, gap_shift)
    frequency &= MASK24
    drift &= MASK24
    phase = 0
    values = [(frequency, phase)]
    for j in range(1, count):
        after_gap = j % GROUPS == 0
        step = gap_step if j % GROUPS in (0, 1) and j >= GROUPS else drift
        frequency = (frequency + step) & MASK24
        advance = frequency << gap_shift if after_gap else frequency
        phase = (phase + advance) & MASK24
        values.append((frequency, phase))
    return values


# Table and derotation

def table_address(phase):
    return ((phase + (1 << 13)) >> 14) % 1024


def table_lookup(phase):
    address = table_address(phase)
    return COS_TABLE[address], SIN_TABLE[address]


def derotate(sample, cosine, sine):
    """Sample times exp(-j*2*pi*p), rounded to 12 bits."""
    yi, yq = sample
    zi = saturate((yi * cosine + yq * sine + (1 << 15)) >> 16, 12)
    zq = saturate((yq * cosine - yi * sine + (1 << 15)) >> 16, 12)
    return zi, zq


def conjugate_product(current, previous):
    """current * conj(previous), rounded and saturated to 19 bits."""
    qi = saturate((current[0] * previous[0] + current[1] * previous[1] + 16) >> 5, 19)
    qq = saturate((current[1] * previous[0] - current[0] * previous[1] + 16) >> 5, 19)
    return qi, qq


def hop_sums(samples, hops, frequency, drift, gap_shift):
    """Sums S+1, S-1, S+6 and S-6 of one candidate.

    samples holds the 4W replayed history words as two antennas' (I, Q),
    hops the W tuples (h01, h12, h23).
    """
    phases = phase_sequence(frequency, drift, gap_shift, len(samples))
    sums = {hop: [0, 0] for hop in HOP_ORDER}
    previous = None
    for j, sample in enumerate(samples):
        cosine, sine = table_lookup(phases[j][1])
        derotated = [derotate(antenna, cosine, sine) for antenna in sample]
        group = j % GROUPS
        if group > 0:
            total = sums[hops[j // GROUPS][group - 1]]
            for antenna in range(2):
                qi, qq = conjugate_product(derotated[antenna], previous[antenna])
                total[0] = signed(total[0] + qi, 24)
                total[1] = signed(total[1] + qq, 24)
        previous = derotated
    return [tuple(sums[hop]) for hop in HOP_ORDER]


# Timing transform

def bit_reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


def transform_input(sums):
    values = [(0, 0)] * TRANSFORM_POINTS
    for position, value in zip((1, 63, 6, 58), sums):
        values[position] = value
    return values


def transform_stage(values, stage):
    """One radix-2 decimation-in-frequency stage, scaled by one half."""
    half = 32 >> stage
    result = list(values)
    for base in range(0, TRANSFORM_POINTS, 2 * half):
        for i in range(half):
            ui, uq = values[base + i]
            vi, vq = values[base + i + half]
            di = ui - vi
            dq = uq - vq
            result[base + i] = (saturate((ui + vi + 1) >> 1, 24),
                                saturate((uq + vq + 1) >> 1, 24))
            address = (16 * (i << stage)) % 1024
            wc = COS_TABLE[address]
            ws = SIN_TABLE[address]
            result[base + i + half] = (saturate((di * wc - dq * ws + (1 << 11)) >> 12, 24),
                                       saturate((di * ws + dq * wc + (1 << 11)) >> 12, 24))
    return result


def timing_transform(sums):
    """Transform outputs X[m] in natural order m."""
    values = transform_input(sums)
    for stage in range(6):
        values = transform_stage(values, stage)
    return [values[bit_reverse6(m)] for m in range(TRANSFORM_POINTS)]


# Peak detector

def peak_search(outputs, threshold):
    """(bin, metric, detection flag, peak value) over X[0] to X[63]."""
    best_bin = 0
    best_power = -1
    for m, (xi, xq) in enumerate(outputs):
        power = xi * xi + xq * xq
        if power > best_power:
            best_bin = m
            best_power = power
    metric = min(best_power >> 8, (1 << 32) - 1)
    return best_bin, metric, int(metric >= threshold), outputs[best_bin]


# Drift estimator

def cordic_angle(xi, xq):
    """Angle of (xi, xq) as a 24-bit two's complement fraction of a turn."""
    if xi < 0:
        x, y, z = -xi, -xq, 1 << 23
    else:
        x, y, z = xi, xq, 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = signed(x, 26)
        y = signed(y, 26)
    return signed(z, 24)


def loop_filter(frequency, drift, error, freq_shift, drift_shift, gap_shift, sliding):
    """(F_upd, D_upd, F_next, D_next), all as unsigned 24-bit words."""
    drift_update = (drift + (signed(error, 24) >> drift_shift)) & MASK24
    frequency_update = (frequency + (signed(error, 24) >> freq_shift)) & MASK24
    advance = 3 + (1 << gap_shift) if sliding else 0
    frequency_next = (frequency_update + advance * drift_update) & MASK24
    return frequency_update, drift_update, frequency_next, drift_update


# Report

def report_beats(candidate, rep, detected, peak_bin, width, metric,
                 frequency_update, drift_update):
    first = ((candidate << 57) | ((rep & 0xFF) << 49) | (detected << 48)
             | (peak_bin << 42) | (width << 32) | metric)
    second = ((1 << 63) | (candidate << 57) | ((rep & 0xFF) << 49)
              | ((frequency_update & MASK24) << 24) | (drift_update & MASK24))
    return first, second


def unpack_report(first, second):
    return {
        "candidate": (first >> 57) & 0x3F,
        "rep": (first >> 49) & 0xFF,
        "detected": (first >> 48) & 1,
        "bin": (first >> 42) & 0x3F,
        "width": (first >> 32) & 0x7,
        "metric": first & 0xFFFFFFFF,
        "frequency": signed(second >> 24, 24),
        "drift": signed(second, 24),
    }


# One candidate of one update

def update_candidate(memory, candidate, rep, offsets, frequency, drift, snapshot):
    """Replay, transform, peak and estimator for one candidate.

    Returns the two report beats and the state to write back.
    """
    first_rep = max(0, rep - 4)
    width = rep - first_rep + 1
    addresses = replay_addresses(candidate, first_rep, rep, offsets)
    samples = [history_samples(memory[address]) for address in addresses]
    hops = [tone_hops(candidate_tones(candidate % TONES, offsets[t] % 12))
            for t in range(first_rep, rep + 1)]
    sums = hop_sums(samples, hops, frequency, drift, snapshot["gap_shift"])

    outputs = timing_transform(sums)
    peak_bin, metric, detected, peak = peak_search(outputs, snapshot["threshold"])
    error = cordic_angle(*peak)
    frequency_update, drift_update, frequency_next, drift_next = loop_filter(
        frequency, drift, error, snapshot["freq_shift"], snapshot["drift_shift"],
        snapshot["gap_shift"], rep >= 4)

    beats = report_beats(candidate, rep, detected, peak_bin, width, metric,
                         frequency_update, drift_update)
    return beats, (frequency_next, drift_next)


class HopSequence:
    """o(t) of one occasion, extended as the repetitions go on."""

    def __init__(self, cell_id):
        self.cell_id = cell_id
        self.offsets = hop_offsets(cell_id, 64)

    def __getitem__(self, t):
        while t >= len(self.offsets):
            self.offsets = hop_offsets(self.cell_id, 2 * len(self.offsets))
        return self.offsets[t]


class Detector:
    """Whole detector from tone beats and register writes to report beats.

    Every update runs to its end when its repetition completes, which is
    what the stalls guarantee in the hardware.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.cell_id = 0
        self.threshold = THRESHOLD_RESET
        self.loop = LOOP_RESET
        self.freq_init = 0
        self.drift_init = 0
        self.format_error = 0
        self.update_count = 0
        self.reports = []

        self.memories = [[0] * 256 for _ in range(SETS)]
        self.track = [(0, 0)] * CANDIDATES
        self.valid = [False] * CANDIDATES
        self.hop_sequence = HopSequence(0)

        # the previous beat counts as tagged after a reset
        self.previous_tag = 1
        self.in_occasion = False
        self.rep = 0
        self.group = 0
        self.symbol = 0
        self.seen = set()
        self.accumulators = [(0, 0)] * ENTRIES

    # Registers

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == REG_CELL_ID:
            self.cell_id = data & 0x1FF
        elif address == REG_THRESHOLD:
            self.threshold = data
        elif address == REG_LOOP:
            self.loop = data & 0x31F1F
        elif address == REG_FREQ_INIT:
            self.freq_init = data & MASK24
        elif address == REG_DRIFT_INIT:
            self.drift_init = data & MASK24
        elif address == REG_STATUS and data & 1:
            self.format_error = 0

    def read(self, address):
        address &= 0xFFFF
        if address == REG_ID:
            return BLOCK_ID
        if address == REG_CELL_ID:
            return self.cell_id
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_LOOP:
            return self.loop
        if address == REG_FREQ_INIT:
            return self.freq_init
        if address == REG_DRIFT_INIT:
            return self.drift_init
        if address == REG_STATUS:
            # BUSY reads 0 because every update here ends within its beat
            return (self.format_error | (int(self.in_occasion) << 2)
                    | ((self.rep & 0xFF) << 8))
        if address == REG_UPDATE_COUNT:
            return self.update_count & 0xFFFFFFFF
        return 0

    def snapshot(self):
        return {
            "threshold": self.threshold,
            "freq_shift": self.loop & 0x1F,
            "drift_shift": (self.loop >> 8) & 0x1F,
            "gap_shift": (self.loop >> 16) & 0x3,
            "freq_init": self.freq_init,
            "drift_init": self.drift_init,
        }

    # Framing

    def start_occasion(self):
        self.in_occasion = True
        self.rep = 0
        self.group = 0
        self.symbol = 0
        self.seen = set()
        self.hop_sequence = HopSequence(self.cell_id)
        self.valid = [False] * CANDIDATES

    def beat(self, word):
        tag = (word >> 39) & 1
        antenna = (word >> 38) & 1
        tone_bin = (word >> 32) & 0x3F
        i = signed(word, 16)
        q = signed(word >> 16, 16)

        starts = tag == 1 and self.previous_tag == 0
        self.previous_tag = tag
        if starts:
            if self.in_occasion and (self.seen or self.symbol or self.group):
                self.format_error = 1
            self.start_occasion()
        elif not self.in_occasion:
            return

        # Only the first symbol of an occasion is tagged.
        first_symbol = self.rep == 0 and self.group == 0 and self.symbol == 0
        entry = antenna * 48 + tone_bin
        if tone_bin > 47 or entry in self.seen or tag != int(first_symbol):
            self.format_error = 1
            self.in_occasion = False
            return
        self.seen.add(entry)

        # Accumulate
        if self.symbol == 0:
            self.accumulators[entry] = (i, q)
        elif self.symbol < SYMBOLS - 1:
            sum_i, sum_q = self.accumulators[entry]
            self.accumulators[entry] = (sum_i + i, sum_q + q)
        else:
            sum_i, sum_q = self.accumulators[entry]
            data, mask = history_half(antenna, group_sum(sum_i, i), group_sum(sum_q, q))
            address = history_address(self.rep % SLOTS, self.group, tone_bin % TONES)
            history_write(self.memories[tone_bin // TONES], address, data, mask)

        if len(self.seen) < ENTRIES:
            return
        self.seen = set()
        self.symbol += 1
        if self.symbol < SYMBOLS:
            return
        self.symbol = 0
        self.group += 1
        if self.group < GROUPS:
            return
        self.group = 0
        self.run_update(self.rep)
        self.rep += 1

    # Update

    def run_update(self, rep):
        snapshot = self.snapshot()
        for candidate in range(CANDIDATES):
            if self.valid[candidate]:
                frequency, drift = self.track[candidate]
            else:
                frequency, drift = snapshot["freq_init"], snapshot["drift_init"]
            beats, state = update_candidate(
                self.memories[candidate // TONES], candidate, rep, self.hop_sequence,
                frequency, drift, snapshot)
            self.reports.extend(beats)
            self.track[candidate] = state
            self.valid[candidate] = True
        self.update_count += 1


def run_stimulus(words, detector=None):
    """Feed case stimulus words to a detector and return its report beats."""
    if detector is None:
        detector = Detector()
    for word in words:
        code = word >> 60
        if code == OP_BEAT:
            detector.beat(word & ((1 << 40) - 1))
        elif code == OP_WRITE:
            detector.write((word >> 32) & 0xFFFF, word & 0xFFFFFFFF)
        elif code not in (OP_IDLE, OP_DRAIN):
            raise ValueError(f"unknown stimulus code {code} in {word:016x}")
    return detector.reports


def read_words(path):
    """Words of a case file, one a line, after its generator's comment line."""
    lines = pathlib.Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("#")]

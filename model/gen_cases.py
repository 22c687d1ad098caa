# Writes the test cases tests/cases/NAME.in and NAME.out, the reports coming from the model.
# Usage: python3 model/gen_cases.py rewrites them all; the seeds are fixed, so the files are reproducible.

import cmath
import math
import pathlib
import random
from dataclasses import dataclass

import nprach_model as model

SUBCARRIER_HZ = 3750.0
SYMBOL_S = 1.0 / SUBCARRIER_HZ
PREFIX_S = 2048 / 30.72e6
GROUP_S = PREFIX_S + 5 * SYMBOL_S

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Preamble:
    candidate: int
    delay_s: float
    offset_hz: float
    drift_hz_s: float = 0.0
    amplitude: float = 8000.0


def drift_word(drift_hz_s):
    """Drift in 2^-24 turn per group period squared."""
    return round(drift_hz_s * GROUP_S ** 2 * 2 ** 24) & model.MASK24


def true_frequency(preamble, group_start_s):
    """Offset in turns per group period at the centre of a group."""
    centre = group_start_s + PREFIX_S + 2.5 * SYMBOL_S
    return (preamble.offset_hz + preamble.drift_hz_s * centre) * GROUP_S


def timing_bin(delay_s):
    return 64 * delay_s * SUBCARRIER_HZ % 64


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


class Generator:
    """FFT bins of NPRACH format 0 for a set of preambles, with noise.

    The delay is applied as a phase slope across the subcarriers, which is
    exact while it stays inside the cyclic prefix.
    """

    def __init__(self, preambles, seed, noise=300.0, gap_shift=0, cell_id=0,
                 order="random"):
        self.preambles = preambles
        self.random = random.Random(seed)
        self.noise = noise
        self.gap_shift = gap_shift
        self.cell_id = cell_id
        self.order = order
        self.hop_sequence = model.HopSequence(cell_id)
        self.channel = {(p.candidate, antenna): self.random.uniform(0, 2 * math.pi)
                        for p in preambles for antenna in range(2)}

    def group_start(self, rep, group):
        period = (3 + (1 << self.gap_shift)) * GROUP_S
        return rep * period + group * GROUP_S

    def tone(self, candidate, rep, group):
        tones = model.candidate_tones(candidate % 12, self.hop_sequence[rep] % 12)
        return 12 * (candidate // 12) + tones[group]

    def gaussian(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
        angle = 2 * math.pi * self.random.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle))

    def symbol_values(self, rep, group, symbol):
        """Quantized (I, Q) for each (antenna, bin) of one symbol."""
        centre = self.group_start(rep, group) + PREFIX_S + (symbol + 0.5) * SYMBOL_S
        values = {}
        for antenna in range(2):
            for tone_bin in range(48):
                values[(antenna, tone_bin)] = self.noise * self.gaussian()

        for p in self.preambles:
            subcarrier = self.tone(p.candidate, rep, group)
            phase = 2 * math.pi * (p.offset_hz * centre + 0.5 * p.drift_hz_s * centre ** 2
                                   - subcarrier * SUBCARRIER_HZ * p.delay_s)
            leakage = (p.offset_hz + p.drift_hz_s * centre) / SUBCARRIER_HZ
            for antenna in range(2):
                rotation = p.amplitude * complex(
                    math.cos(phase + self.channel[(p.candidate, antenna)]),
                    math.sin(phase + self.channel[(p.candidate, antenna)]))
                for tone_bin in range(48):
                    distance = subcarrier - tone_bin
                    gain = sinc(distance + leakage) * (-1) ** distance
                    values[(antenna, tone_bin)] += rotation * gain

        return {key: (quantize(value.real), quantize(value.imag))
                for key, value in values.items()}

    def beat_order(self):
        entries = [(antenna, tone_bin) for tone_bin in range(48) for antenna in range(2)]
        if self.order == "descending":
            entries.reverse()
        elif self.order == "random":
            shuffle(entries, self.random)
        return entries

    def symbol_beats(self, rep, group, symbol, tag):
        values = self.symbol_values(rep, group, symbol)
        return [tone_word(values[entry][0], values[entry][1], entry[1], entry[0], tag)
                for entry in self.beat_order()]

    def noise_symbol(self, tag=0):
        values = {}
        for antenna in range(2):
            for tone_bin in range(48):
                value = self.noise * self.gaussian()
                values[(antenna, tone_bin)] = (quantize(value.real), quantize(value.imag))
        return [tone_word(values[entry][0], values[entry][1], entry[1], entry[0], tag)
                for entry in self.beat_order()]

    def repetition(self, rep):
        """Every beat of one repetition, the first symbol tagged in repetition 0."""
        beats = []
        for group in range(4):
            for symbol in range(5):
                tag = int(rep == 0 and group == 0 and symbol == 0)
                beats += self.symbol_beats(rep, group, symbol, tag)
        return beats


# Only random() is used, because Python keeps its sequence for a seed across
# versions and not that of shuffle() or choice().

def shuffle(items, source):
    for index in range(len(items) - 1, 0, -1):
        other = int(source.random() * (index + 1))
        items[index], items[other] = items[other], items[index]


def choice(items, source):
    return items[int(source.random() * len(items))]


def quantize(value):
    return max(-32768, min(32767, int(math.floor(value + 0.5))))


def tone_word(i, q, tone_bin, antenna, tag):
    return (tag << 39) | (antenna << 38) | (tone_bin << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


class Stream:
    """Stimulus words of one case."""

    def __init__(self):
        self.words = []

    def beats(self, words):
        self.words += [(model.OP_BEAT << 60) | word for word in words]

    def idle(self, cycles):
        self.words.append((model.OP_IDLE << 60) | cycles)

    def write(self, address, data):
        self.words.append((model.OP_WRITE << 60) | (address << 32) | (data & 0xFFFFFFFF))

    def drain(self):
        self.words.append(model.OP_DRAIN << 60)

    def repetition(self, generator, rep, writes=(), idle=0):
        """One repetition, with (beat offset, address, data) writes inside it.

        idle puts that many idle cycles before every symbol.
        """
        beats = generator.repetition(rep)
        pending = sorted(writes)
        for position in range(0, len(beats), 96):
            if idle:
                self.idle(idle)
            for offset in range(position, position + 96):
                while pending and pending[0][0] == offset:
                    _, address, data = pending.pop(0)
                    self.write(address, data)
                self.beats([beats[offset]])
        if pending:
            raise ValueError("write offset beyond the repetition")


def loop_word(freq_shift=2, drift_shift=6, gap_shift=0):
    return freq_shift | (drift_shift << 8) | (gap_shift << 16)


# Cases

WORKLOAD_CELL = 211
WORKLOAD_GAP = 1
WORKLOAD_THRESHOLD = 20
WORKLOAD_PREAMBLES = [
    Preamble(3, 10e-6, 120.0, 0.0, 18000),
    Preamble(9, 60e-6, -250.0, 400.0, 14000),
    Preamble(14, 33e-6, -150.0, 300.0, 20000),
    Preamble(26, 0.0, -40.0, 800.0, 15000),
    Preamble(35, 50e-6, 200.0, 0.0, 12000),
    Preamble(44, 26.7e-6, -330.0, -1000.0, 20000),
]


def workload_case():
    generator = Generator(WORKLOAD_PREAMBLES, 1001, noise=4000.0, gap_shift=WORKLOAD_GAP,
                          cell_id=WORKLOAD_CELL)
    stream = Stream()
    stream.write(model.REG_CELL_ID, WORKLOAD_CELL)
    stream.write(model.REG_THRESHOLD, WORKLOAD_THRESHOLD)
    stream.write(model.REG_LOOP, loop_word(gap_shift=WORKLOAD_GAP))
    stream.beats(generator.noise_symbol())
    for rep in range(12):
        stream.repetition(generator, rep)
    stream.drain()
    return stream


def descending_case():
    preambles = [
        Preamble(47, 40e-6, 90.0, 0.0, 16000),
        Preamble(38, 12e-6, -180.0, 200.0, 12000),
        Preamble(0, 64e-6, 250.0, -500.0, 14000),
        Preamble(20, 5e-6, -60.0, 0.0, 10000),
    ]
    generator = Generator(preambles, 1002, noise=2500.0, gap_shift=2, cell_id=77,
                          order="descending")
    stream = Stream()
    stream.write(model.REG_CELL_ID, 77)
    stream.write(model.REG_THRESHOLD, 200)
    stream.write(model.REG_LOOP, loop_word(gap_shift=2))
    stream.beats(generator.noise_symbol())
    for rep in range(7):
        stream.repetition(generator, rep)
    stream.drain()
    return stream


def occasions_case():
    stream = Stream()
    stream.write(model.REG_THRESHOLD, 200)

    # Start in the middle of a repetition. The tagged tail is dropped too,
    # because the beat before the first one counts as tagged after a reset.
    lead = Generator([Preamble(7, 20e-6, 100.0)], 1003, cell_id=0)
    stream.beats(lead.symbol_beats(0, 0, 0, tag=1)[66:])
    stream.beats(lead.symbol_beats(0, 0, 1, tag=0))
    stream.beats(lead.symbol_beats(0, 0, 2, tag=0))

    # Spurious tag: a second tagged symbol right after the first
    stream.beats(lead.symbol_beats(0, 0, 0, tag=1))
    stream.beats(lead.symbol_beats(0, 0, 1, tag=1))
    stream.beats(lead.symbol_beats(0, 0, 2, tag=0))
    stream.write(model.REG_STATUS, 1)

    # First occasion, then a duplicate entry in its fourth repetition
    stream.write(model.REG_CELL_ID, 5)
    first = Generator([Preamble(7, 20e-6, 100.0, 0.0, 16000),
                       Preamble(30, 45e-6, -200.0, 300.0, 12000)],
                      1004, noise=2500.0, cell_id=5)
    for rep in range(3):
        stream.repetition(first, rep)
    stream.beats(first.symbol_beats(3, 0, 0, tag=0))
    stream.beats(first.symbol_beats(3, 0, 1, tag=0))
    broken = first.symbol_beats(3, 0, 2, tag=0)
    stream.beats(broken[:40] + [broken[12]] + broken[40:])
    stream.idle(4000)
    stream.drain()
    stream.write(model.REG_STATUS, 1)

    # Bin above 47
    stream.write(model.REG_CELL_ID, 390)
    second = Generator([Preamble(7, 8e-6, -150.0, 0.0, 14000),
                        Preamble(45, 30e-6, 280.0, -800.0, 18000)],
                       1005, noise=2500.0, cell_id=390)
    stream.beats(second.symbol_beats(0, 0, 0, tag=1))
    stream.beats(second.symbol_beats(0, 0, 1, tag=0))
    broken = second.symbol_beats(0, 0, 2, tag=0)
    broken[20] = (broken[20] & ~(0x3F << 32)) | (50 << 32)
    stream.beats(broken)
    stream.idle(500)
    stream.write(model.REG_STATUS, 1)

    # Missing beat, then the next occasion's tag
    stream.beats(second.symbol_beats(0, 0, 0, tag=1))
    stream.beats(second.symbol_beats(0, 0, 1, tag=0))
    stream.beats(second.symbol_beats(0, 0, 2, tag=0)[:95])

    # Second occasion
    for rep in range(3):
        stream.repetition(second, rep)
    stream.drain()
    return stream


def config_case():
    first = Generator([Preamble(2, 15e-6, 150.0, 0.0, 16000),
                       Preamble(19, 55e-6, -220.0, 500.0, 14000),
                       Preamble(41, 35e-6, 60.0, -200.0, 12000)],
                      1006, noise=2500.0, gap_shift=1, cell_id=100)
    second = Generator([Preamble(8, 25e-6, -90.0, 0.0, 16000),
                        Preamble(33, 5e-6, 310.0, 0.0, 14000)],
                       1007, noise=2500.0, gap_shift=1, cell_id=444)

    # (beat offset in the repetition, address, data)
    writes = {
        0: [(500, model.REG_THRESHOLD, 100)],
        1: [(100, model.REG_THRESHOLD, 300),
            (900, model.REG_LOOP, loop_word(1, 4, 1))],
        2: [(150, model.REG_FREQ_INIT, 0xAB123456),
            (1500, model.REG_LOOP, 0xFFFFFFFF)],
        3: [(400, model.REG_LOOP, loop_word(3, 6, 0)),
            (1000, model.REG_DRIFT_INIT, 0xFFF000),
            (1700, model.REG_CELL_ID, 333)],
        4: [(120, model.REG_THRESHOLD, 0x1000),
            (800, model.REG_LOOP, loop_word(2, 5, 1)),
            (1300, model.REG_CELL_ID, 0xFFFF01BC)],
        5: [(200, model.REG_FREQ_INIT, 0xFF8000),
            (600, model.REG_DRIFT_INIT, 0x000400),
            (1100, model.REG_THRESHOLD, 250)],
    }

    stream = Stream()
    stream.write(model.REG_CELL_ID, 100)
    stream.write(model.REG_LOOP, loop_word(gap_shift=1))
    stream.beats(first.noise_symbol())
    for rep in range(6):
        stream.repetition(first, rep, writes[rep])
    stream.repetition(second, 0)
    stream.drain()
    return stream


def extreme_case():
    # Every bin at full scale: 48 preambles that saturate the 16-bit input,
    # at the edge of the frequency range and with the largest drift tracked
    # across the longest gap.
    source = random.Random(1008)
    preambles = []
    for candidate in range(48):
        offset = choice((-355.0, -350.0, 345.0, 355.0, source.uniform(-357.0, 357.0)), source)
        drift = choice((-5000.0, 5000.0, source.uniform(-5000.0, 5000.0)), source)
        delay = source.uniform(0.0, PREFIX_S)
        preambles.append(Preamble(candidate, delay, offset, drift, 46000.0))
    generator = Generator(preambles, 1009, noise=2000.0, gap_shift=3, cell_id=503,
                          order="ascending")
    stream = Stream()
    stream.write(model.REG_CELL_ID, 503)
    stream.write(model.REG_LOOP, loop_word(gap_shift=3))
    stream.beats(generator.noise_symbol())
    for rep in range(6):
        stream.repetition(generator, rep)
    stream.drain()
    return stream


def startup_case():
    preambles = [Preamble(11, 18e-6, 40.0, 0.0, 15000),
                 Preamble(24, 42e-6, -120.0, 100.0, 12000),
                 Preamble(36, 61e-6, 200.0, 0.0, 18000)]
    generator = Generator(preambles, 1010, noise=2500.0, cell_id=17, order="ascending")
    stream = Stream()
    stream.write(model.REG_CELL_ID, 17)
    stream.write(model.REG_THRESHOLD, 600)
    stream.beats(generator.noise_symbol())
    for rep in range(3):
        stream.repetition(generator, rep, idle=25)
    stream.drain()
    return stream


# Group 0 is derotated at phase 0, where cos = 2047 and sin = 0. A group sum
# stays within +-20480, so there yi * 2047 can end neither in 0x8000 (yi would
# be -32768) nor in 0x7FFF (-30719). The later groups sit 100 table addresses
# apart, where both table values are off the axes.
ROUNDING_FREQ = 100 << 14
ROUNDING_LIMIT = 20000


def uniform_int(low, high, source):
    return low + int(source.random() * (high - low + 1))


def rounding_sample(cosine, sine, low_bits, source):
    """Group sum whose derotated I or Q, before the shift, ends in low_bits."""
    while True:
        sample = [uniform_int(-ROUNDING_LIMIT, ROUNDING_LIMIT, source) for _ in range(2)]
        if source.random() < 0.5:
            factors = (cosine, sine)
        else:
            factors = (-sine, cosine)
        # solve for the part with an odd factor
        solved = 0 if factors[0] % 2 else 1
        other = 1 - solved
        inverse = pow(factors[solved], -1, 1 << 16)
        sample[solved] = model.signed((low_bits - factors[other] * sample[other]) * inverse, 16)
        if abs(sample[solved]) <= ROUNDING_LIMIT:
            return tuple(sample)


def rounding_antenna(low_bits, product_bits, source):
    """Group sums 0 to 3 of one antenna of one candidate.

    Groups 1 to 3 derotate onto low_bits, and the I and Q of each conjugate
    product end in product_bits before the shift by 5.
    """
    while True:
        sample = (uniform_int(-ROUNDING_LIMIT, ROUNDING_LIMIT, source),
                  uniform_int(-ROUNDING_LIMIT, ROUNDING_LIMIT, source))
        previous = model.derotate(sample, *model.table_lookup(0))
        # one odd part, so that the first product can reach any low bits
        if sum(previous) % 2 == 0:
            continue
        samples = [sample]
        for group in range(1, 4):
            cosine, sine = model.table_lookup(group * ROUNDING_FREQ)
            # a few low-bit pairs are rare at addresses 200 and 300, so start over
            for _ in range(4000):
                sample = rounding_sample(cosine, sine, low_bits, source)
                current = model.derotate(sample, cosine, sine)
                product_i = current[0] * previous[0] + current[1] * previous[1]
                product_q = current[1] * previous[0] - current[0] * previous[1]
                if (product_i % 32, product_q % 32) == product_bits:
                    break
            else:
                break
            samples.append(sample)
            previous = current
        if len(samples) == 4:
            return samples


def symbol_share(group_value, symbol):
    """Symbols that add up to 8 times the group sum, so that it comes out exact."""
    base, extra = divmod(8 * group_value, 5)
    return base + int(symbol < extra)


def rounding_case():
    # The I and Q of a product take opposite boundaries, one odd and one even.
    # Every derotated sample then has exactly one odd part, so the product
    # that follows it can still be steered onto any pair of low bits.
    source = random.Random(1011)
    history = {}
    for candidate in range(48):
        low_bits = 0x8000 if candidate % 2 == 0 else 0x7FFF
        product_bits = (16, 15) if candidate % 4 < 2 else (15, 16)
        tones = model.candidate_tones(candidate % 12, 0)
        for antenna in range(2):
            samples = rounding_antenna(low_bits, product_bits, source)
            for group in range(4):
                tone_bin = 12 * (candidate // 12) + tones[group]
                history[(group, antenna, tone_bin)] = samples[group]

    stream = Stream()
    stream.write(model.REG_FREQ_INIT, ROUNDING_FREQ)
    # full loop gains, so that the measured angle reaches frequency and drift
    stream.write(model.REG_LOOP, loop_word(0, 0, 0))
    first_repetition(stream, history)
    stream.drain()
    return stream


def first_repetition(stream, history):
    """Repetition 0 of a new occasion, with the group sums in history exact."""
    # one untagged beat, so that the tagged symbol starts the occasion
    stream.beats([tone_word(0, 0, 0, 0, 0)])
    for group in range(4):
        for symbol in range(5):
            tag = int(group == 0 and symbol == 0)
            words = []
            for tone_bin in range(48):
                for antenna in range(2):
                    i, q = history[(group, antenna, tone_bin)]
                    words.append(tone_word(symbol_share(i, symbol), symbol_share(q, symbol),
                                           tone_bin, antenna, tag))
            stream.beats(words)


# Halving case

# Transform rounding biases: sum I, sum Q, rotation I, rotation Q
TRANSFORM_BIASES = (1, 1, 1 << 11, 1 << 11)

# One-unit changes as (bias, new value). Candidate c of the halving case
# shows change c % 8 in stage c // 8.
BIAS_CHANGES = ((0, 0), (0, 2), (1, 0), (1, 2), (2, 2047), (2, 2049), (3, 2047), (3, 2049))

# Antenna 1 derotates groups 1 and 2 to exactly 32. Its products on the two
# +-1 hops then equal its groups 0 and 3, which trim antenna 0's products to
# the wanted sums by up to HALVING_TRIM.
HALVING_UNIT = (32, 0)
HALVING_TRIM = 640


def twiddle(stage, index):
    address = (16 * (index << stage)) % 1024
    return model.COS_TABLE[address], model.SIN_TABLE[address]


def transform_stage_biased(values, stage, biases=TRANSFORM_BIASES):
    """model.transform_stage with the rounding biases as an argument."""
    sum_i, sum_q, rotation_i, rotation_q = biases
    half = 32 >> stage
    result = list(values)
    for base in range(0, model.TRANSFORM_POINTS, 2 * half):
        for i in range(half):
            ui, uq = values[base + i]
            vi, vq = values[base + i + half]
            di = ui - vi
            dq = uq - vq
            wc, ws = twiddle(stage, i)
            result[base + i] = (model.saturate((ui + vi + sum_i) >> 1, 24),
                                model.saturate((uq + vq + sum_q) >> 1, 24))
            result[base + i + half] = (model.saturate((di * wc - dq * ws + rotation_i) >> 12, 24),
                                       model.saturate((di * ws + dq * wc + rotation_q) >> 12, 24))
    return result


def transform_values(sums, stages, changed_stage=None, biases=TRANSFORM_BIASES):
    """Values after the first stages, with other biases in one of them."""
    values = model.transform_input(sums)
    for stage in range(stages):
        values = transform_stage_biased(
            values, stage, biases if stage == changed_stage else TRANSFORM_BIASES)
    return values


def transform_report(sums, changed_stage=None, biases=TRANSFORM_BIASES):
    """Peak bin, metric and angle, all that a report shows at full loop gains."""
    values = transform_values(sums, 6, changed_stage, biases)
    outputs = [values[model.bit_reverse6(m)] for m in range(model.TRANSFORM_POINTS)]
    peak_bin, metric, _, peak = model.peak_search(outputs, 0)
    return peak_bin, metric, model.cordic_angle(*peak)


def rounding_step(bias):
    return 2 if bias < 2 else 4096


def boundary_residue(bias, value):
    """Residue of the unrounded value at which a changed bias rounds otherwise."""
    return -max(value, TRANSFORM_BIASES[bias]) % rounding_step(bias)


def unrounded(u, v, stage, index, bias):
    """The value that a bias rounds: u + v, or (u - v) times the twiddle."""
    if bias < 2:
        return u[bias] + v[bias]
    di = u[0] - v[0]
    dq = u[1] - v[1]
    wc, ws = twiddle(stage, index)
    return di * wc - dq * ws if bias == 2 else di * ws + dq * wc


def halved(value, times):
    """value after that many halvings, each rounded up."""
    return -(-value >> times)


# Boundary butterfly of a stage: upper and lower position, twiddle index.
# Up to stage 3 its upper input is S+1 halved once a stage, and its lower
# input is zero. Stage 4 takes S-1, halved likewise, as the lower input.
# Stage 5 takes S+6 or S-6 as the upper input and half the sum of stage 4's
# inputs as the lower one.

def butterfly(stage):
    if stage == 5:
        return 0, 1, 0
    return 1, 1 + (32 >> stage), 1


def nearest_difference(difference, stage, index, bias, residue, radius):
    """Difference nearest the given one whose rotation lands on residue."""
    wc, ws = twiddle(stage, index)
    factors = (wc, -ws) if bias == 2 else (ws, wc)
    best = None
    for solved in range(2):
        other = 1 - solved
        divisor = math.gcd(factors[solved], 4096)
        period = 4096 // divisor
        for offset in range(-radius, radius + 1):
            trial = list(difference)
            trial[other] += offset
            rest = residue - factors[other] * trial[other]
            if rest % divisor:
                continue

            # the solved part is fixed modulo period; take the value nearest the start
            inverse = pow(factors[solved] // divisor, -1, period) if period > 1 else 0
            value = rest // divisor * inverse % period
            trial[solved] += (value - trial[solved]) % period
            if trial[solved] - difference[solved] > period // 2:
                trial[solved] -= period
            distance = max(abs(trial[0] - difference[0]), abs(trial[1] - difference[1]))
            if distance <= radius and (best is None or distance < best[0]):
                best = (distance, tuple(trial))
    return None if best is None else best[1]


def on_boundary(sums, stage, bias, residue):
    """Sums with S+1 (up to stage 3) or S-1 moved to put the butterfly on residue."""
    plus = sums[1]
    minus = sums[-1]
    upper, _, index = butterfly(stage)
    if stage <= 3:
        u = tuple(halved(part, stage) for part in plus)
        v = (0, 0)
    elif stage == 4:
        u = tuple(halved(part, 4) for part in plus)
        v = tuple(halved(part, 4) for part in minus)
    else:
        u = transform_values([sums[hop] for hop in model.HOP_ORDER], 5)[upper]
        v = tuple(halved(halved(p, 4) + halved(m, 4), 1) for p, m in zip(plus, minus))

    if bias < 2:
        flip = (u[bias] + v[bias] - residue) % 2
        moving = u if stage <= 3 else v
        moving = tuple(part + flip * (k == bias) for k, part in enumerate(moving))
    else:
        difference = nearest_difference((u[0] - v[0], u[1] - v[1]), stage, index, bias,
                                        residue, 60 if stage <= 3 else 40)
        if difference is None:
            return None
        moving = difference if stage <= 3 else (u[0] - difference[0], u[1] - difference[1])

    moved = dict(sums)
    if stage <= 3:
        moved[1] = tuple(part << stage for part in moving)
    elif stage == 4:
        moved[-1] = tuple(part << 4 for part in moving)
    else:
        # S-1 whose halved sum with S+1 is exactly the lower input
        moved[-1] = tuple((2 * part - halved(p, 4)) << 4 for part, p in zip(moving, plus))
    return moved


def antenna_chain(targets, source):
    """Antenna 0's derotated groups, whose three products come near the targets."""
    first, second, third = targets
    for _ in range(60):
        z1 = (300 + 605 * source.random()) * cmath.exp(2j * math.pi * source.random())
        z0 = (32 * first / z1).conjugate()
        z2 = 32 * second / z1.conjugate()
        if abs(z2) < 1:
            continue
        z3 = 32 * third / z2.conjugate()
        groups = [(round(z.real), round(z.imag)) for z in (z0, z1, z2, z3)]
        if all(abs(part) <= HALVING_TRIM for group in groups for part in group):
            return groups
    return None


def halving_candidate(candidate, source):
    """Derotated groups of both antennas, and the hop sums they give."""
    stage, change = divmod(candidate, 8)
    bias, value = BIAS_CHANGES[change]
    residue = boundary_residue(bias, value)
    biases = list(TRANSFORM_BIASES)
    biases[bias] = value
    hops = model.tone_hops(model.candidate_tones(candidate % 12, 0))
    upper, lower, index = butterfly(stage)
    output = upper if bias < 2 else lower
    half = 32 >> stage
    first = output - output % half

    for _ in range(1000):
        # preamble peaking behind the rounded output
        peak = model.bit_reverse6(first + int(source.random() * half))
        amplitude = source.uniform(2000.0, 26000.0)
        phase = 2 * math.pi * source.random()
        wanted = {hop: amplitude * cmath.exp(1j * (phase - 2 * math.pi * hop * peak / 64))
                  for hop in model.HOP_ORDER}

        # Stages 4 and 5 rotate by 0 or 1/4 turn, so their exact half needs a
        # difference of 2048, and the preamble is scaled to it.
        if bias >= 2 and residue == 2048 and stage >= 4:
            if stage == 4:
                difference = (wanted[1] - wanted[-1]) / 16
                along = difference.imag if bias == 2 else difference.real
            else:
                difference = (wanted[hops[1]] - wanted[1] - wanted[-1]) / 32
                along = difference.real if bias == 2 else difference.imag
            if abs(along) < 100:
                continue
            wanted = {hop: number * 2048 / abs(along) for hop, number in wanted.items()}

        groups = antenna_chain([wanted[hops[0]], wanted[hops[1]] - complex(*HALVING_UNIT),
                                wanted[hops[2]]], source)
        if groups is None:
            continue
        products = [model.conjugate_product(groups[k], groups[k - 1]) for k in (1, 2, 3)]
        sums = {hop: (round(number.real), round(number.imag)) for hop, number in wanted.items()}
        sums[hops[1]] = (products[1][0] + HALVING_UNIT[0], products[1][1] + HALVING_UNIT[1])
        sums[-hops[1]] = (0, 0)
        sums = on_boundary(sums, stage, bias, residue)
        if sums is None:
            continue

        trims = [(sums[hops[k]][0] - products[k][0], sums[hops[k]][1] - products[k][1])
                 for k in (0, 2)]
        if any(abs(part) > HALVING_TRIM for trim in trims for part in trim):
            continue
        ordered = [sums[hop] for hop in model.HOP_ORDER]
        if transform_report(ordered) == transform_report(ordered, stage, biases):
            continue

        values = transform_values(ordered, stage)
        if unrounded(values[upper], values[lower], stage, index, bias) % rounding_step(bias) \
                != residue:
            raise ValueError(f"halving candidate {candidate} is off its boundary")
        trimming = [(trims[0][0], -trims[0][1]), HALVING_UNIT, HALVING_UNIT, trims[1]]
        return (groups, trimming), ordered
    raise ValueError(f"no groups found for halving candidate {candidate}")


def group_value(derotated):
    """Group sum nearest zero that derotates at phase 0 to the value."""
    value = (derotated << 16) // 2047
    while (value * 2047 + (1 << 15)) >> 16 < derotated:
        value += 1
    while (value * 2047 + (1 << 15)) >> 16 > derotated:
        value -= 1
    toward_zero = -1 if value > 0 else 1
    while ((value + toward_zero) * 2047 + (1 << 15)) >> 16 == derotated:
        value += toward_zero
    if not -20480 <= value <= 20479:
        raise ValueError(f"no group sum derotates to {derotated}")
    return value


def halving_case():
    # Every phase stays 0 at zero frequency and drift, where the table holds
    # 2047 and 0, so a derotated group is its group sum times 2047/65536.
    # Candidate c puts the unrounded value of one butterfly of stage c // 8
    # on the boundary of change c % 8, and the peak behind its output.
    source = random.Random(1012)
    history = {}
    for candidate in range(48):
        antennas, sums = halving_candidate(candidate, source)
        tones = model.candidate_tones(candidate % 12, 0)
        samples = []
        for group in range(4):
            tone_bin = 12 * (candidate // 12) + tones[group]
            for antenna in range(2):
                derotated = antennas[antenna][group]
                history[(group, antenna, tone_bin)] = (group_value(derotated[0]),
                                                       group_value(derotated[1]))
            samples.append((history[(group, 0, tone_bin)], history[(group, 1, tone_bin)]))
        if model.hop_sums(samples, [model.tone_hops(tones)], 0, 0, 0) != sums:
            raise ValueError(f"halving candidate {candidate} gives other hop sums")

    stream = Stream()
    stream.write(model.REG_LOOP, loop_word(0, 0, 0))
    first_repetition(stream, history)
    stream.drain()
    return stream


CASES = {
    "workload": workload_case,
    "descending": descending_case,
    "occasions": occasions_case,
    "config": config_case,
    "extreme": extreme_case,
    "startup": startup_case,
    "rounding": rounding_case,
    "halving": halving_case,
}


HEADER = "# Generated by model/gen_cases.py; do not edit.\n"


def case_files(name):
    """Text of NAME.in and NAME.out."""
    words = CASES[name]().words
    reports = model.run_stimulus(words)
    stimulus = HEADER + "".join(f"{word:016x}\n" for word in words)
    expected = HEADER + "".join(f"{beat:016x}\n" for beat in reports)
    return stimulus, expected


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        stimulus, expected = case_files(name)
        (CASE_DIR / f"{name}.in").write_text(stimulus)
        (CASE_DIR / f"{name}.out").write_text(expected)
        print(f"{name}: {stimulus.count(chr(10)) - 1} stimulus words, "
              f"{expected.count(chr(10)) - 1} report beats")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bit-true reference model of the sic canceller datapath and of its records."""

import argparse
import math
import random
import sys
from collections import deque
from dataclasses import dataclass, field

ROLL_OFF = 0.35
TAP_SCALE = 64
TAPS_PER_PHASE = 6
TIMING_PHASES = 4
TABLE_SCALE = 127
TABLE_SIZE = 256
CORDIC_STEPS = 14

BURST_CHIPS = 1024
BURST_SAMPLES = 2 * BURST_CHIPS
SYMBOLS = 64
SEGMENTS = 16
SEGMENT_SAMPLES = 128
SEGMENT_LIMIT = 2047
GAIN_LIMIT = 511

PHASE_BITS = 23
PHASE_MASK = (1 << PHASE_BITS) - 1
COUNT_MASK = 0xFFFF
WINDOW_CHIPS = 4096
AGE_LIMIT = 3968
EXPIRY_AGE = 4064
QUEUE_RECORDS = 40
COUNTER_LIMIT = 255

BURST = 0
READOUT = 1

REVISIONS = ("A0", "B1")


def signed(value, bits):
    """Read the low bits of value as a two's-complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, what):
    """Raise when value does not fit a signed field of the given width."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ArithmeticError(f"{what} = {value} does not fit {bits} bits")
    return value


# tables

def rrc_pulse(t, roll_off=ROLL_OFF):
    """Root-raised-cosine pulse at t chips, normalized to 1 at t = 0."""
    peak = 1 - roll_off + 4 * roll_off / math.pi
    if t == 0:
        return 1.0
    if abs(abs(4 * roll_off * t) - 1) < 1e-12:
        edge = math.pi / (4 * roll_off)
        value = roll_off / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(edge) + (1 - 2 / math.pi) * math.cos(edge))
        return value / peak
    numerator = math.sin(math.pi * t * (1 - roll_off)) + 4 * roll_off * t * math.cos(math.pi * t * (1 + roll_off))
    return numerator / (math.pi * t * (1 - (4 * roll_off * t) ** 2)) / peak


def rrc_taps():
    """Polyphase taps h[p][s][k] for the four timing phases and two samples."""
    return [[[math.floor(TAP_SCALE * rrc_pulse(s / 2 + p / 8 + k - 3) + 0.5) for k in range(TAPS_PER_PHASE)]
             for s in range(2)]
            for p in range(TIMING_PHASES)]


def rotation_tables():
    """Cosine and sine tables C[n], S[n] over 256 steps of a cycle."""
    cosine = [math.floor(TABLE_SCALE * math.cos(2 * math.pi * n / TABLE_SIZE) + 0.5) for n in range(TABLE_SIZE)]
    sine = [math.floor(TABLE_SCALE * math.sin(2 * math.pi * n / TABLE_SIZE) + 0.5) for n in range(TABLE_SIZE)]
    return cosine, sine


def cordic_angles():
    """CORDIC step angles T[i] = atan(2^-i) in 2^-16 cycles."""
    return [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]


TAPS = rrc_taps()
COSINE, SINE = rotation_tables()
ANGLES = cordic_angles()


# replica

def lfsr_step(state):
    """One step of the code LFSR, x^16 + x^14 + x^13 + x^11 + 1."""
    feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (feedback << 15) | (state >> 1)


def code_bits(seed, count=BURST_CHIPS):
    """Code bits b_j, bit 0 of the LFSR state after j steps."""
    state = seed & COUNT_MASK
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = lfsr_step(state)
    return bits


def symbol_value(symbol):
    """QPSK value (I, Q) of a 2-bit symbol (b1, b0)."""
    return 1 - 2 * (symbol & 1), 1 - 2 * ((symbol >> 1) & 1)


def chip_values(seed, symbols):
    """Spread chips x_j = c_j times the symbol value, as (I, Q)."""
    if len(symbols) != SYMBOLS:
        raise ValueError(f"a burst has {SYMBOLS} symbols, not {len(symbols)}")
    chips = []
    for j, bit in enumerate(code_bits(seed)):
        code = 1 - 2 * bit
        value_i, value_q = symbol_value(symbols[j >> 4])
        chips.append((code * value_i, code * value_q))
    return chips


def replica(seed, phase, symbols):
    """Replica r(m) of a burst, 2048 samples (I, Q) at timing phase p."""
    chips = chip_values(seed, symbols)
    samples = []
    for m in range(BURST_SAMPLES):
        j = m >> 1
        taps = TAPS[phase][m & 1]
        total_i = 0
        total_q = 0
        for k, tap in enumerate(taps):
            index = j + 3 - k
            if 0 <= index < BURST_CHIPS:
                total_i += tap * chips[index][0]
                total_q += tap * chips[index][1]
        samples.append((check_width(total_i, 8, "replica I"), check_width(total_q, 8, "replica Q")))
    return samples


# rotation

def rotate(sample, theta):
    """Rotate a replica sample by the table vector of a 23-bit phase."""
    n = (theta >> 15) & 0xFF
    cosine = COSINE[n]
    sine = SINE[n]
    r_i, r_q = sample
    v_i = (r_i * cosine - r_q * sine + 64) >> 7
    v_q = (r_i * sine + r_q * cosine + 64) >> 7
    return check_width(v_i, 9, "rotated I"), check_width(v_q, 9, "rotated Q")


def estimation_phase(m, coarse_freq):
    """Phase of sample m in the estimation pass."""
    return (64 * coarse_freq * m) & PHASE_MASK


def subtraction_phase(m, coarse_freq, phi):
    """Phase of sample m in the subtraction pass, centred on the burst."""
    start = (-((2047 * phi) >> 1)) & PHASE_MASK
    return (start + (64 * coarse_freq + phi) * m) & PHASE_MASK


# estimation and fit

@dataclass
class Fit:
    sh: int
    phi: int
    gain: tuple
    d: tuple = (0, 0)
    centre: tuple = (0, 0)


@dataclass
class Estimate:
    segments: list
    energy: int
    fit: Fit


def cordic(d_i, d_q):
    """atan2(d_q, d_i) in 2^-16 cycles as a signed 16-bit value, 0 for a zero vector."""
    if d_i == 0 and d_q == 0:
        return 0
    x, y, angle = d_i, d_q, 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    for i, step in enumerate(ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        angle &= 0xFFFF
    return signed(angle, 16)


def gain_component(centre, sh, energy):
    """One component of the fitted gain with 8 fraction bits."""
    if energy == 0:
        return 0
    magnitude = min(GAIN_LIMIT, (abs(centre) << (sh + 8)) // (TABLE_SCALE * energy))
    return -magnitude if centre < 0 else magnitude


def fit(segments, energy):
    """Normalize the segment sums, fit the residual phase step and the gain."""
    largest = max(max(abs(z_i), abs(z_q)) for z_i, z_q in segments)
    sh = 0
    while (largest >> sh) > SEGMENT_LIMIT:
        sh += 1
    reduced = [(z_i >> sh, z_q >> sh) for z_i, z_q in segments]

    d_i = 0
    d_q = 0
    for g in range(SEGMENTS - 1):
        next_i, next_q = reduced[g + 1]
        this_i, this_q = reduced[g]
        d_i += next_i * this_i + next_q * this_q
        d_q += next_q * this_i - next_i * this_q
    phi = cordic(d_i, d_q)

    centre_i = 0
    centre_q = 0
    for g, (y_i, y_q) in enumerate(reduced):
        psi = ((phi * (2 * g - 15)) >> 1) & 0xFFFF
        n = ((-psi) & 0xFFFF) >> 8
        centre_i += y_i * COSINE[n] - y_q * SINE[n]
        centre_q += y_i * SINE[n] + y_q * COSINE[n]

    gain = (gain_component(centre_i, sh, energy), gain_component(centre_q, sh, energy))
    return Fit(sh, phi, gain, (d_i, d_q), (centre_i, centre_q))


def estimate(window_samples, seed, phase, coarse_freq, symbols):
    """Estimation pass and fit over the 2048 window samples of a burst."""
    shape = replica(seed, phase, symbols)
    segments = []
    energy = 0
    for g in range(SEGMENTS):
        total_i = 0
        total_q = 0
        for m in range(g * SEGMENT_SAMPLES, (g + 1) * SEGMENT_SAMPLES):
            v_i, v_q = rotate(shape[m], estimation_phase(m, coarse_freq))
            w_i, w_q = window_samples[m]
            total_i += w_i * v_i + w_q * v_q
            total_q += w_q * v_i - w_i * v_q
            energy += shape[m][0] ** 2 + shape[m][1] ** 2
        segments.append((check_width(total_i, 25, "segment sum I"), check_width(total_q, 25, "segment sum Q")))
    if energy >= 1 << 25:
        raise ArithmeticError(f"energy = {energy} does not fit 25 bits")
    return Estimate(segments, energy, fit(segments, energy))


# subtraction

def products(seed, phase, coarse_freq, symbols, fitted):
    """Products q of the rotated replica and the gain, 2048 samples."""
    shape = replica(seed, phase, symbols)
    gain_i, gain_q = fitted.gain
    result = []
    for m, sample in enumerate(shape):
        v_i, v_q = rotate(sample, subtraction_phase(m, coarse_freq, fitted.phi))
        q_i = (v_i * gain_i - v_q * gain_q + 128) >> 8
        q_q = (v_i * gain_q + v_q * gain_i + 128) >> 8
        result.append((q_i, q_q))
    return result


def clamp(d, revision="A0"):
    """Clamp a difference to 8 bits, returning (value, positive flag, negative flag)."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    positive = d > 127
    negative = d <= -128
    if positive:
        return 127, True, False
    if negative:
        tie = 1 if revision == "B1" else 0
        return -128 | tie, False, True
    return d, False, False


def subtract_products(window_samples, result_products, revision="A0"):
    """Subtract q from the window samples, returning new samples and flags ((pI, nI), (pQ, nQ))."""
    samples = []
    flags = []
    for (w_i, w_q), (q_i, q_q) in zip(window_samples, result_products):
        out_i, positive_i, negative_i = clamp(w_i - q_i, revision)
        out_q, positive_q, negative_q = clamp(w_q - q_q, revision)
        samples.append((out_i, out_q))
        flags.append(((positive_i, negative_i), (positive_q, negative_q)))
    return samples, flags


def subtract(window_samples, seed, phase, coarse_freq, symbols, fitted, revision="A0"):
    """Subtraction pass over the 2048 window samples of a burst."""
    return subtract_products(window_samples, products(seed, phase, coarse_freq, symbols, fitted), revision)


def cancel_burst(window_samples, seed, phase, coarse_freq, symbols, revision="A0"):
    """Estimate and subtract one burst, returning (samples, flags, estimate)."""
    result = estimate(window_samples, seed, phase, coarse_freq, symbols)
    samples, flags = subtract(window_samples, seed, phase, coarse_freq, symbols, result.fit, revision)
    return samples, flags, result


# chip words and records

def unpack_word(word):
    """Two samples (I, Q) of a chip word."""
    return [(signed(word >> (16 * s), 8), signed(word >> (16 * s + 8), 8)) for s in range(2)]


def pack_word(samples):
    """Chip word of two samples (I, Q)."""
    word = 0
    for s, (value_i, value_q) in enumerate(samples):
        word |= (value_i & 0xFF) << (16 * s) | (value_q & 0xFF) << (16 * s + 8)
    return word


def location(chip):
    """Bank and word of a chip in the window."""
    return chip & 7, (chip >> 3) & 0x1FF


def burst_record(start, seed, freq, phase, symbols):
    """Six words of a burst record."""
    if len(symbols) != SYMBOLS:
        raise ValueError(f"a burst has {SYMBOLS} symbols, not {len(symbols)}")
    if not -2048 <= freq <= 2047:
        raise ValueError(f"coarse frequency {freq} does not fit 12 bits")
    words = [BURST << 30 | (start & COUNT_MASK),
             (phase & 3) << 28 | (freq & 0xFFF) << 16 | (seed & COUNT_MASK)]
    for w in range(4):
        word = 0
        for k in range(16):
            word |= (symbols[16 * w + k] & 3) << (2 * k)
        words.append(word)
    return words


def readout_record(start, beats):
    """One word of a read-out record."""
    if not 0 <= beats < 2048:
        raise ValueError(f"beat count {beats} does not fit 11 bits")
    return [READOUT << 30 | beats << 16 | (start & COUNT_MASK)]


def parse_burst(record):
    """Descriptor and symbols of a burst record as a dict."""
    symbols = [(record[2 + (n >> 4)] >> (2 * (n & 15))) & 3 for n in range(SYMBOLS)]
    return {"start": record[0] & COUNT_MASK,
            "seed": record[1] & COUNT_MASK,
            "freq": signed(record[1] >> 16, 12),
            "phase": (record[1] >> 28) & 3,
            "symbols": symbols}


# block at record level

STATUS_BITS = {"DROP": 0, "FORMAT": 1, "LOST": 2, "OVERRUN": 3, "EXPIRED": 4, "CORE_RESET": 5, "CLAMP": 6}
COUNTERS = {"DROP": 0x03, "FORMAT": 0x04, "LOST": 0x05, "OVERRUN": 0x06, "EXPIRED": 0x07}
CTRL_RESET = 0x03
BLOCK_ID = 0x5C


@dataclass
class Result:
    kind: str
    accepted: bool
    estimate: Estimate = None
    flags: list = field(default_factory=list)
    expired: int = 0
    beats: list = field(default_factory=list)


class Window:
    """The window, symbol queue, status and counters of one block at record level."""

    def __init__(self, revision="A0"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.words = [0] * WINDOW_CHIPS
        self.ctrl = CTRL_RESET
        self.beats = []
        self.reset_core()

    def reset_core(self):
        """Core reset: the window contents stay, everything else of the core is cleared."""
        self.write_count = 0
        self.aligned = False
        self.since_alignment = 0
        self.queue = deque()
        self.partial = []
        self.discarding = True
        self.overlong = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.status = 1 << STATUS_BITS["CORE_RESET"]

    def reset_ring(self):
        """Ring reset: the register file takes its reset values and the core keeps running."""
        self.ctrl = CTRL_RESET
        self.status &= ~(1 << STATUS_BITS["CORE_RESET"])

    @property
    def stored_count(self):
        """Chips written since the last alignment, saturating at 4096."""
        return min(self.since_alignment, WINDOW_CHIPS)

    def event(self, name):
        """Set a sticky status bit and count in its saturating counter."""
        self.status |= 1 << STATUS_BITS[name]
        if name in self.counters:
            self.counters[name] = min(COUNTER_LIMIT, self.counters[name] + 1)

    # intake

    def intake(self, word, sync=False):
        """One intake chip word, with in_sync."""
        if sync and (not self.aligned or self.write_count != 0):
            self.aligned = True
            self.write_count = 0
            self.since_alignment = 0
        if not self.aligned:
            return
        self.words[self.write_count & (WINDOW_CHIPS - 1)] = word & 0xFFFFFFFF
        self.write_count = (self.write_count + 1) & COUNT_MASK
        self.since_alignment += 1

    def chip(self, chip):
        """Stored word of a chip."""
        return self.words[chip & (WINDOW_CHIPS - 1)]

    def samples(self, start, chips=BURST_CHIPS):
        """Window samples m = 2j + s of the chips from start."""
        result = []
        for j in range(chips):
            result.extend(unpack_word(self.chip(start + j)))
        return result

    # symbol port

    def symbol(self, word, last=False):
        """One word accepted on the symbol port, with sym_last."""
        if self.discarding:
            if last:
                self.discarding = False
                self.event("LOST")
            return
        if self.overlong:
            self.overlong = not last
            return
        if len(self.queue) >= QUEUE_RECORDS:
            raise OverflowError("symbol queue full, sym_ready is low")
        self.partial.append(word & 0xFFFFFFFF)
        if len(self.partial) > 6:
            self.partial = []
            self.overlong = not last
            self.event("FORMAT")
            return
        if not last:
            return
        record = self.partial
        self.partial = []
        kind = record[0] >> 30
        if (kind, len(record)) not in ((BURST, 6), (READOUT, 1)):
            self.event("FORMAT")
            return
        self.queue.append(record)

    def send(self, record):
        """All words of one record, with sym_last on the last."""
        for n, word in enumerate(record):
            self.symbol(word, n == len(record) - 1)

    # records

    def age(self, chip, write_count=None):
        """Age of a chip against a write count, on 16 bits."""
        count = self.write_count if write_count is None else write_count
        return (count - chip) & COUNT_MASK

    def accepts(self, start, length, write_count=None, stored_count=None):
        """Age rule at dequeue for a record over length chips from start."""
        if stored_count is None:
            stored_count = self.stored_count
            if write_count is not None:
                behind = signed(write_count - self.write_count, 16)
                stored_count = max(0, min(WINDOW_CHIPS, self.since_alignment + behind))
        return length <= self.age(start, write_count) <= min(stored_count, AGE_LIMIT)

    def step(self, write_count=None, stored_count=None, read_counts=None):
        """Dequeue and apply the next record while CTRL.RUN is set, or return None."""
        if not self.ctrl & 1 or not self.queue:
            return None
        return self.apply(self.queue.popleft(), write_count, stored_count, read_counts)

    def apply(self, record, write_count=None, stored_count=None, read_counts=None):
        """Apply one record, given the write count at dequeue and optionally at each chip or beat read."""
        if write_count is None:
            write_count = self.write_count
        kind = record[0] >> 30
        if kind == BURST:
            return self.apply_burst(record, write_count, stored_count, read_counts)
        if kind == READOUT:
            return self.apply_readout(record, write_count, stored_count, read_counts)
        raise ValueError(f"record type {kind} is reserved")

    def apply_burst(self, record, write_count, stored_count, read_counts):
        """Burst record: age rule, estimation, fit and subtraction with expiry."""
        burst = parse_burst(record)
        start = burst["start"]
        if not self.accepts(start, BURST_CHIPS, write_count, stored_count):
            self.event("DROP")
            return Result("burst", False)

        arguments = (burst["seed"], burst["phase"], burst["freq"], burst["symbols"])
        original = self.samples(start)
        samples, flags, result = cancel_burst(original, *arguments, revision=self.revision)
        if self.revision == "B1" and any(any(pair) for sample in flags for pair in sample):
            self.status |= 1 << STATUS_BITS["CLAMP"]

        expired = 0
        if not self.ctrl & 2:
            return Result("burst", True, result, flags, expired)
        for j in range(BURST_CHIPS):
            chip = (start + j) & COUNT_MASK
            count = write_count if read_counts is None else read_counts[j]
            if self.age(chip, count) > EXPIRY_AGE:
                expired += 1
                self.event("EXPIRED")
                continue
            self.words[chip & (WINDOW_CHIPS - 1)] = pack_word(samples[2 * j:2 * j + 2])
        return Result("burst", True, result, flags, expired)

    def apply_readout(self, record, write_count, stored_count, read_counts):
        """Read-out record: age rule, then one beat of two chips each, zero on overrun."""
        start = record[0] & COUNT_MASK
        count = (record[0] >> 16) & 0x7FF
        accepted = self.accepts(start, 2 * count, write_count, stored_count)
        beats = []
        for k in range(count):
            first = (start + 2 * k) & COUNT_MASK
            second = (first + 1) & COUNT_MASK
            now = write_count if read_counts is None else read_counts[k]
            if not accepted or max(self.age(first, now), self.age(second, now)) > EXPIRY_AGE:
                self.event("OVERRUN")
                beats.append(0)
            else:
                beats.append(self.chip(second) << 32 | self.chip(first))
        self.beats.extend(beats)
        return Result("readout", accepted, beats=beats)

    # registers

    def read_register(self, address):
        """Register value as read over the ring."""
        if address == 0x00:
            return BLOCK_ID
        if address == 0x01:
            return self.ctrl
        if address == 0x02:
            return self.status & (0x7F if self.revision == "B1" else 0x3F)
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return self.counters[name]
        if address == 0x08:
            return len(self.queue)
        if address == 0x09:
            return self.write_count & 0xFF
        if address == 0x0A:
            return self.write_count >> 8
        return 0

    def write_register(self, address, value):
        """Register write over the ring."""
        if address == 0x01:
            self.ctrl = value & 0x03
        elif address == 0x02:
            self.status &= ~(value & 0x7F)
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                self.counters[name] = 0


# synthetic scenes

@dataclass
class Burst:
    start: int
    code_seed: int
    timing_phase: int = 0
    coarse_freq: int = 0
    symbols: list = None
    amplitude: float = 0.7
    carrier_phase: float = 0.0
    frequency: float = None

    def record(self):
        """Burst record of this burst's descriptor and symbols."""
        return burst_record(self.start, self.code_seed, self.coarse_freq, self.timing_phase, self.symbols)


@dataclass
class Scene:
    words: list
    bursts: list


def quantize(value):
    """Round half up and saturate to 8 bits."""
    return max(-128, min(127, math.floor(value + 0.5)))


def make_scene(seed, bursts=(), noise=0.0, chips=WINDOW_CHIPS):
    """Intake words from chip 0 (sent with in_sync) holding the sum of bursts plus Gaussian noise."""
    rng = random.Random(seed)
    total = [[0.0, 0.0] for _ in range(2 * chips)]
    filled = []
    for burst in bursts:
        symbols = list(burst.symbols) if burst.symbols else [rng.randrange(4) for _ in range(SYMBOLS)]
        frequency = burst.coarse_freq if burst.frequency is None else burst.frequency
        if not 0 <= burst.start <= chips - BURST_CHIPS:
            raise ValueError(f"burst at chip {burst.start} does not fit a scene of {chips} chips")
        shape = replica(burst.code_seed, burst.timing_phase, symbols)
        for m, (r_i, r_q) in enumerate(shape):
            angle = 2 * math.pi * (burst.carrier_phase + frequency * 2.0 ** -16 * m / 2)
            cosine = burst.amplitude * math.cos(angle)
            sine = burst.amplitude * math.sin(angle)
            index = 2 * burst.start + m
            total[index][0] += r_i * cosine - r_q * sine
            total[index][1] += r_i * sine + r_q * cosine
        filled.append(Burst(burst.start, burst.code_seed, burst.timing_phase, burst.coarse_freq, symbols,
                            burst.amplitude, burst.carrier_phase, frequency))

    words = []
    for chip in range(chips):
        pair = []
        for s in range(2):
            value_i, value_q = total[2 * chip + s]
            pair.append((quantize(value_i + rng.gauss(0, noise)), quantize(value_q + rng.gauss(0, noise))))
        words.append(pack_word(pair))
    return Scene(words, filled)


def power(samples):
    """Mean power of (I, Q) samples."""
    return sum(i * i + q * q for i, q in samples) / len(samples)


def run_scene(scene, revision="A0"):
    """Feed a scene to a window, cancel its bursts in order, and return the window and results."""
    window = Window(revision)

    # the queue discards words up to the first sym_last after power-up, so send one
    window.symbol(0, last=True)
    for chip, word in enumerate(scene.words):
        window.intake(word, chip == 0)
    results = []
    for burst in scene.bursts:
        window.send(burst.record())
        results.append(window.step())
    return window, results


def selftest(revision="A0"):
    """Print residual power before and after cancellation across the coarse-frequency range."""
    cases = [(-2000, 45), (-600, -120), (0, 20), (600, 90), (2000, -60)]
    print(f"python3 model/sic_model.py --selftest   revision {revision}, one burst of amplitude 0.7 at chip 2048")
    print(f"{'f_c':>6} {'residual':>8} {'noise':>5} {'before':>9} {'after':>8} {'depth dB':>8} {'phi':>5} {'gain':>12}")
    shallowest = math.inf
    for number, (coarse, residual) in enumerate(cases):
        for noise in (0.0, 3.0):
            rng = random.Random(number)
            burst = Burst(start=2048, code_seed=rng.randrange(1, 65536), timing_phase=number % 4,
                          coarse_freq=coarse, amplitude=0.7, carrier_phase=rng.random(),
                          frequency=coarse + residual)
            scene = make_scene(number, [burst], noise)
            before = power(unpack_samples(scene.words[2048:3072]))
            window, results = run_scene(scene, revision)
            after = power(window.samples(2048))
            depth = 10 * math.log10(before / after)
            if noise == 0.0:
                shallowest = min(shallowest, depth)
            fitted = results[0].estimate.fit
            print(f"{coarse:>6} {residual:>8} {noise:>5.1f} {before:>9.1f} {after:>8.2f} {depth:>8.1f} "
                  f"{fitted.phi:>5} {str(fitted.gain):>12}")
    print(f"shallowest clean depth {shallowest:.1f} dB")
    return 0 if shallowest >= 15.0 else 1


def unpack_samples(words):
    """Samples of a list of chip words."""
    return [sample for word in words for sample in unpack_word(word)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="print cancellation depth for synthetic scenes")
    parser.add_argument("--revision", choices=REVISIONS, default="A0")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.revision)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

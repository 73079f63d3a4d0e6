import math
import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sic_model as model

DATAPATH = Path(__file__).resolve().parents[1] / "doc" / "datapath.rst"


@pytest.fixture(scope="module")
def datapath():
    return DATAPATH.read_text(encoding="utf-8")


def aligned_window(chips, revision="A0", words=None):
    window = model.Window(revision)
    window.symbol(0, last=True)
    for chip in range(chips):
        window.intake(words[chip] if words else 0, chip == 0)
    return window


def random_symbols(seed):
    rng = random.Random(seed)
    return [rng.randrange(4) for _ in range(model.SYMBOLS)]


# tables against the document

def test_taps_match_document(datapath):
    rows = re.findall(r"^(\d)\s+(\d)\s+(-?\d+(?:,\s*-?\d+){5})\s*$", datapath, re.MULTILINE)
    assert len(rows) == 8
    table = {(int(p), int(s)): [int(tap) for tap in taps.split(",")] for p, s, taps in rows}
    for p in range(4):
        for s in range(2):
            assert model.TAPS[p][s] == table[(p, s)], (p, s)


def test_tap_formula_constants_match_document(datapath):
    assert float(re.search(r"roll-off of ([\d.]+)", datapath).group(1)) == model.ROLL_OFF
    assert int(re.search(r"floor\((\d+) g\(s/2 \+ p/8 \+ k - 3\)", datapath).group(1)) == model.TAP_SCALE
    limit = int(re.search(r"sum of magnitudes is at most (\d+)", datapath).group(1))
    assert max(sum(abs(tap) for tap in taps) for phase in model.TAPS for taps in phase) == limit


def test_rotation_tables_match_document(datapath):
    for name in ("cos", "sin"):
        scale, size = re.search(r"floor\((\d+) " + name + r"\(2πn/(\d+)\) \+ 0\.5\)", datapath).groups()
        assert (int(scale), int(size)) == (model.TABLE_SCALE, model.TABLE_SIZE)
    cosine, sine = model.COSINE, model.SINE
    assert (cosine[0], sine[0]) == (127, 0)
    assert (cosine[32], sine[32]) == (90, 90)
    assert (cosine[64], sine[64]) == (0, 127)
    assert (cosine[128], sine[128]) == (-127, 0)
    assert (cosine[192], sine[192]) == (0, -127)
    assert (cosine[1], sine[1]) == (127, 3)
    for n in range(1, 256):
        assert cosine[n] == cosine[256 - n]
        assert sine[n] == -sine[256 - n]


def test_cordic_angles_match_document(datapath):
    listed = re.search(r"``T`` =\s*([\d,\s]+)", datapath).group(1)
    assert model.ANGLES == [int(angle) for angle in listed.replace("\n", " ").split(",") if angle.strip()]


def test_widths_of_the_document_hold_at_the_extremes():
    largest = 0
    for n in range(256):
        for r_i in (-90, 90):
            for r_q in (-90, 90):
                v_i, v_q = model.rotate((r_i, r_q), n << 15)
                largest = max(largest, abs(v_i), abs(v_q))
    assert largest <= 255
    assert model.SEGMENT_SAMPLES * 2 * 128 * largest < 1 << 24
    assert model.BURST_SAMPLES * 2 * 90 * 90 < 1 << 25


# code and replica

def test_lfsr_known_seed():
    seed = 0xACE1
    after_one = model.lfsr_step(seed)
    after_two = model.lfsr_step(after_one)
    state = seed
    for _ in range(16):
        state = model.lfsr_step(state)
    assert after_one == 0x5670
    assert after_two == 0xAB38
    assert state == 0x4722
    assert model.code_bits(seed, 18) == [1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1]
    assert set(model.code_bits(0)) == {0}


def test_symbol_mapping_and_record_round_trip():
    assert [model.symbol_value(symbol) for symbol in range(4)] == [(1, 1), (-1, 1), (1, -1), (-1, -1)]
    symbols = random_symbols(3)
    record = model.burst_record(0xFFF0, 0x1234, -1500, 3, symbols)
    assert record[0] == 0xFFF0
    assert record[1] == 3 << 28 | ((-1500) & 0xFFF) << 16 | 0x1234
    assert record[2] & 3 == symbols[0]
    assert (record[5] >> 30) & 3 == symbols[63]
    assert model.parse_burst(record) == {"start": 0xFFF0, "seed": 0x1234, "freq": -1500, "phase": 3,
                                         "symbols": symbols}
    assert model.readout_record(0x0102, 5) == [1 << 30 | 5 << 16 | 0x0102]


def test_replica_first_samples_by_hand():
    shape = model.replica(0xACE1, 0, [0] * model.SYMBOLS)
    # code chips -1, 1, 1, 1 times symbol 1 + i through taps -1, 3, -5, 64 and 1, -8, 36, 36
    assert shape[0] == (-1 + 3 - 5 - 64, -67)
    assert shape[1] == (1 - 8 + 36 - 36, -7)
    assert len(shape) == model.BURST_SAMPLES


def test_rotation_by_hand():
    assert model.rotate((64, 0), 0) == (64, 0)
    assert model.rotate((64, 0), 64 << 15) == (0, 64)
    assert model.rotate((64, -32), 128 << 15) == (-63, 32)
    assert model.rotate((1, 0), (1 << 15) - 1) == (1, 0)


# fit

def wrapped(error):
    return (error + 32768) % 65536 - 32768


@pytest.mark.parametrize("low, high, tolerance", [(20, 27, 4.0), (14, 20, 6.0)])
def test_cordic_against_atan2(low, high, tolerance):
    rng = random.Random(low)
    for _ in range(5000):
        radius = 2 ** rng.uniform(low, high)
        angle = rng.uniform(-math.pi, math.pi)
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(wrapped(model.cordic(x, y) - reference)) <= tolerance, (x, y)
    for x, y, expected in ((1 << 24, 0, 0), (0, 1 << 24, 16384), (-(1 << 24), 0, -32768), (0, -(1 << 24), -16384)):
        assert abs(wrapped(model.cordic(x, y) - expected)) <= tolerance
    assert model.cordic(0, 0) == 0


def test_normalization_edges():
    def shift(largest):
        return model.fit([(largest, 0)] + [(0, 0)] * 15, 1000).sh

    assert shift(2047) == 0
    assert shift(2048) == 1
    assert shift(-2048) == 1
    assert shift(4095) == 1
    assert shift(4096) == 2
    assert shift((1 << 24) - 1) == 13
    fitted = model.fit([(-2048, 2047)] + [(0, 0)] * 15, 1000)
    assert fitted.sh == 1


def test_gain_limits():
    assert model.fit([(1000, -1000)] * 16, 0).gain == (0, 0)
    assert model.fit([(2000, -2000)] * 16, 1).gain == (511, -511)
    fitted = model.fit([(-1024, 512)] + [(0, 0)] * 15, 1024)
    assert fitted.d == (0, 0) and fitted.phi == 0
    assert fitted.centre == (-127 * 1024, 127 * 512)
    assert fitted.gain == (-256, 128)


def test_subtraction_phase_is_centred():
    for phi in (-7680, -1, 0, 1, 2881):
        centre = model.subtraction_phase(1023, 100, phi) + model.subtraction_phase(1024, 100, phi)
        estimated = model.estimation_phase(1023, 100) + model.estimation_phase(1024, 100)
        assert abs(wrapped((centre - estimated) >> 7)) <= 1


# clamps

@pytest.mark.parametrize("d, a0, b1, positive, negative", [
    (-129, -128, -127, False, True),
    (-128, -128, -127, False, True),
    (-127, -127, -127, False, False),
    (127, 127, 127, False, False),
    (128, 127, 127, True, False),
])
def test_clamp_cases(d, a0, b1, positive, negative):
    assert model.clamp(d, "A0") == (a0, positive, negative)
    assert model.clamp(d, "B1") == (b1, positive, negative)


def test_clamp_bit_zero_is_the_only_difference():
    for d in range(-400, 400):
        difference = model.clamp(d, "A0")[0] ^ model.clamp(d, "B1")[0]
        assert difference in (0, 1)
        if model.clamp(d, "A0")[1]:
            assert model.clamp(d, "A0")[0] & 1 == 1
    with pytest.raises(ValueError):
        model.clamp(0, "A1")


# cancellation

def clean_scene(coarse=600, residual=40, amplitude=0.7, noise=0.0, start=2048):
    burst = model.Burst(start=start, code_seed=0x5EED, timing_phase=1, coarse_freq=coarse, amplitude=amplitude,
                        carrier_phase=0.3, frequency=coarse + residual)
    return model.make_scene(11, [burst], noise)


def test_cancellation_depth_on_clean_scene():
    scene = clean_scene()
    window, results = model.run_scene(scene)
    before = model.power(model.unpack_samples(scene.words[2048:3072]))
    after = model.power(window.samples(2048))
    assert results[0].accepted
    assert 10 * math.log10(before / after) >= 15.0
    assert abs(results[0].estimate.fit.phi - 40 * 64) <= 8


def test_cancel_burst_matches_passes():
    scene = clean_scene(coarse=-2000, residual=-90)
    burst = scene.bursts[0]
    samples = model.unpack_samples(scene.words[2048:3072])
    arguments = (burst.code_seed, burst.timing_phase, burst.coarse_freq, burst.symbols)
    cancelled, flags, result = model.cancel_burst(samples, *arguments)
    estimated = model.estimate(samples, *arguments)
    assert estimated == result
    assert model.subtract(samples, *arguments, result.fit) == (cancelled, flags)
    assert model.power(cancelled) < model.power(samples) / 30


def test_clamp_status_only_in_b1():
    scene = clean_scene(amplitude=1.0)
    # the last quarter of the record's symbols are negated, so the fitted gain is too small there by 1.5 times
    scene.bursts[0].symbols[48:] = [symbol ^ 3 for symbol in scene.bursts[0].symbols[48:]]
    for revision, expected in (("A0", 0), ("B1", 1 << 6)):
        window, results = model.run_scene(scene, revision)
        assert any(any(pair) for sample in results[0].flags for pair in sample)
        assert window.read_register(0x02) & (1 << 6) == expected


def test_subtract_disabled_keeps_window():
    scene = clean_scene()
    window = aligned_window(4096, words=scene.words)
    window.write_register(0x01, 0x01)
    window.send(scene.bursts[0].record())
    result = window.step()
    assert result.accepted and result.estimate.fit.gain != (0, 0)
    assert [window.chip(chip) for chip in range(4096)] == scene.words


def test_run_clear_holds_the_queue():
    window = aligned_window(2000)
    window.write_register(0x01, 0x02)
    window.send(model.readout_record(0, 4))
    assert window.step() is None and window.read_register(0x08) == 1
    window.write_register(0x01, 0x03)
    assert len(window.step().beats) == 4 and window.read_register(0x08) == 0
    assert window.step() is None


def test_records_over_the_same_chips_take_effect_in_order():
    scene = clean_scene()
    window = aligned_window(4096, words=scene.words)
    record = scene.bursts[0].record()
    window.send(record)
    window.send(record)
    window.step()
    once = window.samples(2048)
    window.step()
    burst = scene.bursts[0]
    expected, _, _ = model.cancel_burst(once, burst.code_seed, burst.timing_phase, burst.coarse_freq, burst.symbols)
    assert window.samples(2048) == expected


# intake and symbol port

def test_intake_alignment():
    window = model.Window()
    window.intake(0x11, False)
    assert window.write_count == 0 and window.stored_count == 0
    window.intake(0x22, True)
    window.intake(0x33, False)
    assert window.write_count == 2 and window.stored_count == 2 and window.chip(0) == 0x22
    window.intake(0x44, True)
    assert window.write_count == 1 and window.stored_count == 1 and window.chip(0) == 0x44
    for _ in range(65535):
        window.intake(0, False)
    assert window.write_count == 0 and window.stored_count == 4096
    window.intake(0x55, True)
    assert window.write_count == 1 and window.stored_count == 4096


def test_symbol_port_framing():
    window = model.Window()
    window.send(model.readout_record(0, 1))
    assert window.read_register(0x05) == 1 and len(window.queue) == 0
    window.send(model.readout_record(0, 1))
    assert len(window.queue) == 1
    window.send([3 << 30])
    window.send([0, 0, 0, 0, 0])
    window.send(model.readout_record(0, 1) + [0])
    window.send([0] * 9)
    assert window.read_register(0x04) == 4
    assert window.read_register(0x02) == 0b100110
    window.send(model.readout_record(0, 2))
    assert window.read_register(0x08) == 2
    for _ in range(38):
        window.send(model.readout_record(0, 0))
    with pytest.raises(OverflowError):
        window.symbol(0, True)


# age rule

@pytest.mark.parametrize("age, accepted", [(1023, False), (1024, True), (3968, True), (3969, False)])
def test_burst_age_edges(age, accepted):
    window = aligned_window(5000)
    record = model.burst_record(5000 - age, 1, 0, 0, [0] * 64)
    assert window.apply(record).accepted == accepted
    assert window.read_register(0x03) == (0 if accepted else 1)
    assert window.read_register(0x02) & 1 == (0 if accepted else 1)


@pytest.mark.parametrize("age, accepted", [(9, False), (10, True), (3968, True), (3969, False)])
def test_readout_age_edges(age, accepted):
    window = aligned_window(5000, words=[chip + 1 for chip in range(5000)])
    beats = window.apply(model.readout_record(5000 - age, 5)).beats
    assert len(beats) == 5
    assert window.read_register(0x06) == (0 if accepted else 5)
    assert all(beats) == accepted


def test_stored_count_limits():
    window = aligned_window(2000)
    assert window.apply(model.burst_record(0, 1, 0, 0, [0] * 64)).accepted
    assert not window.apply(model.burst_record(0xFFFF, 1, 0, 0, [0] * 64)).accepted
    assert window.apply(model.readout_record(0, 1000)).accepted
    assert not window.apply(model.readout_record(0xFFFF, 1000)).accepted
    window.intake(0, True)
    for _ in range(1499):
        window.intake(0, False)
    assert window.stored_count == 1500
    assert window.apply(model.burst_record(0, 1, 0, 0, [0] * 64)).accepted
    assert not window.apply(model.burst_record(0xFFFF, 1, 0, 0, [0] * 64)).accepted
    assert window.accepts(476, 1024, write_count=1500, stored_count=1024) is True
    assert window.accepts(476, 1024, write_count=1500, stored_count=1023) is False
    assert window.accepts(0, 1024, write_count=1600) is True
    assert window.accepts(0, 1024, write_count=1400) is True
    assert window.accepts(0xFFFF, 1024, write_count=1400) is False


def test_stale_burst_rejected_on_sixteen_bits():
    window = aligned_window(6000)
    start = 6000 - 5200
    assert (6000 - start) & 0xFFF == 1104
    assert not window.apply(model.burst_record(start, 1, 0, 0, [0] * 64)).accepted
    assert window.read_register(0x03) == 1
    start = (1000 - 5200) & 0xFFFF
    assert not window.accepts(start, 1024, write_count=1000, stored_count=4096)
    assert window.accepts((1000 - 3968) & 0xFFFF, 1024, write_count=1000, stored_count=4096)


def test_counters_saturate_and_clear():
    window = aligned_window(100)
    for _ in range(300):
        window.apply(model.burst_record(0, 1, 0, 0, [0] * 64))
    assert window.read_register(0x03) == 255
    window.write_register(0x03, 0x00)
    assert window.read_register(0x03) == 0
    assert window.read_register(0x02) == 0b100101
    window.write_register(0x02, 0x25)
    assert window.read_register(0x02) == 0
    assert window.read_register(0x00) == 0x5C
    assert window.read_register(0x09) == 100 and window.read_register(0x0A) == 0


# expiry

def test_burst_expiry_at_4064_and_4065():
    scene = clean_scene(start=128)
    burst = scene.bursts[0]
    window = aligned_window(4096, words=scene.words)
    original = window.samples(128)
    cancelled, _, _ = model.cancel_burst(original, burst.code_seed, burst.timing_phase, burst.coarse_freq,
                                         burst.symbols)
    result = window.apply(burst.record(), read_counts=[128 + 4065] * 1024)
    assert result.accepted and result.expired == 1
    assert window.read_register(0x07) == 1 and window.read_register(0x02) & 0x10
    assert window.samples(128, 1) == original[0:2]
    assert window.samples(129, 1) == cancelled[2:4] != original[2:4]
    assert window.samples(128)[2:] == cancelled[2:]


def test_readout_expiry_per_beat():
    words = [0x01000000 | chip for chip in range(4096)]
    window = aligned_window(4096, words=words)
    start = 4096 - 3000
    read_counts = [start + 4064, start + 2 + 4065, start + 4 + 4064]
    beats = window.apply(model.readout_record(start, 3), read_counts=read_counts).beats
    assert beats[0] == words[start + 1] << 32 | words[start]
    assert beats[1] == 0
    assert beats[2] == words[start + 5] << 32 | words[start + 4]
    assert window.read_register(0x06) == 1


def test_failed_readout_delivers_zero_beats():
    window = aligned_window(500)
    result = window.apply(model.readout_record(0, 400))
    assert not result.accepted
    assert result.beats == [0] * 400 and window.beats == [0] * 400
    assert window.read_register(0x06) == 255 and window.read_register(0x02) & 0x08
    assert window.apply(model.readout_record(500, 0)).beats == []

#!/usr/bin/env python3
"""Vectors for the datapath unit testbench, computed with the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import sic_model as model

BLOCK = 8192
SAMPLE_BASE = 64
SAMPLE_WORDS = 3

# window kinds as (amplitude, noise)
KINDS = {
    "clean": (0.7, 0.0),
    "noisy": (0.5, 3.0),
    "strong": (3.0, 2.0),
    "weak": (0.04, 0.0),
    "empty": (0.0, 0.0),
    "overdriven": (40.0, 0.0),
    "square": (0.0, 0.0),
    "inverse": (0.0, 0.0),
    "edge": (0.0, 0.0),
}

CORRUPTIONS = ("replica", "rotated", "product", "segment", "energy", "shift", "phi", "gain", "ahead", "result",
               "flag")


def field(value, bits):
    return value & ((1 << bits) - 1)


def burst_plan(count, rng):
    """Descriptors spread over the coarse-frequency range, all four timing phases and several window kinds."""
    # (coarse frequency, kind, residual beyond the range that the fit follows)
    table = [(-2048, "clean", 0), (2047, "noisy", 0), (0, "strong", 0), (-1500, "weak", 0), (1200, "empty", 0),
             (-300, "clean", 0), (700, "noisy", 0), (-900, "clean", 0), (1800, "overdriven", 0), (0, "square", 0),
             (0, "inverse", 0), (-600, "edge", 0), (400, "clean", 1), (-1100, "clean", -1)]
    plan = []
    for b in range(count):
        frequency, kind, beyond = table[b] if b < len(table) else (rng.randrange(-2048, 2048),
                                                                    rng.choice(sorted(KINDS)), 0)
        plan.append({
            "code_seed": 0 if b == 5 else rng.randrange(1, 65536),
            "timing_phase": b % 4,
            "coarse_freq": frequency,
            "residual": beyond * rng.randrange(300, 500) if beyond else rng.randrange(-180, 181),
            "kind": kind,
            "stress": b % 3 == 2,
            "symbols": [rng.randrange(4) for _ in range(model.SYMBOLS)],
        })
    return plan


def burst_block(entry, lanes, rng):
    """One burst's block of 64-bit words."""
    amplitude, noise = KINDS[entry["kind"]]
    burst = model.Burst(start=0, code_seed=entry["code_seed"], timing_phase=entry["timing_phase"],
                        coarse_freq=entry["coarse_freq"], symbols=entry["symbols"], amplitude=amplitude,
                        carrier_phase=rng.random(), frequency=entry["coarse_freq"] + entry["residual"])
    scene = model.make_scene(rng.randrange(1 << 30), [burst], noise, chips=model.BURST_CHIPS)
    window = model.unpack_samples(scene.words)
    if entry["kind"] in ("square", "inverse"):
        # full-scale samples with the signs of v, which drive the gain into its limit
        shape = model.replica(entry["code_seed"], entry["timing_phase"], entry["symbols"])
        window = []
        for m, sample in enumerate(shape):
            v = model.rotate(sample, model.estimation_phase(m, entry["coarse_freq"]))
            if entry["kind"] == "inverse":
                v = (-v[0], -v[1])
            window.append(tuple(127 if c > 0 else -128 if c < 0 else 0 for c in v))
    if entry["kind"] == "edge":
        # one sample with w_I v_I = -2048 and |w_I v_Q| < 2048, so the largest component is exactly -2^11
        shape = model.replica(entry["code_seed"], entry["timing_phase"], entry["symbols"])
        window = [(0, 0)] * model.BURST_SAMPLES
        for m, sample in enumerate(shape):
            v = model.rotate(sample, model.estimation_phase(m, entry["coarse_freq"]))
            if v[0] in (16, 32, -32, 64, -64) and abs(v[1]) < abs(v[0]):
                window[m] = (-2048 // v[0], 0)
                break
        else:
            raise RuntimeError("no sample for the edge window")

    pairs = (model.BURST_SAMPLES + lanes - 1) // lanes
    samples = pairs * lanes
    extra = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(samples - model.BURST_SAMPLES)]
    window_estimate = window + extra
    if entry["stress"]:
        window_subtract = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(samples)]
    else:
        window_subtract = list(window_estimate)

    arguments = (entry["code_seed"], entry["timing_phase"], entry["coarse_freq"], entry["symbols"])
    shape = model.replica(entry["code_seed"], entry["timing_phase"], entry["symbols"])
    result = model.estimate(window, *arguments)
    fitted = result.fit
    ahead = model.products(*arguments, fitted)
    zero = (0, 0)
    shape += [zero] * (samples - model.BURST_SAMPLES)
    ahead += [zero] * (samples - model.BURST_SAMPLES)
    cleaned, flags = model.subtract_products(window_subtract, ahead)

    rotated_estimate = []
    rotated_subtract = []
    lane_products = []
    for m in range(samples):
        if m < model.BURST_SAMPLES:
            v = model.rotate(shape[m], model.estimation_phase(m, entry["coarse_freq"]))
            u = model.rotate(shape[m], model.subtraction_phase(m, entry["coarse_freq"], fitted.phi))
        else:
            v = zero
            u = zero
        w_i, w_q = window_estimate[m]
        rotated_estimate.append(v)
        rotated_subtract.append(u)
        lane_products.append((w_i * v[0] + w_q * v[1], w_q * v[0] - w_i * v[1]))

    # the per-sample products must add up to the model's segment sums
    for g, (z_i, z_q) in enumerate(result.segments):
        chunk = lane_products[128 * g:128 * (g + 1)]
        assert (sum(p[0] for p in chunk), sum(p[1] for p in chunk)) == (z_i, z_q), g

    symbols = 0
    for k, symbol in enumerate(entry["symbols"]):
        symbols |= symbol << (2 * k)
    phi = fitted.phi
    start = (-((2047 * phi) >> 1)) & model.PHASE_MASK
    step = (64 * entry["coarse_freq"] + phi) & model.PHASE_MASK

    words = [0] * BLOCK
    words[0] = (entry["code_seed"] | entry["timing_phase"] << 16 | field(entry["coarse_freq"], 12) << 18
                | int(entry["stress"]) << 32)
    words[1] = symbols & ((1 << 64) - 1)
    words[2] = symbols >> 64
    words[3] = result.energy
    words[4] = fitted.sh
    words[5] = field(phi, 16)
    words[6] = field(fitted.gain[0], 10) | field(fitted.gain[1], 10) << 16
    words[7] = start
    words[8] = step
    words[9] = field(fitted.d[0], 28)
    words[10] = field(fitted.d[1], 28)
    words[11] = field(fitted.centre[0], 28)
    words[12] = field(fitted.centre[1], 28)
    for g, (z_i, z_q) in enumerate(result.segments):
        words[16 + 2 * g] = field(z_i, 25)
        words[17 + 2 * g] = field(z_q, 25)
    for m in range(samples):
        base = SAMPLE_BASE + SAMPLE_WORDS * m
        w_e = window_estimate[m]
        w_s = window_subtract[m]
        r = shape[m]
        d = cleaned[m]
        (positive_i, negative_i), (positive_q, negative_q) = flags[m]
        words[base] = (field(w_e[0], 8) | field(w_e[1], 8) << 8 | field(w_s[0], 8) << 16 | field(w_s[1], 8) << 24
                       | field(r[0], 8) << 32 | field(r[1], 8) << 40 | field(d[0], 8) << 48 | field(d[1], 8) << 56)
        p = lane_products[m]
        words[base + 1] = (field(p[0], 18) | field(p[1], 18) << 18 | int(positive_i) << 36 | int(negative_i) << 37
                           | int(positive_q) << 38 | int(negative_q) << 39)
        v = rotated_estimate[m]
        u = rotated_subtract[m]
        q = ahead[m]
        words[base + 2] = (field(v[0], 9) | field(v[1], 9) << 9 | field(u[0], 9) << 18 | field(u[1], 9) << 27
                           | field(q[0], 12) << 36 | field(q[1], 12) << 48)
    summary = (f"burst seed {entry['code_seed']:5d} p {entry['timing_phase']} f_c {entry['coarse_freq']:6d} "
               f"{entry['kind']:6s} stress {int(entry['stress'])} sh {fitted.sh:2d} phi {phi:6d} "
               f"gain {fitted.gain} clamps {sum(any(a) or any(b) for a, b in flags)}")
    return words, summary


def corrupt(words, what):
    """Flip one expected value of the first burst, to show that the testbench catches it."""
    offsets = {
        "replica": (SAMPLE_BASE + SAMPLE_WORDS * 37, 1 << 33),
        "rotated": (SAMPLE_BASE + SAMPLE_WORDS * 41 + 2, 1 << 2),
        "product": (SAMPLE_BASE + SAMPLE_WORDS * 300 + 1, 1 << 5),
        "segment": (16 + 2 * 9, 1 << 3),
        "energy": (3, 1),
        "shift": (4, 1),
        "phi": (5, 1),
        "gain": (6, 1),
        "ahead": (SAMPLE_BASE + SAMPLE_WORDS * 555 + 2, 1 << 37),
        "result": (SAMPLE_BASE + SAMPLE_WORDS * 777, 1 << 49),
        "flag": (SAMPLE_BASE + SAMPLE_WORDS * 901 + 1, 1 << 36),
    }
    offset, mask = offsets[what]
    words[offset] ^= mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4, choices=(4, 6))
    parser.add_argument("--bursts", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=CORRUPTIONS, help="flip one expected value of the first burst")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    words = []
    for entry in burst_plan(arguments.bursts, rng):
        block, summary = burst_block(entry, arguments.lanes, rng)
        words.extend(block)
        print(summary)
    if arguments.corrupt:
        corrupt(words, arguments.corrupt)
    arguments.out.write_text("".join(f"{word:016x}\n" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())

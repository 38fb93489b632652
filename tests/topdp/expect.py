#!/usr/bin/env python3
"""Stimulus and expected values for the top datapath unit benches.

Writes hex files for the crossbar, lag search and LMS update benches into
the folder given. Expected values come from the reference model. With
--corrupt, one expected value per bench is altered so that every bench can
be seen to fail.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imd3cal_model as model  # noqa: E402

SLOTS = 12
BANKS = 6
COEFS = 17
WORDS = model.CAPTURE_WORDS


def hexline(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0{}x".format(digits))


def pack(fields):
    """Join (value, bits) fields, first field in the top bits."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return word


# Crossbar

def crossbar_vectors(rng, cycles=240):
    stim = []
    expect = []
    rot = 0
    for cycle in range(cycles):
        # hold r for a while, as a correlation does, but visit every value
        if cycle % 20 == 0:
            rot = (cycle // 20) % SLOTS
        slots = [int(v) for v in rng.integers(0, 1 << 32, SLOTS, dtype=np.uint64)]
        valid = int(rng.integers(0, 1 << SLOTS))
        data = sum(s << (32 * j) for j, s in enumerate(slots))
        stim.append(pack([(rot, 4), (valid, 12), (data, 384)]))
        rotated = [slots[(j + rot) % SLOTS] for j in range(SLOTS)]
        rotated_valid = sum(((valid >> ((j + rot) % SLOTS)) & 1) << j for j in range(SLOTS))
        xb = sum(s << (32 * j) for j, s in enumerate(rotated))
        expect.append(pack([(0, 4), (rotated_valid, 12), (xb, 384)]))
    return stim, expect


# Lag search

def random_samples(rng, count):
    return rng.integers(-32768, 32768, size=(count, 2), dtype=np.int64)


def delayed_capture(rng, delay, turn):
    """Observation equal to the reference delayed by delay samples and turned by turn quarters."""
    x = random_samples(rng, 2 * WORDS)
    y = random_samples(rng, 2 * WORDS)
    shifted = x.copy()
    for _ in range(turn % 4):
        shifted = np.stack([-shifted[:, 1], shifted[:, 0]], axis=1)
    shifted = np.clip(shifted, -32768, 32767)
    y[delay:] = shifted[: 2 * WORDS - delay]
    # flip a tenth of the observation signs as noise
    noise = rng.random(2 * WORDS) < 0.1
    y[noise] = -y[noise] - 1
    return model.samples_to_words(x), model.samples_to_words(y)


def tied_capture(first_counted):
    """Constant reference and an observation whose sign turns at word first_counted.

    With a constant reference C_L depends only on ceil(L/2), so lags 2m-1
    and 2m are always equal, and the largest pair sits at m = first_counted.
    """
    x = np.full((2 * WORDS, 2), 100, dtype=np.int64)
    y = np.full((2 * WORDS, 2), 100, dtype=np.int64)
    y[: 2 * first_counted] = -100
    return model.samples_to_words(x), model.samples_to_words(y)


def lag_vectors(rng):
    captures = []
    captures.append(("delay 37, turned 90 degrees", *delayed_capture(rng, 37, 1)))
    captures.append(("delay 0", *delayed_capture(rng, 0, 0)))
    captures.append(("delay 63, turned 180 degrees", *delayed_capture(rng, 63, 2)))
    captures.append(("delay 2", *delayed_capture(rng, 2, 0)))
    captures.append(("delay 12, turned 270 degrees", *delayed_capture(rng, 12, 3)))
    captures.append(("delay 36, turned 90 degrees", *delayed_capture(rng, 36, 1)))
    captures.append(("delay 62", *delayed_capture(rng, 62, 0)))
    captures.append(("tie at lags 1 and 2", *tied_capture(1)))
    captures.append(("tie at lags 3 and 4", *tied_capture(2)))
    captures.append(("tie at lags 15 and 16", *tied_capture(8)))
    captures.append(("tie at lags 31 and 32", *tied_capture(16)))
    captures.append(("tie at lags 47 and 48", *tied_capture(24)))
    captures.append(("uncorrelated", model.samples_to_words(random_samples(rng, 2 * WORDS)),
                     model.samples_to_words(random_samples(rng, 2 * WORDS))))
    captures.append(("delay 5 after an abandoned capture", *delayed_capture(rng, 5, 3)))

    stim = []
    expect = []
    names = []

    def idle(cycles):
        for _ in range(cycles):
            stim.append(pack([(0, 4), (0, 64), (0, 64)]))

    idle(4)
    for name, tx, obs in captures:
        if name.startswith("delay 5 after"):
            # abandon a capture of stale words after 700, then restart
            stale_tx, stale_obs = delayed_capture(rng, 11, 0)
            for n in range(700):
                stim.append(pack([(4 * (n == 0) + 2, 4), (stale_tx[n], 64), (stale_obs[n], 64)]))
            idle(1)
        for n in range(WORDS):
            ctrl = 2 | (4 if n == 0 else 0) | (1 if n == WORDS - 1 else 0)
            stim.append(pack([(ctrl, 4), (tx[n], 64), (obs[n], 64)]))
        idle(12)
        best, magnitude = model.lag_search(tx, obs)
        if name.startswith("tie"):
            magnitudes = model.lag_magnitudes(tx, obs)
            assert magnitudes[best + 1] == magnitude, name
        expect.append(pack([(best, 8), (magnitude, 16)]))
        names.append("{}: lag {} magnitude {}".format(name, best, magnitude))
    return stim, expect, names


def max4_vectors(rng, count=3000):
    """Four magnitudes and indexes, many of them tied, and the first maximum."""
    stim = []
    expect = []
    for n in range(count):
        if n % 3 == 0:
            mags = rng.integers(0, 1 << 12, 4)
        else:
            mags = rng.choice(rng.integers(0, 1 << 12, 2), 4)
        idx = rng.integers(0, 16, 4)
        best = int(np.argmax(mags))
        stim.append(pack([(v, 12) for v in reversed(mags)] + [(v, 4) for v in reversed(idx)]))
        expect.append(pack([(mags[best], 12), (best, 2), (idx[best], 4)]))
    return stim, expect


# LMS update

def random_pairs(rng, count, low, high):
    return [tuple(int(v) for v in rng.integers(low, high + 1, 2)) for _ in range(count)]


def lms_case(rng, mu0, mu, coefs=None, banks=None, bank_span=1 << 33, gain=None):
    if coefs is None:
        coefs = random_pairs(rng, COEFS, -(1 << 14), 1 << 14)
    if gain is not None:
        coefs = [gain] + list(coefs[1:])
    if banks is None:
        banks = [random_pairs(rng, COEFS, -bank_span, bank_span) for _ in range(BANKS)]
    sums = [tuple(sum(banks[b][k][part] for b in range(BANKS)) for part in (0, 1))
            for k in range(COEFS)]
    new = model.update(coefs, sums, mu0, mu)
    return coefs, banks, mu0, mu, new


def lms_vectors(rng):
    cases = []
    names = []

    def add(name, case):
        cases.append(case)
        names.append(name)

    add("reset steps", lms_case(rng, 18, 30))
    add("mu 0 on small sums", lms_case(rng, 0, 0, bank_span=200,
                                       gain=(3, -2)))
    add("mu 0 on large sums", lms_case(rng, 0, 0))
    add("mu 63", lms_case(rng, 63, 63, bank_span=(1 << 35) - 1))
    add("mu 55 and 54", lms_case(rng, 55, 54, bank_span=(1 << 35) - 1,
                                 gain=(-32768, -32768)))
    add("mu 37 and 53", lms_case(rng, 37, 53, bank_span=(1 << 35) - 1,
                                 gain=(32767, -32768)))

    # extreme sums and gain
    low = [[(-(1 << 35), -(1 << 35))] * COEFS] * 4 + [[(0, 0)] * COEFS] * 2
    high = [[((1 << 35) - 1, (1 << 35) - 1)] * COEFS] * 4 + [[(3, 3)] * COEFS, [(0, 0)] * COEFS]
    add("R = -2^37, G = -2.0 - j2.0", lms_case(rng, 20, 40, banks=low, gain=(-32768, -32768)))
    add("R = 2^37 - 1, G = -2.0 + j2.0", lms_case(rng, 21, 41, banks=high, gain=(-32768, 32767)))

    # saturation at both ends
    top = [(32767 - i, 32760 + (i % 8)) for i in range(COEFS)]
    bottom = [(-32768 + i, -32760 - (i % 8)) for i in range(COEFS)]
    add("saturate high", lms_case(rng, 12, 20, coefs=top, gain=(16384, 0),
                                  banks=[[(-(1 << 30), -(1 << 30))] * COEFS] * BANKS))
    add("saturate low", lms_case(rng, 12, 20, coefs=bottom, gain=(16384, 0),
                                 banks=[[((1 << 30), (1 << 30))] * COEFS] * BANKS))
    add("gain saturates low", lms_case(rng, 4, 30, gain=(-32700, -32700),
                                       banks=[[(-(1 << 33), -(1 << 33))] * COEFS] * BANKS))

    # ties of the rounding: exact halves, both signs
    halves = [[(3 << 19, -(3 << 19))] * COEFS] + [[(0, 0)] * COEFS] * (BANKS - 1)
    add("exact halves", lms_case(rng, 20, 20, gain=(1, 0), banks=halves))

    # steps near the coefficients' scale, then anywhere in 0 to 63
    for index in range(24):
        bits = int(rng.integers(4, 35))
        span = 1 << bits
        if index < 16:
            mu0 = min(max(bits - 12 + int(rng.integers(-3, 4)), 0), 63)
            mu = min(max(bits + 5 + int(rng.integers(-4, 5)), 0), 63)
        else:
            mu0 = int(rng.integers(0, 64))
            mu = int(rng.integers(0, 64))
        gain = tuple(int(v) for v in rng.integers(-32768, 32768, 2))
        add("random {} (mu0 {}, mu {})".format(index, mu0, mu),
            lms_case(rng, mu0, mu, bank_span=span, gain=gain))

    ctrl = []
    coef = []
    acc = []
    expect = []
    for coefs, banks, mu0, mu, new in cases:
        ctrl.append(pack([(mu0, 8), (mu, 8)]))
        coef.append(pack([(model.join_pair(*coefs[k]), 32) for k in reversed(range(COEFS))]))
        for k in range(COEFS):
            acc.append(pack([(v, 36) for b in reversed(range(BANKS))
                             for v in (banks[b][k][1], banks[b][k][0])]))
        expect.append(pack([(model.join_pair(*new[k]), 32) for k in reversed(range(COEFS))]))
    return ctrl, coef, acc, expect, names


def write(folder, name, lines, digits):
    with open(os.path.join(folder, name), "w") as out:
        for value in lines:
            out.write(hexline(value, digits) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    stim, expect = crossbar_vectors(rng)
    if args.corrupt:
        expect[30] ^= 1 << 100
    write(args.folder, "xbar_stim.hex", stim, 100)
    write(args.folder, "xbar_expect.hex", expect, 100)
    print("expect: crossbar, {} cycles".format(len(stim)))

    stim, expect, names = lag_vectors(rng)
    if args.corrupt:
        expect[3] ^= 1
    write(args.folder, "lag_stim.hex", stim, 33)
    write(args.folder, "lag_expect.hex", expect, 6)
    for name in names:
        print("expect: lag search, " + name)

    stim, expect = max4_vectors(rng)
    if args.corrupt:
        expect[7] ^= 1 << 4
    write(args.folder, "max4_stim.hex", stim, 16)
    write(args.folder, "max4_expect.hex", expect, 5)
    print("expect: four-way maximum, {} cases".format(len(stim)))

    ctrl, coef, acc, expect, names = lms_vectors(rng)
    if args.corrupt:
        expect[4] ^= 1 << 200
    write(args.folder, "lms_ctrl.hex", ctrl, 4)
    write(args.folder, "lms_coef.hex", coef, 136)
    write(args.folder, "lms_acc.hex", acc, 108)
    write(args.folder, "lms_expect.hex", expect, 136)
    for name in names:
        print("expect: LMS update, " + name)
    print("expect: counts {} {} {}".format(len(stim), len(expect), len(acc)))


if __name__ == "__main__":
    main()

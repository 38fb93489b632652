#!/usr/bin/env python3
"""Bank unit test vectors from the reference model.

Writes the hex files that bank_tb.sv reads for one bank, one lag and one lane
count, and prints the bank's expected readout.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import imd3cal_model as m  # noqa: E402


def make_capture(rng):
    """Transmit and observation words with every segment, full scale and saturated errors."""
    scale = rng.choice([300, 3000, 12000, 24000, 32767], size=(m.SAMPLES, 1))
    tx = np.clip(rng.normal(0, 1, size=(m.SAMPLES, 2)) * scale, -32768, 32767).astype(np.int64)

    # full-scale peaks
    peaks = rng.choice(m.SAMPLES, size=64, replace=False)
    tx[peaks] = rng.choice([-32768, 32767], size=(64, 2))

    # a delayed, scaled copy with noise, and stretches of noise alone
    obs = np.roll(tx, 5, axis=0) * 3 // 4 + rng.integers(-2000, 2000, size=(m.SAMPLES, 2))
    noise = rng.random(m.SAMPLES) < 0.2
    obs[noise] = rng.integers(-32768, 32768, size=(int(noise.sum()), 2))
    obs = np.clip(obs, -32768, 32767)
    return m.samples_to_words(tx), m.samples_to_words(obs)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def tap_word(phi, segment):
    return (1 << 27) | ((int(segment) & 7) << 24) | ((int(phi[1]) & 0xFFF) << 12) | (int(phi[0]) & 0xFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", type=int, required=True)
    parser.add_argument("--lag", type=int, required=True)
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    bank = args.bank
    lanes = args.lanes
    cycles = 1024 // lanes
    rotation = args.lag % m.SLOTS
    base = args.lag // m.SLOTS

    tx, obs = make_capture(rng)
    thresholds = sorted(int(t) for t in rng.integers(1 << 18, 1 << 23, size=7))
    gain = (int(rng.integers(-20000, 20000)), int(rng.integers(-20000, 20000)))
    print(f"bank {bank}, lag {args.lag}, {lanes} lane(s), seed {args.seed}, gain {gain}")

    # this bank's capture words, in bank word order
    write_hex(out / "ref.hex", tx[bank::m.BANKS], 16)
    write_hex(out / "obs.hex", obs[bank::m.BANKS], 16)
    cfg = thresholds + [m.join_pair(*gain)]
    write_hex(out / "cfg.hex", cfg, 8)
    write_hex(out / "params.hex", [bank, rotation, cycles, m.ring_stages(lanes)], 8)

    # read schedule
    cycle = np.arange(cycles)
    ref_word = cycle if lanes == 2 else cycle // 2
    half = np.zeros(cycles, dtype=np.int64) if lanes == 2 else cycle % 2
    reads = [(int(a) & 0x1FF) | ((int(a + base) & 0x3FF) << 10) | (int(h) << 20)
             for a, h in zip(ref_word, half)]
    write_hex(out / "reads.hex", reads, 8)

    # observation slots of every bank, then the crossbar rotation
    ref_mem, obs_mem = m.load_banks(tx, obs)
    slot_data = np.zeros((cycles, m.SLOTS), dtype=np.int64)
    slot_valid = np.zeros((cycles, m.SLOTS), dtype=bool)
    for source in range(m.BANKS):
        for part in range(2):
            slot = 2 * source + part
            word = ref_word + base + (1 if slot < rotation else 0)
            data, valid = m.read_bank_word(obs_mem, source, word)
            slot_data[:, slot] = m.half_of(data, part)
            slot_valid[:, slot] = valid
    order = (np.arange(m.SLOTS) + rotation) % m.SLOTS
    xb_data = slot_data[:, order]
    xb_valid = slot_valid[:, order]

    def pair(data, valid, first):
        return [(int(v[first + 1]) << 65) | (int(v[first]) << 64) | (int(d[first + 1]) << 32) | int(d[first])
                for d, v in zip(data, valid)]

    write_hex(out / "obs_out.hex", pair(slot_data, slot_valid, 2 * bank), 17)
    write_hex(out / "xb_in.hex", pair(xb_data, xb_valid, 2 * bank), 17)

    # last-lane phi and segment of this bank and of the one before it on the ring
    def last_lane_taps(source):
        ref_data, _ = m.read_bank_word(ref_mem, source, ref_word)
        part = np.full(cycles, lanes - 1) if lanes == 2 else half
        x_raw = m.split_pair(m.half_of(ref_data, part))
        result = m.front_end(x_raw, x_raw, gain, thresholds)
        return [tap_word(p, s) for p, s in zip(result.phi, result.segment)]

    write_hex(out / "tap_out.hex", last_lane_taps(bank), 7)
    write_hex(out / "tap_in.hex", last_lane_taps((bank - 1) % m.BANKS), 7)

    # expected acc_out, checked against the sample-order sum over all banks
    sums = m.correlate_partition(tx, obs, args.lag, gain, thresholds, lanes)
    ordered = m.correlate_samples(tx, obs, args.lag, gain, thresholds)
    if not np.array_equal(sums.total, ordered):
        print("FAIL: partition and sample-order sums differ in the model")
        sys.exit(1)
    bank_sums = sums.banks[bank]
    acc = [((int(q) & ((1 << 36) - 1)) << 36) | (int(i) & ((1 << 36) - 1)) for i, q in bank_sums]
    write_hex(out / "acc.hex", acc, 18)
    for k, (i, q) in enumerate(bank_sums):
        print(f"  R{k:<2} {int(i):>14} {int(q):>14}")


if __name__ == "__main__":
    main()

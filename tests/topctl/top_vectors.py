#!/usr/bin/env python3
"""Vectors for the top smoke run, from the reference model.

Writes one capture, the settings that the testbench programs, the
coefficient sets that three iterations on that capture must send and the
saturation mask that four commits gather.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import imd3cal_model as m  # noqa: E402


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--delay", type=int, default=17)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Transmit samples at mixed levels, observed through a delay, a gain and a cubic term
    scale = rng.choice([500, 4000, 12000, 24000], size=(m.SAMPLES, 1))
    tx = np.clip(rng.normal(0, 1, size=(m.SAMPLES, 2)) * scale, -32768, 32767).astype(np.int64)
    cubic = (tx * ((tx[:, :1] ** 2 + tx[:, 1:] ** 2) >> 16)) >> 14
    obs = np.roll(tx + cubic, args.delay, axis=0) * 3 // 4
    obs = np.clip(obs + rng.integers(-300, 300, size=obs.shape), -32768, 32767)
    tx_words = m.samples_to_words(tx)
    obs_words = m.samples_to_words(obs)

    thresholds = tuple(sorted(int(t) for t in rng.integers(1 << 16, 1 << 23, size=7)))
    coefs = [m.join_pair(13000, -2500)] + [m.join_pair(int(i), int(q)) for i, q in rng.integers(-900, 900, size=(16, 2))]
    regs = m.Registers(lag=5, auto_lag=True, thresholds=thresholds, step=0x1C10, coefs=tuple(coefs))

    first = m.run_iteration(tx_words, obs_words, regs, view="partition", lanes=args.lanes)
    regs.coefs = tuple(first.coef_words)
    second = m.run_iteration(tx_words, obs_words, regs, view="partition", lanes=args.lanes)
    regs.coefs = tuple(second.coef_words)
    third = m.run_iteration(tx_words, obs_words, regs, view="partition", lanes=args.lanes)
    regs.coefs = tuple(third.coef_words)
    fourth = m.run_iteration(tx_words, obs_words, regs, view="partition", lanes=args.lanes)
    saturated = first.clip_mask | second.clip_mask | third.clip_mask | fourth.clip_mask

    write_hex(out / "tx.hex", tx_words, 16)
    write_hex(out / "obs.hex", obs_words, 16)
    write_hex(out / "thresh.hex", thresholds, 8)
    write_hex(out / "coef0.hex", coefs, 8)
    write_hex(out / "expect1.hex", first.coef_words, 8)
    write_hex(out / "expect2.hex", second.coef_words, 8)
    write_hex(out / "expect3.hex", third.coef_words, 8)
    write_hex(out / "lag.hex", [first.lag_result, first.lag_used, second.lag_result, second.lag_used], 8)
    write_hex(out / "saturated.hex", [saturated], 8)
    print(f"lanes {args.lanes}: lag found {first.best_lag} (magnitude {first.magnitude}), used {first.lag_used}")
    print(f"lanes {args.lanes}: first set starts {first.coef_words[:3]}")
    print(f"lanes {args.lanes}: clip masks of the four commits give SATURATED 0x{saturated:05x}")


if __name__ == "__main__":
    main()

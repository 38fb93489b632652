#!/usr/bin/env python3
"""Signal wires and tracks across a vertical cut of the top's spine"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF of the top")
    parser.add_argument("bank_lef", help="abstract of the bank")
    parser.add_argument("--x", type=float, help="cut in um; default the middle of the western channel")
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.bank_lef).read()).groups())

    # Find the spine between the rows and the channel west of the middle column
    banks = [(int(x) / scale, int(y) / scale)
             for x, y in re.findall(r"- u_bank\d cal_bank \+ \w+ \( (-?\d+) (-?\d+) \)", text)]
    if len(banks) != 6:
        raise SystemExit(f"{args.def_path}: {len(banks)} banks found, 6 expected")
    low = min(y for _, y in banks) + height
    high = max(y for _, y in banks)
    west = min(x for x, _ in banks)
    middle = min(x for x, _ in banks if x > west + width / 2)
    cut = args.x if args.x is not None else (west + width + middle) / 2

    # Count the nets with a wire along x across the cut inside the spine
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    crossing = {}
    for statement in nets.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        for wire in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            parts = wire.split()
            if not parts:
                continue
            layer = parts[0]
            points = [(a, b) for a, b in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wire)]
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px) / scale
                ny = y if py == "*" else int(py) / scale
                if x is not None and ny == y and min(x, nx) < cut < max(x, nx) and low <= y <= high:
                    crossing.setdefault(layer, set()).add(name.group(1))
                x, y = nx, ny

    tracks = {}
    for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        first, pitch = int(start) / scale, int(step) / scale
        tracks[layer] = tracks.get(layer, 0) + sum(1 for i in range(int(count)) if low <= first + i * pitch <= high)

    print(f"cut at x = {cut:.3f} um, spine {low:.3f} to {high:.3f} um")
    print(f"{'layer':6} {'nets':>6} {'tracks':>7} {'used':>6}")
    total_nets = total_tracks = 0
    for layer in sorted(tracks, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
        count = len(crossing.get(layer, ()))
        if not count and layer not in ("M2", "M4", "M6"):
            continue
        total_nets += count
        total_tracks += tracks[layer]
        print(f"{layer:6} {count:6d} {tracks[layer]:7d} {100.0 * count / max(tracks[layer], 1):5.1f}%")
    print(f"{'all':6} {total_nets:6d} {total_tracks:7d} {100.0 * total_nets / max(total_tracks, 1):5.1f}%")
    distinct = set().union(*crossing.values()) if crossing else set()
    print(f"{len(distinct)} distinct nets cross the cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bump feed points of the top's grid, as sign-off's power sources"""

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Each rail's bumps stand on a 50 um grid, and the two grids are offset by
# about half a pitch. A bump feeds its rail through the M9 strap under its
# 16 um pad, at points 4 um apart along the strap.
PITCH = 50.0
PAD = 16.0
STEP = 4.0
LAYER = "M9"


def m9_straps(path):
    """Centres of the vertical M9 straps of each supply net, in um, and the die."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {}
    for statement in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
            if x1 in ("*", x0):
                straps.setdefault(name.group(1), []).append(
                    (int(x0) / scale, int(width) / scale, int(y0) / scale, int(y1) / scale))
    return straps, die


def bump_points(straps, die):
    """Feed points of each rail: VDD bumps on every second VDD strap from the
    west, VSS bumps on the VSS straps about 37.5 um east of them, with rows
    offset by half a pitch."""
    vdd = sorted(s[0] for s in straps.get("VDD", []))
    vss = sorted(s[0] for s in straps.get("VSS", []))
    if not vdd or not vss:
        raise SystemExit("no M9 straps of VDD or VSS")
    points = {"VDD": [], "VSS": []}
    columns = {"VDD": vdd[0::2], "VSS": [x for x in vss if x > vdd[0] + PITCH / 2][0::2]}
    first_row = {"VDD": PITCH / 4, "VSS": PITCH * 3 / 4}
    for net in ("VDD", "VSS"):
        y = first_row[net]
        while y + PAD / 2 <= die[3] + 1e-6:
            for x in columns[net]:
                along = y - PAD / 2
                while along <= y + PAD / 2 + 1e-6:
                    points[net].append((round(x, 3), round(along, 3)))
                    along += STEP
            y += PITCH
    return points


def on_strap(point, net_straps):
    x, y = point
    return any(abs(x - cx) <= w / 2 and y0 <= y <= y1 for cx, w, y0, y1 in net_straps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/imd3cal/final.def"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/imd3cal.toml"))
    parser.add_argument("--check", action="store_true",
                        help="compare the configuration's sources with the grid instead of printing them")
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        raise SystemExit(f"missing DEF {args.def_path}")
    straps, die = m9_straps(args.def_path)
    points = bump_points(straps, die)

    if not args.check:
        print("# Bump feed points, written by flow/imd3cal/bumps.py from the top's M9 grid")
        per_bump = int(PAD / STEP) + 1
        for net in ("VDD", "VSS"):
            print(f"sources.{net} = [")
            for start in range(0, len(points[net]), per_bump):
                bump = points[net][start:start + per_bump]
                print("    " + ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in bump) + ",")
            print("]")
        return 0

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    given = config.get("power", {}).get("sources", {})
    failures = 0
    for net in ("VDD", "VSS"):
        listed = [(round(p[1], 3), round(p[2], 3)) for p in given.get(net, []) if p[0] == LAYER]
        same = sorted(listed) == sorted(points[net])
        print(("pass  " if same else "FAIL  ") + f"{net}: {len(listed)} sources in {os.path.basename(args.config)}, "
              f"{len(points[net])} from the grid")
        off = [p for p in listed if not on_strap(p, straps.get(net, []))]
        print(("pass  " if not off else "FAIL  ") + f"{net}: {len(listed) - len(off)} of {len(listed)} sources "
              f"on an {LAYER} strap of {net}" + (f", first off at {off[0]}" if off else ""))
        failures += (not same) + bool(off)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

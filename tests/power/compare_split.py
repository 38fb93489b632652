#!/usr/bin/env python3
"""Tabulate several power splits side by side, by unit, as a reStructuredText table."""

import argparse
import re
import sys

ROW = re.compile(r"^(?P<unit>\S.*?)\s{2,}(?:(?P<cells>\d+)\s+)?(?P<idle>-?[\d.]+)\s+(?P<idle_leak>-?[\d.]+)\s+"
                 r"(?P<busy>-?[\d.]+)\s+(?P<busy_leak>-?[\d.]+)(\s+(?P<share>[\d.]+)%)?$")
TOTAL = "standard cells"


def read_split(path, corner):
    """Idle and sustained power of each unit at one corner, in mW, as the split printed them."""
    heading = f"Power by unit, {corner} "
    units = {}
    inside = False
    with open(path, encoding="utf-8") as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith(heading):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("unit "):
                continue
            if line.startswith("SRAMs"):
                break
            match = ROW.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed line in the {corner} table: {line}")
            units[match.group("unit")] = (float(match.group("idle")), float(match.group("busy")))
    if TOTAL not in units:
        raise SystemExit(f"{path}: no {corner} table with a standard-cell total")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("splits", nargs="+", metavar="NAME=SUMMARY")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--window", choices=("busy", "idle"), default="busy")
    args = parser.parse_args()

    names = []
    tables = []
    for item in args.splits:
        name, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"{item}: give NAME=SUMMARY")
        names.append(name)
        tables.append(read_split(path, args.corner))

    order = []
    for table in tables:
        for unit in table:
            if unit not in order and unit != TOTAL:
                order.append(unit)
    order.append(TOTAL)
    column = 0 if args.window == "idle" else 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for name in names:
        print(f"     - {name}")
    for unit in order:
        print(f"   * - {unit[0].upper() + unit[1:]}")
        for table in tables:
            print(f"     - {table[unit][column]:.3f}" if unit in table else "     - ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

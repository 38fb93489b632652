#!/usr/bin/env python3
"""Hold the ECO layout to the released one, cell by cell, from their DEF files."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILLER = re.compile(r"^FILLER")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"compare_layout: no COMPONENTS section in {path}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        placed = PLACEMENT.search(rest)
        if not placed:
            raise SystemExit(f"compare_layout: {name} in {path} is not placed")
        cells[name] = (master, placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if len(cells) != declared:
        raise SystemExit(f"compare_layout: {path} declares {declared} components and holds {len(cells)}")
    return cells


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--final", required=True, help="ECO DEF")
    parser.add_argument("--fillers", required=True, help="fillers that the ECO took out, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    listed = {name.replace("\\", "") for name in names(args.fillers)}

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    moved = []
    resized = []
    for name in set(start) & set(final):
        old = start[name]
        new = final[name]
        if old[1:] != new[1:]:
            moved.append(name)
        elif old[0] != new[0]:
            resized.append(name)
    removed_logic = [name for name in removed if not FILLER.match(start[name][0])]
    removed_fillers = {name.replace("\\", "") for name in removed if FILLER.match(start[name][0])}
    added_fillers = [name for name in added if FILLER.match(final[name][0])]
    unlisted = sorted(removed_fillers - listed)
    kept = sorted(listed - removed_fillers)

    lines = [
        f"start {args.start}: {len(start)} cells",
        f"final {args.final}: {len(final)} cells",
        f"cells added {len(added)} ({len(added) - len(added_fillers)} logic, {len(added_fillers)} fillers)",
        f"cells moved {len(moved)}",
        f"cells resized {len(resized)}",
        f"cells removed {len(removed)} ({len(removed_fillers)} fillers, {len(removed_logic)} others)",
        f"fillers removed and not listed {len(unlisted)}",
        f"fillers listed and not removed {len(kept)}",
    ]
    for label, items in (("moved", moved), ("removed", removed_logic), ("resized", resized),
                         ("unlisted", unlisted), ("listed but present", kept)):
        for name in sorted(items)[:50]:
            lines.append(f"{label}: {name}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[:8]:
        print(f"compare_layout: {line}")

    faults = len(moved) + len(removed_logic) + len(unlisted) + len(kept)
    if faults:
        print(f"compare_layout: FAIL, {faults} released cells moved or removed beyond the listed fillers, see {args.report}")
        return 1
    print("compare_layout: PASS, no released cell moved, only the listed fillers removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

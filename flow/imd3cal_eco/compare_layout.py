#!/usr/bin/env python3
"""Compare the ECO top's DEF with release 1.3's: cells, supply wiring and nets."""

import argparse
import hashlib
import pathlib
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+) .*;$")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def sections(path):
    """Statements of the COMPONENTS, SPECIALNETS and NETS sections, one string each."""
    found = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in found and current is None:
                current = words[0]
                continue
            if current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, items in found.items():
        if not items:
            sys.exit(f"compare_layout: no {name} in {path}")
    return found


def components(items):
    cells = {}
    for item in items:
        match = COMPONENT.match(item)
        if not match:
            sys.exit(f"compare_layout: unread component: {item[:120]}")
        place = PLACE.search(item)
        if not place:
            sys.exit(f"compare_layout: component without a place: {item[:120]}")
        cells[match[1]] = (match[2], *place.groups())
    return cells


def nets(items):
    """Name to (connections, routing digest, use)."""
    found = {}
    for item in items:
        name = item.split()[1]
        head, _, routing = item.partition("+ ROUTED")
        connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        use = re.search(r"\+ USE (\S+)", item)
        found[name] = (connections, hashlib.sha256(routing.encode()).hexdigest(), use[1] if use else "SIGNAL")
    return found


def move_one(path):
    """Print the DEF with its first placed logic cell moved one site right."""
    moved = False
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(\d+)( \d+ \) .*)$", line)
            if match and not moved:
                line = f"{match[1]}{int(match[2]) + 54}{match[3]}\n"
                moved = True
            sys.stdout.write(line)
    if not moved:
        sys.exit("compare_layout: no placed cell to move")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=pathlib.Path)
    parser.add_argument("--final", type=pathlib.Path)
    parser.add_argument("--changed", type=pathlib.Path, help="nets whose pins the ECO changed")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--move-one", type=pathlib.Path)
    args = parser.parse_args()
    if args.move_one:
        move_one(args.move_one)
        return
    if not (args.start and args.final and args.changed and args.report):
        sys.exit("compare_layout: give --start, --final, --changed and --report")

    print(f"compare_layout: {args.final} against {args.start}")
    start = sections(args.start)
    final = sections(args.final)
    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])

    supply_before = {item.split()[1]: item for item in start["SPECIALNETS"]}
    supply_after = {item.split()[1]: item for item in final["SPECIALNETS"]}
    supply_changed = sorted(name for name in set(supply_before) | set(supply_after)
                            if supply_before.get(name) != supply_after.get(name))

    nets_before = nets(start["NETS"])
    nets_after = nets(final["NETS"])
    listed = set(args.changed.read_text().split())
    if not listed:
        sys.exit(f"compare_layout: {args.changed} lists no net")
    connected = sorted(name for name in set(nets_before) | set(nets_after)
                       if name not in nets_before or name not in nets_after
                       or nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in set(nets_before) & set(nets_after)
                      if nets_before[name][1] != nets_after[name][1])
    rerouted += sorted(name for name in set(nets_after) - set(nets_before))
    neighbours = sorted(set(rerouted) - listed)
    clocks = sorted(name for name in rerouted if nets_after[name][2] == "CLOCK")
    unlisted = sorted(set(connected) - listed)

    lines = [
        f"cells {len(after)}",
        f"cells added {len(added)}",
        f"cells removed {len(removed)}",
        f"cells resized {len(resized)}",
        f"cells moved {len(moved)}",
        f"supply nets changed {len(supply_changed)}",
        f"nets with changed pins {len(connected)}",
        f"nets with changed pins not listed {len(unlisted)}",
        f"nets rerouted {len(rerouted)}",
        f"nets rerouted beside the changed ones {len(neighbours)}",
        f"clock nets rerouted {len(clocks)}",
    ]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("supply", supply_changed), ("unlisted", unlisted), ("clock", clocks),
                         ("neighbour", neighbours)):
        lines += [f"{label} {name}" for name in names]
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines[:11]:
        print(f"compare_layout: {line}")
    if added or removed or resized or moved or supply_changed or unlisted:
        sys.exit("compare_layout: FAIL (the ECO changed more than metal on the listed nets)")
    print("compare_layout: PASS")


if __name__ == "__main__":
    main()

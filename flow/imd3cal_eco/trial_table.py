#!/usr/bin/env python3
"""Trial table of the release 1.4 arrangements."""

import argparse
import pathlib
import re
import sys

SCENE = re.compile(r"^(\S+): setup (\S+) ps, tns \S+ ps, hold (\S+) ps$")
HEADER = re.compile(r"^(\S+), (\S+), (setup|hold)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def read_paths(path):
    """Scene slacks and, for each net or pin, scene and check, the worst slack."""
    if not path.exists():
        sys.exit(f"trial_table: no report {path}")
    scenes = {}
    worst = {}
    current = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := SCENE.match(line):
            scenes[match[1]] = (float(match[2]), float(match[3]))
        elif match := HEADER.match(line):
            current = (match[1], match[2], match[3])
        elif current and (match := ENDPOINT.match(line)):
            worst.setdefault(current, (float(match[2]), match[1]))
            current = None
    if "func_SS" not in scenes or "func_FF" not in scenes:
        sys.exit(f"trial_table: no scene lines in {path}")
    return scenes, worst


def markers(folder):
    log = folder / "edit.log"
    if not log.exists():
        sys.exit(f"trial_table: no log {log}")
    found = re.findall(r"^stage: router violations: (\d+)$", log.read_text(), re.M)
    if not found:
        sys.exit(f"trial_table: no router count in {log}")
    return int(found[-1])


def rerouted(folder):
    report = folder / "changes.rpt"
    if not report.exists():
        sys.exit(f"trial_table: no layout comparison {report}")
    counts = dict(re.findall(r"^(nets with changed pins|nets rerouted) (\d+)$", report.read_text(), re.M))
    if len(counts) != 2:
        sys.exit(f"trial_table: no net counts in {report}")
    return int(counts["nets with changed pins"]), int(counts["nets rerouted"])


def eco_worst(worst, scene, check):
    items = [(slack, net, end) for (net, s, c), (slack, end) in worst.items()
             if net.startswith("eco_") and s == scene and c == check]
    if not items:
        sys.exit(f"trial_table: no path through a new net at {scene} {check}")
    return min(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--chosen", type=pathlib.Path, required=True)
    parser.add_argument("folders", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    scenes, worst = read_paths(args.before)
    print("Release 1.3 top on its own parasitics")
    for name, (setup, hold) in scenes.items():
        print(f"  {name}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    for (pin, scene, check), (slack, end) in sorted(worst.items()):
        print(f"  through {pin} {scene} {check}: {slack:.1f} ps at {end}")
    print()

    rows = [(folder.name, folder) for folder in args.folders] + [("chosen", args.chosen)]
    print(f"{'arrangement':40s} {'setup SS':>9s} {'new nets':>9s} {'hold FF':>8s} {'new nets':>9s} {'markers':>8s} {'changed':>8s} {'rerouted':>9s}  worst new net at SS")
    for name, folder in rows:
        scenes, worst = read_paths(folder / "edit_paths.rpt")
        setup_slack, setup_net, _ = eco_worst(worst, "func_SS", "setup")
        hold_slack, _, _ = eco_worst(worst, "func_FF", "hold")
        changed, moved = rerouted(folder)
        print(f"{name:40s} {scenes['func_SS'][0]:9.1f} {setup_slack:9.1f} {scenes['func_FF'][1]:8.1f} "
              f"{hold_slack:9.1f} {markers(folder):8d} {changed:8d} {moved:9d}  {setup_net}")


if __name__ == "__main__":
    main()

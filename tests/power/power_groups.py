#!/usr/bin/env python3
"""Standard-cell power by cell group, and its change between two layouts."""

import argparse
import json
import os
import re
import sys

from power_summary import cell_power

GROUPS = ("hold", "clock_tree", "register", "sram", "rest")
LEVELS = ("top", "bank")
FIELDS = ("internal", "switching", "leakage")
CELL_GROUPS = tuple(group for group in GROUPS if group != "sram")

# report_power's own groups, and the cell groups whose sums they must equal
DESIGN_GROUPS = {
    "Clock": ("clock_tree",),
    "Sequential": ("register",),
    "Combinational": ("hold", "rest"),
    "Macro": ("sram",),
}


def read_groups(path, window, corner):
    """Return {(group, level): {count, internal, switching, leakage}} and the window in ps."""
    with open(path, encoding="utf-8") as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0]
    if (len(header) != 8 or header[0::2] != ["window", "corner", "begin_ps", "end_ps"]
            or header[1] != window or header[3] != corner):
        raise ValueError(f"{path}: header is not that of the {window} window at {corner}: {' '.join(header)}")
    span = (int(header[5]), int(header[7]))
    sums = {}
    for words in lines[1:]:
        if (len(words) != 6 or words[0] not in GROUPS or words[1] not in LEVELS
                or not re.fullmatch(r"\d+", words[2]) or (words[0], words[1]) in sums):
            raise ValueError(f"{path}: unparsed line: {' '.join(words)}")
        values = [float(word) for word in words[3:]]
        sums[(words[0], words[1])] = dict(count=int(words[2]), **dict(zip(FIELDS, values)))
    missing = [f"{group}/{level}" for group in GROUPS for level in LEVELS if (group, level) not in sums]
    if missing:
        raise ValueError(f"{path} lacks {' '.join(missing)}")
    for group in GROUPS:
        if not sum(sums[(group, level)]["count"] for level in LEVELS):
            raise ValueError(f"{path}: no instance in group {group}")
    return sums, span


def group_total(sums, group, field=None):
    fields = (field,) if field else FIELDS
    return sum(sums[(group, level)][name] for level in LEVELS for name in fields)


def check_against_design(sums, design, path):
    """The groups must add up to report_power's own groups of the same session."""
    total = design["Total"]["total"]
    for name, members in DESIGN_GROUPS.items():
        ours = sum(group_total(sums, group) for group in members)
        if abs(ours - design[name]["total"]) > 1e-6 * total:
            raise ValueError(f"{path}: {'+'.join(members)} gives {ours:.6e} W, report_power's {name} "
                             f"group {design[name]['total']:.6e} W")
    ours = sum(group_total(sums, group) for group in GROUPS)
    if abs(ours - total + design.get("Pad", {}).get("total", 0.0)) > 1e-6 * total:
        raise ValueError(f"{path}: the groups give {ours:.6e} W, the design {total:.6e} W")


def read_layout(folder, sessions, least_annotated):
    """Return {(corner, window): sums}, the windows and the layouts' checksums of one folder."""
    result = {}
    spans = {}
    for session in sessions:
        window, corner = session.split("-", 1)
        stem = os.path.join(folder, f"{session}.groups")
        sums, span = read_groups(stem, window, corner)
        cells, design, share = cell_power(stem + ".json", stem + ".log")
        check_against_design(sums, design, stem)
        ours = sum(group_total(sums, group) for group in CELL_GROUPS)
        if abs(ours - cells) > 1e-6 * design["Total"]["total"]:
            raise ValueError(f"{stem}: cell groups give {ours:.6e} W, the power check's sum {cells:.6e} W")
        if share < least_annotated:
            raise ValueError(f"{stem}: only {100 * share:.2f}% of pins have activity from the dump")
        result[(corner, window)] = sums
        spans[(corner, window)] = span
    layouts = []
    with open(os.path.join(folder, "layouts.sum"), encoding="utf-8") as source:
        for line in source:
            words = line.split()
            if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
                raise ValueError(f"{folder}/layouts.sum: unparsed line: {line.strip()}")
            layouts.append(f"{os.path.basename(os.path.dirname(words[1]))} {os.path.basename(words[1])} {words[0][:12]}")
    if not layouts:
        raise ValueError(f"{folder}/layouts.sum is empty")
    return result, spans, layouts


def cells(sums):
    return sum(group_total(sums, group) for group in CELL_GROUPS)


def print_layout(name, power, corners):
    for corner in corners:
        idle = power[(corner, "idle")]
        busy = power[(corner, "busy")]
        print(f"\n{name}, {corner} (mW)")
        print(f"{'group':<11} {'cells':>7} {'idle int':>9} {'idle sw':>9} {'idle leak':>9} {'idle':>8}"
              f" {'busy int':>9} {'busy sw':>9} {'busy leak':>9} {'busy':>8}")
        for group in GROUPS:
            count = sum(idle[(group, level)]["count"] for level in LEVELS)
            line = f"{group:<11} {count:>7}"
            for sums in (idle, busy):
                line += "".join(f" {1e3 * group_total(sums, group, field):>9.4f}" for field in FIELDS)
                line += f" {1e3 * group_total(sums, group):>8.4f}"
            print(line)
        ratio = 100.0 * cells(idle) / cells(busy)
        print(f"{'cells':<11} {'':>7} {'':>29} {1e3 * cells(idle):>8.4f} {'':>29} {1e3 * cells(busy):>8.4f}"
              f"  ratio {ratio:.3f}%")
        for group in ("hold", "clock_tree"):
            levels = ", ".join(f"{level} {idle[(group, level)]['count']}" for level in LEVELS)
            print(f"{group} cells by level: {levels}")
        tag = name.replace(" ", "_")
        for group in CELL_GROUPS:
            print(f"FIGURE power_groups_{tag}_{group}_idle_{corner}_mw {1e3 * group_total(idle, group):.6g}")
            print(f"FIGURE power_groups_{tag}_{group}_busy_{corner}_mw {1e3 * group_total(busy, group):.6g}")
        print(f"FIGURE power_groups_{tag}_idle_ratio_pct_{corner} {ratio:.3f}")


def print_change(before_name, before, after_name, after, corners):
    """Each group's change, and the ratio with that group's change alone."""
    for corner in corners:
        old_idle, old_busy = before[(corner, "idle")], before[(corner, "busy")]
        new_idle, new_busy = after[(corner, "idle")], after[(corner, "busy")]
        old_ratio = cells(old_idle) / cells(old_busy)
        new_ratio = cells(new_idle) / cells(new_busy)
        print(f"\nchange from {before_name} to {after_name}, {corner}")
        print(f"{'group':<11} {'cells':>7} {'idle mW':>9} {'busy mW':>9} {'ratio pts':>9}")
        for group in CELL_GROUPS:
            count = sum(new_idle[(group, level)]["count"] - old_idle[(group, level)]["count"] for level in LEVELS)
            idle = group_total(new_idle, group) - group_total(old_idle, group)
            busy = group_total(new_busy, group) - group_total(old_busy, group)
            alone = (cells(old_idle) + idle) / (cells(old_busy) + busy) - old_ratio
            print(f"{group:<11} {count:>+7} {1e3 * idle:>+9.4f} {1e3 * busy:>+9.4f} {100 * alone:>+9.3f}")
            print(f"FIGURE power_groups_change_{group}_{corner}_ratio_pts {100 * alone:.4f}")
        print(f"{'cells':<11} {'':>7} {1e3 * (cells(new_idle) - cells(old_idle)):>+9.4f} "
              f"{1e3 * (cells(new_busy) - cells(old_busy)):>+9.4f} {100 * (new_ratio - old_ratio):>+9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, metavar="NAME=FOLDER", help="layout whose group reports to sum")
    parser.add_argument("--before", metavar="NAME=FOLDER", help="an earlier layout's group reports to compare with")
    parser.add_argument("--sessions", required=True, help="sessions as WINDOW-CORNER, separated by spaces")
    parser.add_argument("--least-annotated", type=float, default=0.95)
    args = parser.parse_args()

    sessions = args.sessions.split()
    corners = sorted({session.split("-", 1)[1] for session in sessions})
    missing = [f"{window}-{corner}" for corner in corners for window in ("idle", "busy")
               if f"{window}-{corner}" not in sessions]
    if missing:
        print(f"power groups: no session {' '.join(missing)}")
        print("power groups: FAIL")
        return 1

    layouts = [args.layout] + ([args.before] if args.before else [])
    read = {}
    for entry in layouts:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            print(f"power groups: '{entry}' is not NAME=FOLDER")
            print("power groups: FAIL")
            return 1
        try:
            read[name] = read_layout(folder, sessions, args.least_annotated)
        except (OSError, ValueError, KeyError) as error:
            print(f"power groups: {name}: {error}")
            print("power groups: FAIL")
            return 1
        print(f"power groups: {name} from {folder}: {'; '.join(read[name][2])}")

    names = list(read)
    for name in names:
        print_layout(name, read[name][0], corners)
    if len(names) == 2:
        after, before = names
        if read[after][1] != read[before][1]:
            print(f"power groups: the two layouts were reported over other windows: "
                  f"{json.dumps(sorted(read[after][1].items()))} against {json.dumps(sorted(read[before][1].items()))}")
            print("power groups: FAIL")
            return 1
        print_change(before, read[before][0], after, read[after][0], corners)
    print("power groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

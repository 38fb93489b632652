#!/usr/bin/env python3
"""Hold cells of the routed top by path class, from the timing sessions."""

import argparse
import collections
import gzip
import math
import re
import statistics
import sys

PATH_FIELDS = [
    "segment", "cells", "scene", "class", "start", "end", "start_kind", "end_kind", "slack", "inserted",
    "hold_on_path", "launch_pin", "launch_early", "launch_late", "capture_pin", "capture_early", "capture_late",
    "common", "common_early", "common_late", "launch_levels", "capture_levels", "launch_branch", "capture_branch",
    "launch_head", "capture_head",
]
CELL_FIELDS = ["cell", "master", "stage", "segment", "class", "delay"]
BRANCH_FIELDS = ["cell", "pin", "scene", "early", "late"]
REMOVAL_FIELDS = ["class", "scene", "start", "end", "cells", "inserted", "before", "after", "change"]
NUMBERS = {"slack", "inserted", "launch_early", "launch_late", "capture_early", "capture_late",
           "common_early", "common_late", "delay", "early", "late", "before", "after", "change"}
CLASSES = ["top_to_bank", "bank_to_top", "inside_top", "scan_shift", "ports", "bank_to_bank", "untimed"]
STAGES = ["tree", "route", "eco"]
ROOT_SIDE = re.compile(r"^(clk|pclk|clk_root|clk_trunk_[0-9]+)$")
CLOCK_CHAINS = 8
LIBERTY_SLEW = 10.0
SKEWED = 30.0
LIBERTY_LOAD = 1.44


def read_table(path, fields):
    """Rows of a tab-separated table whose header must be fields."""
    rows = []
    with open(path, encoding="utf-8") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != fields:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields) or "" in values:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = dict(zip(fields, values))
            for key in NUMBERS & set(fields):
                row[key] = None if row[key] == "-" else float(row[key])
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


class Session:
    """One timing session: a layout at one corner."""

    def __init__(self, corner, prefix, margin):
        self.corner = corner
        self.paths = {row["segment"]: row for row in read_table(prefix + ".paths.tsv", PATH_FIELDS)}
        self.cells = {row["cell"]: row for row in read_table(prefix + ".cells.tsv", CELL_FIELDS)}
        branches = read_table(prefix + ".branches.tsv", BRANCH_FIELDS)
        self.branches = {(row["cell"], row["pin"]): (row["early"], row["late"]) for row in branches}
        if ("clk_root", "Y") not in self.branches:
            raise ValueError(f"{prefix}.branches.tsv: no clk_root/Y")
        for row in self.paths.values():
            derive(row, margin)

    def spread(self, cell, pin):
        early, late = self.branches[(cell, pin)]
        return late - early


def mid(early, late):
    return (early + late) / 2


def derive(row, margin):
    """Add the figures that the tables use to one path row."""
    row["without"] = row["slack"] - row["inserted"]
    row["per_cell"] = row["inserted"] / max(1, int(row["hold_on_path"]))
    row["deficit"] = max(0.0, margin - row["without"])
    if row["common"] == "port":
        row["relation"] = "port"
    elif row["common"] == "none":
        row["relation"] = "no common point"
    elif ROOT_SIDE.match(row["common"]):
        row["relation"] = "across"
    else:
        row["relation"] = "within"
    row["gap"] = row["nominal"] = row["unshared"] = None
    if row["relation"] in ("across", "within"):
        crpr = row["common_late"] - row["common_early"]
        row["gap"] = row["capture_late"] - row["launch_early"] - crpr
        row["nominal"] = mid(row["capture_early"], row["capture_late"]) - mid(row["launch_early"], row["launch_late"])
        row["unshared"] = mid(row["launch_early"], row["launch_late"]) - mid(row["common_early"], row["common_late"])


def cells_for(deficit, per_cell):
    if deficit <= 0:
        return 0
    return math.ceil(deficit / per_cell)


def needed_cells(sessions, margin, adjust=None, by=("class",)):
    """Cells that each worst path needs to reach the margin, the larger of
    both corners, summed by class or by the fields named in by.
    adjust(row, session) gives a slack gain and a per-cell delay factor for
    a what-if."""
    need = {}
    for session in sessions:
        for row in session.paths.values():
            gain, factor = adjust(row, session) if adjust else (0.0, 1.0)
            deficit = max(0.0, margin - row["without"] - gain)
            key = (row["start"], row["end"])
            count = cells_for(deficit, row["per_cell"] * factor)
            if key not in need or count > need[key][1]:
                group = row[by[0]] if len(by) == 1 else tuple(row[field] for field in by)
                need[key] = (group, count)
    totals = collections.Counter()
    for group, count in need.values():
        totals[group] += count
    return totals


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def show(value, digits=1):
    if value is None:
        return "-"
    return f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def liberty_delay(path, cell, slew, load):
    """Mean of cell_rise and cell_fall of a cell's first arc at one point of its tables."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as library:
        text = library.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"{path}: no cell {cell}")
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.compile(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                           r"\s*values\s*\(([^;]+)\);").search(text, start)
        if not match:
            raise ValueError(f"{path}: no {kind} table in {cell}")
        slews = [float(item) for item in match.group(1).split(",")]
        loads = [float(item) for item in match.group(2).split(",")]
        values = [[float(item) for item in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
            raise ValueError(f"{path}: unparsed {kind} table in {cell}")
        if not (slews[0] <= slew <= slews[-1] and loads[0] <= load <= loads[-1]):
            raise ValueError(f"{path}: {cell} {kind} has no point at {slew} ps and {load} fF")
        delays.append(interpolate(slews, loads, values, slew, load))
    return sum(delays) / 2


def interpolate(xs, ys, values, x, y):
    """Bilinear interpolation in a table of rows over xs and columns over ys."""
    i = max(0, min(len(xs) - 2, next(k for k in range(len(xs)) if xs[k + 1] >= x)))
    j = max(0, min(len(ys) - 2, next(k for k in range(len(ys)) if ys[k + 1] >= y)))
    u = (x - xs[i]) / (xs[i + 1] - xs[i])
    v = (y - ys[j]) / (ys[j + 1] - ys[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", action="append", required=True, metavar="CORNER:PREFIX",
                        help="session of the routed top, FF and SS")
    parser.add_argument("--tree", action="append", default=[], metavar="CORNER:PREFIX",
                        help="session of the tree stage on placement estimates")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER:FILE",
                        help="buffer Liberty of the first flavour at a corner")
    parser.add_argument("--removal", metavar="PREFIX",
                        help="session that took the hold cells off a sample of paths")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--worst", type=int, default=5, help="paths listed for each class")
    args = parser.parse_args()

    sessions = {}
    for item in args.final:
        corner, prefix = item.split(":", 1)
        sessions[corner] = Session(corner, prefix, args.margin)
    if set(sessions) != {"FF", "SS"}:
        raise SystemExit("hold classes: give the routed top's sessions at FF and SS")
    fast, slow = sessions["FF"], sessions["SS"]
    if set(fast.cells) != set(slow.cells):
        raise SystemExit("hold classes: the FF and SS sessions list different hold cells")
    both = [fast, slow]
    margin = args.margin

    # Count the cells by class, stage and need
    class_of = {name: row["class"] for name, row in fast.cells.items()}
    differ = sum(1 for name in fast.cells if slow.cells[name]["class"] != class_of[name])
    padding = collections.Counter()
    stage_padding = collections.Counter()
    across = collections.Counter()
    stages = collections.defaultdict(collections.Counter)
    for name, row in fast.cells.items():
        cls = class_of[name]
        stages[cls][row["stage"]] += 1
        if any(row["segment"] not in session.paths for session in both):
            continue
        worst_without = min(session.paths[row["segment"]]["without"] for session in both)
        if worst_without >= margin:
            padding[cls] += 1
            stage_padding[row["stage"]] += 1
        if fast.paths[row["segment"]]["relation"] == "across":
            across[cls] += 1
    need = needed_cells(both, margin)
    segments = collections.Counter(row["class"] for row in fast.paths.values())
    endpoints = collections.defaultdict(set)
    for row in fast.paths.values():
        endpoints[row["class"]].add(row["end"])

    total = len(fast.cells)
    print(f"hold classes: {total} hold cells, class by the worst hold path through each at FF "
          f"({differ} fall in another class at SS); margin {margin:g} ps")
    print()
    rows = []
    for cls in CLASSES:
        cells = sum(stages[cls].values())
        if not cells and not segments[cls]:
            continue
        rows.append([cls, cells, *(stages[cls][stage] for stage in STAGES), segments[cls], len(endpoints[cls]),
                     across[cls], padding[cls], need[cls]])
    rows.append(["all", total, *(sum(stages[cls][stage] for cls in stages) for stage in STAGES),
                 sum(segments.values()), sum(len(ends) for ends in endpoints.values()),
                 sum(across.values()), sum(padding.values()), sum(need.values())])
    print(table(["class", "cells", "tree", "route", "eco", "segments", "endpoints", "across branches",
                 "meet margin without", "needed (estimate)"], rows))
    print()
    print("Cells that meet the margin without: every hold cell on the worst path through the segment taken off,")
    print("the path still meets the margin at FF and at SS. Needed: the cells that each worst path lacking the")
    print("margin without them needs at the mean delay of its hold cells, the larger corner, each path once.")
    stage_rows = [[stage, sum(stages[cls][stage] for cls in stages), stage_padding[stage]] for stage in STAGES]
    print()
    print(table(["stage added", "cells", "meet margin without"], stage_rows))
    print()
    classes_absent = [cls for cls in ("top_to_bank", "bank_to_top", "inside_top", "scan_shift", "ports")
                      if not sum(stages[cls].values())]
    for cls in classes_absent:
        print(f"No hold cell lies on a {cls} path.")
    print()

    # Clock figures by class and branch relation
    for session in both:
        groups = collections.defaultdict(list)
        for row in session.paths.values():
            groups[(row["class"], row["relation"])].append(row)
        rows = []
        for (cls, relation), members in sorted(groups.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
            cells = sum(int(row["cells"]) for row in members)
            rows.append([cls, relation, len(members), cells,
                         show(median(row["unshared"] for row in members)), show(median(row["gap"] for row in members)),
                         show(median(row["nominal"] for row in members)), show(median(row["slack"] for row in members)),
                         show(median(row["inserted"] for row in members)), show(median(row["without"] for row in members))])
        print(f"Medians at {session.corner} over the segments' worst paths (ps)")
        print(table(["class", "ends", "segments", "cells", "unshared insertion", "clock gap", "nominal skew",
                     "slack", "inserted", "slack without"], rows))
        print()
    by_ends = needed_cells(both, margin, by=("class", "relation"))
    print("Needed cells by class and ends: " + ", ".join(
        f"{cls} {relation} {count}" for (cls, relation), count in sorted(by_ends.items()) if count))
    skewed = [row for row in fast.paths.values() if row["nominal"] is not None and row["nominal"] > SKEWED]
    launches = sorted({row["launch_branch"] for row in skewed})
    skews = [row["nominal"] for row in skewed]
    print(f"Paths with over {SKEWED:g} ps of nominal skew at FF: {len(skewed)} segments of "
          f"{min((int(row['cells']) for row in skewed), default=0)} to {max((int(row['cells']) for row in skewed), default=0)} "
          f"cells, {sum(int(row['cells']) for row in skewed)} cells, skew {show(min(skews, default=None))} to "
          f"{show(max(skews, default=None))} ps, launched from {', '.join(launches) or 'none'}")
    print("Unshared insertion: launch clock below the common point (midway early and late). Clock gap: late")
    print("capture less early launch less the pessimism removed at the common point. Nominal skew: capture less")
    print("launch, midway. Across: the ends part at the clock root or above it.")
    print()

    # Mean delay of one hold cell by master
    rows = []
    masters = sorted({row["master"] for row in fast.cells.values()})
    for master in masters:
        values = {session.corner: [row["delay"] for row in session.cells.values()
                                   if row["master"] == master and row["delay"] is not None] for session in both}
        rows.append([master, len(values["FF"]), show(statistics.mean(values["FF"])) if values["FF"] else "-",
                     show(statistics.mean(values["SS"])) if values["SS"] else "-"])
    print(table(["hold cell master", "cells", "mean delay FF", "mean delay SS"], rows))
    print()

    # Worst paths of each class at FF, by slack without the hold cells
    for cls in CLASSES:
        members = [row for row in fast.paths.values() if row["class"] == cls]
        if not members:
            continue
        members.sort(key=lambda row: row["without"])
        unique = []
        seen = set()
        for row in members:
            if (row["start"], row["end"]) in seen:
                continue
            seen.add((row["start"], row["end"]))
            unique.append(row)
            if len(unique) == args.worst:
                break
        print(f"Worst {cls} paths at FF by slack without the hold cells (ps)")
        rows = []
        for row in unique:
            rows.append([f"{row['start']} -> {row['end']}",
                         f"{show(row['launch_early'])} {row['launch_branch']}",
                         f"{show(row['capture_late'])} {row['capture_branch']}",
                         f"{row['common']} {show(row['common_early'])}/{show(row['common_late'])}",
                         f"{row['launch_levels']}/{row['capture_levels']}",
                         show(row["slack"]), f"{show(row['inserted'])} ({row['hold_on_path']})", show(row["without"])])
        print(table(["path", "launch early", "capture late", "common point early/late", "levels",
                     "slack", "inserted (cells)", "slack without"], rows))
        print()
    print("Levels: clock cells below the common point on the launch and capture side. A bank end counts its")
    print("clock pin's arrival plus the clock tree path of its timing view (early for launch, late for capture).")
    print()

    # Savings of each fix, each against the cells that the paths need now
    print("Estimates of each fix (cells, against the needed estimate above)")
    needed_total = sum(need.values())

    # Tapped delay line: two branches share the clock down to the shallower head
    def tapped(row, session):
        if row["relation"] != "across":
            return 0.0, 1.0
        heads = [head for head in (row["launch_head"], row["capture_head"]) if (head, "A") in session.branches]
        if len(heads) != 2:
            return 0.0, 1.0
        shallow = min(heads, key=lambda head: session.branches[(head, "A")][0])
        return max(0.0, session.spread(shallow, "A") - session.spread("clk_root", "Y")), 1.0

    # Delay cells in place of buffers: more delay for each cell
    ratios = {}
    for item in args.liberty:
        corner, path = item.split(":", 1)
        buffer = liberty_delay(path, "BUFx2_ASAP7_75t_R", LIBERTY_SLEW, LIBERTY_LOAD)
        delay = liberty_delay(path, "HB4xp67_ASAP7_75t_R", LIBERTY_SLEW, LIBERTY_LOAD)
        ratios[corner] = delay / buffer
        print(f"Liberty at {corner}, {LIBERTY_SLEW:g} ps and {LIBERTY_LOAD:g} fF: BUFx2_ASAP7_75t_R {buffer:.1f} ps, "
              f"HB4xp67_ASAP7_75t_R {delay:.1f} ps")
    if set(ratios) != {"FF", "SS"}:
        raise ValueError("give the buffer Liberty at FF and SS")

    def delay_cells(row, session):
        return 0.0, ratios[session.corner]

    def both_fixes(row, session):
        return tapped(row, session)[0], ratios[session.corner]

    # Chains stitched branch by branch: a scan hop crosses branches only where
    # its chain changes branch, at most once for each branch and chain
    scan_rows = [row for session in both for row in session.paths.values()
                 if row["class"] == "scan_shift" and row["relation"] == "across"]
    branch_names = {row[side] for row in scan_rows for side in ("launch_branch", "capture_branch")}
    crossings = CLOCK_CHAINS * max(0, len(branch_names) - 1)
    hops = {(row["start"], row["end"]) for row in scan_rows if row["deficit"] > 0}

    def stitched(adjust):
        def without_hops(row, session):
            if row["class"] == "scan_shift" and row["relation"] == "across":
                return 1e9, 1.0
            return adjust(row, session) if adjust else (0.0, 1.0)
        before = sum(needed_cells(both, margin, adjust).values())
        after = sum(needed_cells(both, margin, without_hops).values())
        per_hop = (before - after) / len(hops) if hops else 0.0
        return round(after + min(len(hops), crossings) * per_hop)

    rows = [["no cells on paths that meet the margin, none beyond it", total - needed_total,
             f"{total} placed, about {needed_total} needed"]]
    split = sum(needed_cells(both, margin, tapped).values())
    gains = {session.corner: [tapped(row, session)[0] for row in session.paths.values() if row["relation"] == "across"]
             for session in both}
    rows.append(["branches share one delay line down to the shallower head", needed_total - split,
                 f"median gain {show(median(gains['FF']))} ps at FF, {show(median(gains['SS']))} ps at SS"])
    rows.append(["scan chains stitched branch by branch", needed_total - stitched(None),
                 f"{len(hops)} scan hops across branches lack the margin, at most {crossings} stay "
                 f"({CLOCK_CHAINS} chains, {len(branch_names)} branches)"])
    rows.append(["HB4xp67 delay cells in place of buffer chains",
                 needed_total - sum(needed_cells(both, margin, delay_cells).values()),
                 f"{ratios['FF']:.2f} and {ratios['SS']:.2f} times a BUFx2's delay at FF and SS"])
    rows.append(["hold margin 0 ps instead of the margin", needed_total - sum(needed_cells(both, 0.0).values()), ""])
    combined = stitched(both_fixes)
    rows.append(["the first four together", total - combined, f"about {combined} cells left"])
    print()
    print(table(["fix", "cells saved", "basis"], rows))
    print()

    # Check the counted delay against paths whose hold cells were taken off
    if args.removal:
        probe = read_table(args.removal + ".removal.tsv", REMOVAL_FIELDS)
        groups = collections.defaultdict(list)
        for row in probe:
            groups[row["class"]].append(row)
        rows = []
        for cls in [cls for cls in CLASSES if cls in groups] + ["all"]:
            members = probe if cls == "all" else groups[cls]
            errors = [row["change"] - row["inserted"] for row in members]
            agree = sum(1 for row in members if (row["before"] - row["inserted"] >= margin) == (row["after"] >= margin))
            rows.append([cls, len(members), sum(int(row["cells"]) for row in members),
                         show(median(row["inserted"] for row in members)), show(median(row["change"] for row in members)),
                         show(min(errors)), show(median(errors)), show(max(errors)), f"{agree} of {len(members)}"])
        print("Paths whose hold cells were taken off, on placement estimates at FF: change of hold slack against")
        print("the delay counted for the cells (ps)")
        print(table(["class", "paths", "cells", "counted", "change", "error min", "error median", "error max",
                     "same verdict on the margin"], rows))
        print()

    # The tree stage as its repair left it
    trees = {}
    for item in args.tree:
        corner, prefix = item.split(":", 1)
        trees[corner] = Session(corner, prefix, margin)
    if trees:
        if set(trees) != {"FF", "SS"}:
            raise ValueError("give the tree stage's sessions at FF and SS, or neither")
        if set(trees["FF"].cells) != set(trees["SS"].cells):
            raise ValueError("the tree stage's FF and SS sessions list different hold cells")
        counts = {key: collections.Counter() for key in ("cells", "FF", "SS", "both")}
        for name, row in trees["FF"].cells.items():
            cls = row["class"]
            counts["cells"][cls] += 1
            meets = {corner: row["segment"] in trees[corner].paths
                     and trees[corner].paths[row["segment"]]["without"] >= margin for corner in trees}
            for corner in meets:
                counts[corner][cls] += meets[corner]
            counts["both"][cls] += all(meets.values())
        rows = [[cls, *(counts[key][cls] for key in counts)] for cls in CLASSES if counts["cells"][cls]]
        rows.append(["all", *(sum(counts[key].values()) for key in counts)])
        print("Tree stage on placement estimates, as its repair left it: hold cells whose worst path meets the")
        print("margin with every hold cell on it taken off")
        print(table(["class", "cells", "meet at FF", "meet at SS", "meet at both"], rows))
        print()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"hold classes: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

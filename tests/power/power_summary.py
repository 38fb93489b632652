#!/usr/bin/env python3
"""Standard-cell power while idle and sustained, and their ratio, against the limits."""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock")


def window_figures(path):
    """Return the window times that the bench printed, in ns, as printed."""
    figures = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = re.match(r"^FIGURE (idle_start_ns|idle_end_ns|busy_start_ns|busy_end_ns) (-?[0-9.]+)$", line)
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


def cell_power(report, log):
    """Return the standard-cell power of one session in watts, without macros and pads."""
    with open(report, encoding="utf-8") as source:
        groups = json.load(source)
    missing = [name for name in GROUPS + ("Macro", "Total") if name not in groups]
    if missing:
        raise ValueError(f"{report} lacks the groups {' '.join(missing)}")
    cells = sum(groups[name]["total"] for name in GROUPS)
    rest = groups["Total"]["total"] - cells - groups["Macro"]["total"] - groups.get("Pad", {}).get("total", 0.0)
    if abs(rest) > 1e-6 * max(groups["Total"]["total"], 1e-12):
        raise ValueError(f"{report}: groups do not add up to the total ({rest:g} W left)")

    # Require activity from the dump on nearly every pin
    annotated = None
    unannotated = None
    with open(log, encoding="utf-8", errors="replace") as source:
        for line in source:
            match = re.match(r"^(vcd|unannotated)\s+(\d+)$", line.strip())
            if match and match.group(1) == "vcd":
                annotated = int(match.group(2))
            elif match:
                unannotated = int(match.group(2))
    if annotated is None or unannotated is None:
        raise ValueError(f"{log}: no activity annotation counts")
    share = annotated / max(annotated + unannotated, 1)
    return cells, groups, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", help="bench log with the window figures, to print them")
    parser.add_argument("--session", action="append", required=True, metavar="CORNER:WINDOW:REPORT:LOG")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--judged", required=True, help="corner whose figures are held to the limits")
    parser.add_argument("--max-busy-mw", type=float, required=True, help="sustained power limit at the judged corner")
    parser.add_argument("--max-idle-mw", type=float, required=True, help="idle power limit at the judged corner")
    parser.add_argument("--least-annotated", type=float, default=0.95)
    args = parser.parse_args()

    failed = False
    if args.windows:
        figures = window_figures(args.windows)
        for name in ("idle_start_ns", "idle_end_ns", "busy_start_ns", "busy_end_ns"):
            if name not in figures:
                print(f"power summary: the bench log has no {name}")
                failed = True
            else:
                print(f"FIGURE power_{name} {figures[name]}")

    power = {}
    for session in args.session:
        corner, window, report, log = session.split(":", 3)
        try:
            cells, groups, share = cell_power(report, log)
        except (OSError, ValueError, KeyError) as error:
            print(f"power summary: {corner} {window}: {error}")
            failed = True
            continue
        power[(corner, window)] = cells
        print(f"power summary: {corner} {window}: cells {cells * 1e3:.4f} mW "
              f"(leakage {sum(groups[g]['leakage'] for g in GROUPS) * 1e3:.4f} mW), "
              f"macros {groups['Macro']['total'] * 1e3:.4f} mW, {100 * share:.2f}% of pins from the dump")
        print(f"FIGURE power_cells_{window}_{corner}_mw {cells * 1e3:.6g}")
        if share < args.least_annotated:
            print(f"power summary: {corner} {window}: only {100 * share:.2f}% of pins have activity from the dump")
            failed = True

    # Print the ratio of each corner
    corners = sorted({corner for corner, _ in power})
    for corner in corners:
        if (corner, "idle") not in power or (corner, "busy") not in power:
            print(f"power summary: {corner} lacks a window")
            failed = True
            continue
        ratio = 100.0 * power[(corner, "idle")] / power[(corner, "busy")]
        print(f"FIGURE power_idle_ratio_pct_{corner} {ratio:.3f}")
        if corner == args.judged and ratio > args.limit_pct:
            print(f"power summary: FAIL, idle power is {ratio:.2f}% of sustained power at {corner}, "
                  f"above the limit of {args.limit_pct:g}%")
            failed = True

    # Hold the judged corner's sustained and idle figures to their limits
    for window, limit in (("busy", args.max_busy_mw), ("idle", args.max_idle_mw)):
        if (args.judged, window) not in power:
            continue
        figure = power[(args.judged, window)] * 1e3
        name = "sustained" if window == "busy" else "idle"
        if figure > limit:
            print(f"power summary: FAIL, {name} power is {figure:.3f} mW at {args.judged}, above the limit of {limit:g} mW")
            failed = True
        else:
            print(f"power summary: {name} power {figure:.3f} mW at {args.judged}, limit {limit:g} mW")
    if args.judged not in corners:
        print(f"power summary: no session at the judged corner {args.judged}")
        failed = True
    if failed:
        print("power: FAIL")
        return 1
    print("power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

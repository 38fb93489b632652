#!/usr/bin/env python3
"""Unchanged abstract, constraints and chains in a views comparison"""

import argparse
import re
import sys

SECTIONS = ("Abstract", "Timing view", "Mode constraints", "Scan chains", "Summary")
MODES = ("func", "shift")

# Lines of the abstract's section that must read so, and those that are
# figures only
ABSTRACT_UNCHANGED = {
    "size": re.compile(r"size +\S+ x \S+ um, identical"),
    "pin attributes": re.compile(r"pin attributes +name, direction, use, layer and shapes: identical"),
    "pin order": re.compile(r"pin order +identical along every edge"),
    "obstructions": re.compile(r"obstructions +identical"),
}
ABSTRACT_FIGURES = (
    re.compile(r"pins +\d+ previous, \d+ current \(\d+ supply\), \d+ shapes on [\w ]+"),
    re.compile(r"pins by edge +.*"),
    re.compile(r"obstructions +\d+ previous, \d+ current, on [\w ]*"),
)
SDC_LINE = re.compile(r"(\w+)_(\w+)\.sdc +(identical, \d+ commands|.*)")
CHAIN_ROW = re.compile(r"(\d+) (\w+) +(\d+|none) +(\d+|none) +([+-]\d+|-)")
CHAIN_TOTAL = re.compile(r"all +(\d+) +(\d+) +([+-]\d+)")

NOT_READ = 2


class ReportError(Exception):
    pass


def progress(text):
    print(f"views_unchanged: {text}", flush=True)


def sections(path):
    """{section title: [indented lines]} of a comparison report."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"{path}: unreadable ({error})") from None
    found = {}
    current = None
    for line in lines:
        if not line.strip():
            continue
        if not line.startswith(" "):
            current = next((title for title in SECTIONS if line.startswith(title)), None)
            if current is not None:
                if current != "Timing view" and current in found:
                    raise ReportError(f"{path}: section {current} given twice")
                found.setdefault(current, [])
            continue
        if current is not None:
            found[current].append(line.strip())
    for title in ("Abstract", "Mode constraints", "Scan chains", "Summary"):
        if title not in found:
            raise ReportError(f"{path}: no section {title}")
    return found


def judge_abstract(lines, failures):
    seen = set()
    for line in lines:
        key = next((key for key, pattern in ABSTRACT_UNCHANGED.items() if pattern.fullmatch(line)), None)
        if key:
            seen.add(key)
        elif any(pattern.fullmatch(line) for pattern in ABSTRACT_FIGURES):
            continue
        else:
            failures.append(f"abstract: {line}")
    for key in ABSTRACT_UNCHANGED:
        if key not in seen:
            failures.append(f"abstract: {key} not identical")


def judge_constraints(lines, failures):
    seen = set()
    for line in lines:
        match = SDC_LINE.fullmatch(line)
        if match and match.group(2) in MODES and not line.startswith(("previous only", "current only")):
            seen.add(match.group(2))
            if not match.group(3).startswith("identical,"):
                failures.append(f"constraints: {line}")
        else:
            failures.append(f"constraints: {line}")
    for mode in MODES:
        if mode not in seen:
            failures.append(f"constraints: no line for mode {mode}")


def judge_chains(lines, failures):
    rows = 0
    total = False
    for line in lines:
        if line.startswith("chain clock"):
            continue
        row = CHAIN_ROW.fullmatch(line)
        if row:
            rows += 1
            if row.group(5) != "+0" or row.group(3) != row.group(4):
                failures.append(f"chains: chain {row.group(1)} {row.group(3)} now {row.group(4)}")
            continue
        summed = CHAIN_TOTAL.fullmatch(line)
        if summed:
            total = True
            if summed.group(3) != "+0":
                failures.append(f"chains: all {summed.group(1)} now {summed.group(2)}")
            continue
        failures.append(f"chains: {line}")
    if not rows or not total:
        failures.append("chains: no chain rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of tests/handoff/compare_views.py")
    args = parser.parse_args()

    try:
        progress(f"reading {args.report}")
        found = sections(args.report)
    except ReportError as error:
        print(f"views_unchanged: FAIL {error}", flush=True)
        return NOT_READ

    failures = []
    progress("outline, pins, pin order and obstructions")
    judge_abstract(found["Abstract"], failures)
    progress("mode constraints")
    judge_constraints(found["Mode constraints"], failures)
    progress("scan chains")
    chains = judge_chains(found["Scan chains"], failures)
    if "pins and pin order  identical" not in found["Summary"]:
        failures.append("summary: pins and pin order not identical")

    for failure in failures:
        print(f"views_unchanged: FAIL {failure}", flush=True)
    if failures:
        print(f"views_unchanged: {len(failures)} differences", flush=True)
        return 1
    progress(f"PASS (outline, pins, pin order, obstructions, both modes' constraints and {chains} chains unchanged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

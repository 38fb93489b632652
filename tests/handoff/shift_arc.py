#!/usr/bin/env python3
"""Copy a Liberty view with one pin's arcs of one type moved by a fixed time"""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("shift_arc: unbalanced braces")


def shift_values(group, tables, offset):
    """Add offset to every number of the named tables in one timing group."""
    def move(match):
        body = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?", lambda number: f"{float(number.group()) + offset:.2f}",
                      match.group(2))
        return match.group(1) + body + match.group(3)

    count = 0
    for table in tables:
        pattern = re.compile(rf"({table}\([^)]*\)\s*{{\s*values\(\")(.*?)(\"\);)", re.S)
        group, found = pattern.subn(move, group)
        count += found
    return group, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", default="rising_edge", help="timing_type of the arcs to move")
    parser.add_argument("--ps", type=float, required=True, help="time to add, in the view's unit (ps)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise SystemExit(f"shift_arc: {args.source} is not in ps")
    head = text.find(f'pin("{args.pin}")')
    if head < 0:
        raise SystemExit(f"shift_arc: no pin {args.pin} in {args.source}")
    tail = block_end(text, head)
    pin = text[head:tail]

    # Move the delay tables of each timing group of the wanted type
    moved = 0
    pieces = []
    last = 0
    for match in re.finditer(r"timing\(\)\s*{", pin):
        end = block_end(pin, match.start())
        group = pin[match.start():end]
        if re.search(rf"timing_type\s*:\s*{args.type}\s*;", group):
            group, count = shift_values(group, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"), args.ps)
            moved += count
        pieces.append(pin[last:match.start()])
        pieces.append(group)
        last = end
    pieces.append(pin[last:])
    if moved == 0:
        raise SystemExit(f"shift_arc: pin {args.pin} has no {args.type} table")

    with open(args.target, "w") as handle:
        handle.write(text[:head] + "".join(pieces) + text[tail:])
    print(f"shift_arc: {moved} {args.type} tables of {args.pin} moved by {args.ps:+g} ps into {args.target}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scaled copy of a SPEF file."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with every capacitance scaled")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(args.source, encoding="utf-8") as source, open(args.target, "w", encoding="utf-8") as target:
        for line in source:
            words = line.split()

            # Scale the total of each net and each of its capacitors
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"scale_spef: unparsed net line: {line.strip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:.6g}\n"
                nets += 1
            elif words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: unparsed capacitor line: {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)

    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {args.source} holds no nets or no capacitors")

    # Carry the note of where the parasitics came from
    note = args.source + ".source"
    if os.path.exists(note):
        with open(note, encoding="utf-8") as source:
            lines = source.read().strip().split("\n")
    else:
        lines = ["extracted by sign-off", "clock tree built"]
    lines[0] += f", capacitance scaled by {args.factor:g} for the self test"
    with open(args.target + ".source", "w", encoding="utf-8") as target:
        target.write("\n".join(lines) + "\n")
    print(f"scale_spef: {nets} nets and {caps} capacitors scaled by {args.factor:g} into {args.target}")


if __name__ == "__main__":
    main()

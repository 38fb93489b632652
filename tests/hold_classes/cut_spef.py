#!/usr/bin/env python3
"""Copy a SPEF with only the first share of its nets, each net whole."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--keep", type=float, default=0.5, help="share of the nets kept")
    args = parser.parse_args()

    # Count the nets, then copy the header and the nets up to the share
    with open(args.spef, encoding="utf-8") as source:
        nets = sum(1 for line in source if line.startswith("*D_NET"))
    if not nets:
        print(f"cut_spef: no *D_NET in {args.spef}", file=sys.stderr)
        return 1
    limit = int(nets * args.keep)
    seen = 0
    with open(args.spef, encoding="utf-8") as source, open(args.output, "w", encoding="utf-8") as output:
        for line in source:
            if line.startswith("*D_NET"):
                seen += 1
                if seen > limit:
                    break
            output.write(line)
    print(f"cut_spef: kept {limit} of {nets} nets in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

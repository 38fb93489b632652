#!/usr/bin/env python3
"""Copy the RTL and let a define leave one control register unreset."""

import argparse
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--file", default="coef_port.sv", help="file that holds the register")
    parser.add_argument("--reset", default="running <= 1'b0;", help="reset assignment to make optional")
    parser.add_argument("--define", default="FOUR_STATE_UNRESET", help="define that drops the reset")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    target = pathlib.Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    copied = 0
    for path in sorted(source.glob("*.sv")):
        shutil.copy(path, target / path.name)
        copied += 1

    # Wrap the one reset line in an ifndef
    edited = target / args.file
    lines = edited.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == args.reset]
    if len(hits) != 1:
        print(f"unreset_copy: '{args.reset}' found {len(hits)} times in {args.file}, expected once")
        return 1
    index = hits[0]
    lines[index:index + 1] = [f"`ifndef {args.define}\n", lines[index], "`endif\n"]
    edited.write_text("".join(lines))
    print(f"unreset_copy: {copied} files in {target}, '{args.reset.strip()}' in {args.file} "
          f"line {index + 1} left out under {args.define}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

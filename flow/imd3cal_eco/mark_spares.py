#!/usr/bin/env python3
"""Mark the taken and the idle spare cells on a picture of part of the top."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from png_palette import chunk, read_png, unfilter  # noqa: E402

TAKEN = (255, 0, 255)
IDLE = (0, 255, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("spares", help="spare report of the ECO database")
    parser.add_argument("taken", help="list of taken spares")
    parser.add_argument("area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("out")
    args = parser.parse_args()

    taken = set()
    with open(args.taken) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[0] != "cell" or words[3] != "group":
                sys.exit(f"mark_spares.py: unread line in {args.taken}: {line.strip()}")
            taken.add(words[1])
    if not taken:
        sys.exit(f"mark_spares.py: no taken spare in {args.taken}")

    cells = []
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                cells.append((words[1], float(words[4]), float(words[5])))
    missing = taken - {name for name, _, _ in cells}
    if missing:
        sys.exit(f"mark_spares.py: taken spares not in the report: {sorted(missing)}")

    width, height, channels, raw = read_png(args.picture)
    rows = unfilter(width, height, channels, raw)
    x0, y0, x1, y1 = args.area
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # Outline each spare cell of the area, taken ones twice as thick
    marked = {"taken": 0, "idle": 0}
    for name, cx, cy in cells:
        if not (x0 <= cx <= x1 and y0 <= cy <= y1):
            continue
        colour, thickness = (TAKEN, 3) if name in taken else (IDLE, 1)
        marked["taken" if name in taken else "idle"] += 1
        left = int((cx - x0) * scale_x)
        right = int((cx + 0.25 - x0) * scale_x)
        top = int((y1 - cy - 0.27) * scale_y)
        bottom = int((y1 - cy) * scale_y)
        for step in range(thickness):
            for px in range(left - step, right + step + 1):
                for py in (top - step, bottom + step):
                    if 0 <= px < width and 0 <= py < height:
                        rows[py][px * channels:px * channels + 3] = bytes(colour)
            for py in range(top - step, bottom + step + 1):
                for px in (left - step, right + step):
                    if 0 <= px < width and 0 <= py < height:
                        rows[py][px * channels:px * channels + 3] = bytes(colour)
    if marked["taken"] != len(taken):
        sys.exit(f"mark_spares.py: {marked['taken']} of {len(taken)} taken spares lie in the area")

    # Write plain RGB rows without filters
    packed = bytearray()
    for line in rows:
        packed.append(0)
        for px in range(width):
            packed += line[px * channels:px * channels + 3]
    with open(args.out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"mark_spares.py: {marked['taken']} taken and {marked['idle']} idle spares marked, {width} x {height}")


if __name__ == "__main__":
    main()

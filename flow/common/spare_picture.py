#!/usr/bin/env python3
"""Mark the spare groups on a layout picture."""

import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_palette import chunk, read_png, unfilter  # noqa: E402

COLOUR = (0, 255, 255)
RING = 7


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                name = words[1].rsplit("_", 1)[0]
                x, y = float(words[4]), float(words[5])
                box = groups.setdefault(name, [x, y, x, y])
                box[0] = min(box[0], x)
                box[1] = min(box[1], y)
                box[2] = max(box[2], x + 0.5)
                box[3] = max(box[3], y + 0.27)
    if not groups:
        raise SystemExit(f"spare_picture.py: no spare cells in {path}")
    return groups


def main():
    if len(sys.argv) != 8:
        raise SystemExit("usage: spare_picture.py IN.png SPARES.rpt X0 Y0 X1 Y1 OUT.png")
    width, height, channels, raw = read_png(sys.argv[1])
    rows = unfilter(width, height, channels, raw)
    x0, y0, x1, y1 = (float(v) for v in sys.argv[3:7])
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    def paint(px, py):
        if 0 <= px < width and 0 <= py < height:
            rows[py][px * channels:px * channels + 3] = bytes(COLOUR)

    # Fill each group and draw a ring round it
    groups = read_groups(sys.argv[2])
    for gx0, gy0, gx1, gy1 in groups.values():
        left = int((gx0 - x0) * scale_x)
        right = int((gx1 - x0) * scale_x)
        top = int((y1 - gy1) * scale_y)
        bottom = int((y1 - gy0) * scale_y)
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                paint(px, py)
        cx, cy = (left + right) // 2, (top + bottom) // 2
        for offset in range(-RING, RING + 1):
            for edge in (RING, RING - 1):
                paint(cx + offset, cy - edge)
                paint(cx + offset, cy + edge)
                paint(cx - edge, cy + offset)
                paint(cx + edge, cy + offset)

    # Write plain RGB rows without filters
    packed = bytearray()
    for line in rows:
        packed.append(0)
        for px in range(width):
            packed += line[px * channels:px * channels + 3]
    with open(sys.argv[7], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"spare_picture.py: {len(groups)} groups marked, {width} x {height}")


if __name__ == "__main__":
    main()

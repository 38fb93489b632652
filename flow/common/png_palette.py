#!/usr/bin/env python3
"""Rewrite a layout picture as a palette PNG, which keeps it small."""

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    pos = 8
    idat = b""
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    return width, height, channels, zlib.decompress(idat)


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def unfilter(width, height, channels, raw):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    pos = 0
    for _ in range(height):
        kind = raw[pos]
        line = bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 255
            elif kind == 4:
                line[i] = (line[i] + paeth(left, up, corner)) & 255
        rows.append(line)
        previous = line
    return rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: png_palette.py IN.png OUT.png")
    width, height, channels, raw = read_png(sys.argv[1])
    rows = unfilter(width, height, channels, raw)

    # Map colours to a palette, dropping low bits until they fit
    for shift in range(0, 8):
        palette = {}
        mask = (255 >> shift) << shift
        for line in rows:
            for x in range(width):
                colour = tuple(v & mask for v in line[x * channels:x * channels + 3])
                if colour not in palette:
                    palette[colour] = len(palette)
                    if len(palette) > 256:
                        break
            if len(palette) > 256:
                break
        if len(palette) <= 256:
            break
    else:
        raise SystemExit("png_palette.py: too many colours")

    # Write index rows without filters
    packed = bytearray()
    for line in rows:
        packed.append(0)
        for x in range(width):
            packed.append(palette[tuple(v & mask for v in line[x * channels:x * channels + 3])])
    colours = sorted(palette, key=palette.get)
    with open(sys.argv[2], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(c) for c in colours)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"png_palette.py: {width} x {height}, {len(colours)} colours")


if __name__ == "__main__":
    main()

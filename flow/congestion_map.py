#!/usr/bin/env python3
"""Congestion map from a global route's congestion report."""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(-?\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

# Colours by usage over the adjusted capacity: up to 100%, 115%, 130% and beyond
SCALE = [(1.00, (255, 236, 150)), (1.15, (250, 170, 60)), (1.30, (230, 80, 40)), (99.0, (150, 0, 40))]
BACKGROUND = (235, 235, 235)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width (um)")
    parser.add_argument("--height", type=float, required=True, help="die height (um)")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit("congestion_map: %d of %d entries not understood in %s"
                 % (text.count("violation type:") - len(entries), text.count("violation type:"), args.report))

    width = int(args.width * args.scale)
    height = int(args.height * args.scale)
    worst = {}
    peak = 0.0
    for direction, capacity, usage, _, x1, y1, x2, y2 in entries:
        capacity, usage = int(capacity), int(usage)
        ratio = usage / capacity if capacity else 99.0
        peak = max(peak, ratio)
        box = (float(x1), float(y1), float(x2), float(y2))
        worst[box] = max(worst.get(box, 0.0), ratio)

    pixels = [BACKGROUND] * (width * height)
    for (x1, y1, x2, y2), ratio in worst.items():
        colour = next(c for limit, c in SCALE if ratio <= limit)
        for y in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                pixels[row + x] = colour
    write_png(args.out, width, height, pixels)

    print("congestion_map: %d gcell edges over the adjusted capacity in %d gcells, up to %.0f%%"
          % (len(entries), len(worst), 100 * peak))
    print("congestion_map: %s" % args.out)


if __name__ == "__main__":
    main()

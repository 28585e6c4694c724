#!/usr/bin/env python3
"""Map of a rail's static drop from sign-off's voltage report, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue for no drop, through green and yellow, to red at the limit
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (235, 210, 40)), (1.0, (210, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return [int(a + (b - a) * part) for a, b in zip(low_colour, high_colour)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage (V)")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop at full colour (% of the supply)")
    parser.add_argument("--width", type=float, required=True, help="die width (um)")
    parser.add_argument("--height", type=float, required=True, help="die height (um)")
    parser.add_argument("--pixel", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.width / args.pixel) + 1
    lines = int(args.height / args.pixel) + 1
    worst = [[None] * columns for _ in range(lines)]

    # Keep the worst drop of every pixel
    count = 0
    worst_drop = 0.0
    with open(args.voltages) as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, ValueError):
                sys.exit("drop map: unreadable line in %s: %s" % (args.voltages, record))
            drop = args.supply - volts if args.net == "VDD" else volts
            column = min(max(int(x / args.pixel), 0), columns - 1)
            line = min(max(int((args.height - y) / args.pixel), 0), lines - 1)
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            worst_drop = max(worst_drop, drop)
            count += 1
    if not count:
        sys.exit("drop map: no voltages in %s" % args.voltages)

    # Colour by the share of the limit; pixels without a point stay grey
    limit = args.supply * args.limit_pct / 100.0
    rows = []
    for line in worst:
        row = []
        for drop in line:
            row.extend([200, 200, 200] if drop is None else colour(drop / limit))
        rows.append(row)
    write_png(args.out, columns, lines, rows)
    print("drop map: %s, %d points, worst %.2f mV (%.2f%%), full colour at %.1f mV, %d x %d pixels"
          % (args.out, count, worst_drop * 1000, worst_drop / args.supply * 100, limit * 1000, columns, lines))


if __name__ == "__main__":
    main()

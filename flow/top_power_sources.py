#!/usr/bin/env python3
"""Bump feed points on the top's M9 straps, for sign-off's drop analysis."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:NEW|\+ ROUTED)\s+M9\s+(\d+)\s+\+ SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def read_straps(path):
    straps = {}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            for width, x1, y1, x2, y2 in STRIPE.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    sys.exit("power sources: M9 strap of %s is not vertical at %s" % (net, line.strip()))
                straps.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(y2) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the grid")
    parser.add_argument("--width", type=float, required=True, help="die width (um)")
    parser.add_argument("--height", type=float, required=True, help="die height (um)")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail (um)")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size (um)")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap under a pad (um)")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources are rewritten")
    args = parser.parse_args()

    straps = read_straps(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit("power sources: no M9 straps of %s in %s" % (net, args.def_file))

    # Lay both rails' bumps on the same rows, each VSS bump half a pitch east of its VDD bump
    # With VSS also half a pitch north, as before, the south-west slice lay farthest from VSS.
    columns = int((args.width - args.pad) // args.pitch)
    rows = int((args.height - args.pad) // args.pitch)
    x0 = (args.width - (columns - 0.5) * args.pitch) / 2
    y0 = (args.height - (rows - 1) * args.pitch) / 2
    lines = []
    for offset, net in ((0.0, "VDD"), (0.5, "VSS")):
        points = []
        for column in range(columns):
            target = x0 + (column + offset) * args.pitch

            # Centre the pad between the two straps of its rail nearest its place, and land it on both
            rail = sorted(straps[net])
            pairs = [(rail[index], rail[index + 1]) for index in range(len(rail) - 1)
                     if rail[index + 1][0] - rail[index][0] <= args.pad]
            if not pairs:
                sys.exit("power sources: no two %s straps fit under one pad" % net)
            under = min(pairs, key=lambda pair: abs((pair[0][0] + pair[1][0]) / 2 - target))
            centre_x = (under[0][0] + under[1][0]) / 2
            if abs(centre_x - target) > args.pitch / 4:
                sys.exit("power sources: no %s straps under the pad at x = %.2f um" % (net, target))
            for row in range(rows):
                centre = y0 + row * args.pitch
                count = int(args.pad // args.step)
                for x, bottom, top in under:
                    for index in range(count + 1):
                        y = centre - args.pad / 2 + index * args.step
                        if bottom <= y <= top:
                            points.append('["M9", %.3f, %.3f]' % (x, y))
        print("power sources: %s, %d bumps in %d columns and %d rows, %d points"
              % (net, columns * rows, columns, rows, len(points)))
        lines.append("sources.%s = [%s]" % (net, ", ".join(points)))

    # Replace the sources in the configuration's [power] table
    text = open(args.toml).read()
    text = re.sub(r"\nsources\.(VDD|VSS) = \[[^\n]*\]", "", text)
    marker = "# Bump feed points, written by flow/top_power_sources.py"
    if marker not in text:
        sys.exit("power sources: no line '%s' in %s" % (marker, args.toml))
    text = text.replace(marker, marker + "\n" + "\n".join(lines))
    with open(args.toml, "w") as handle:
        handle.write(text)
    print("power sources: %s updated" % args.toml)


if __name__ == "__main__":
    main()

"""Slice power sources for sign-off."""

import argparse
import re
import sys


def straps(def_file):
    """Return the x of each full-height M5 strap (um) by net."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split()[0]
        for x1, y1, x2, y2 in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            if x1 == x2:
                found.setdefault(name, set()).add(int(x1) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--height", type=float, required=True, help="slice height (um)")
    parser.add_argument("--slice-y", type=float, required=True, help="the slice's lower edge in the top (um)")
    parser.add_argument("--core-y", type=float, required=True, help="the top's core lower edge (um)")
    parser.add_argument("--offset", type=float, required=True, help="the top's M6 strap offset (um)")
    parser.add_argument("--width", type=float, required=True, help="the top's M6 strap width (um)")
    parser.add_argument("--spacing", type=float, required=True, help="the top's M6 VDD to VSS spacing (um)")
    parser.add_argument("--pitch", type=float, required=True, help="the top's M6 strap pitch (um)")
    args = parser.parse_args()

    # Centres of the top's M6 straps, VDD then VSS, in slice coordinates
    first = {
        "VDD": args.core_y + args.offset + args.width / 2,
        "VSS": args.core_y + args.offset + args.width * 1.5 + args.spacing,
    }
    found = straps(args.def_file)
    if set(found) != {"VDD", "VSS"}:
        print(f"power_sources: expected M5 straps of VDD and VSS, found {sorted(found)}", file=sys.stderr)
        sys.exit(1)
    print("# Power sources: the top's M6 straps on the slice's M5 straps")
    print(f"# Written by flow/power_sources.py for the slice at y = {args.slice_y} um in the top")
    for net in ("VDD", "VSS"):
        start = (first[net] - args.slice_y) % args.pitch
        rows = []
        y = start
        while y < args.height:
            rows.append(round(y, 3))
            y += args.pitch
        points = [f'["M5", {x:.3f}, {y:.3f}]' for x in sorted(found[net]) for y in rows]
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"# {net}: {len(found[net])} straps, {len(rows)} crossings each", file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Free room check of the north band's east third."""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_def  # noqa: E402

FLIPPED = ("E", "W", "FE", "FW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' sizes")
    parser.add_argument("--west", type=float, help="west edge of the room (um); default two thirds of the die")
    parser.add_argument("--band", type=float, required=True, help="height of the north band (um)")
    args = parser.parse_args()

    _, die = eco_def.units_and_die(args.def_file)
    sizes = eco_def.macro_sizes(args.lef)
    west = die[0] + (die[2] - die[0]) * 2 / 3 if args.west is None else args.west
    room = (west, die[3] - args.band, die[2], die[3])
    print("band check: room x %.3f to %.3f um, y %.3f to %.3f um in %s" % (room[0], room[2], room[1], room[3],
          args.def_file))

    # List every cell with logic whose outline reaches into the room
    inside = []
    physical = 0
    for name, (master, _, x, y, orient) in sorted(eco_def.components(args.def_file).items()):
        if x is None:
            continue
        if master not in sizes:
            sys.exit("band check: no size for %s (%s) in the LEF files" % (master, name))
        width, height = sizes[master]
        if orient in FLIPPED:
            width, height = height, width
        if x < room[2] and x + width > room[0] and y < room[3] and y + height > room[1]:
            if eco_def.PHYSICAL.match(master):
                physical += 1
            else:
                inside.append((name, master, x, y))
    print("band check: %d taps and fill cells in the room" % physical)
    for name, master, x, y in inside[:20]:
        print("band check: %s (%s) at %.3f %.3f um" % (name, master, x, y))
    if inside:
        sys.exit("band check: %d cells with logic in the room" % len(inside))
    print("band check: no cell with logic in the room")


if __name__ == "__main__":
    main()

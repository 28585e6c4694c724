#!/usr/bin/env python3
"""North band check of the late change."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_def  # noqa: E402

FLIPPED = ("E", "W", "FE", "FW")
L2_PIN = re.compile(r"l2_")
SHOWN = 20

failures = []


def fail(text):
    print("band check: FAIL %s" % text)
    failures.append(text)


def outline(sizes, master, x, y, orient):
    if master not in sizes:
        sys.exit("band check: no size for %s in the LEF files" % master)
    width, height = sizes[master]
    if orient in FLIPPED:
        width, height = height, width
    return x, y, x + width, y + height


def room_of(def_file, band):
    """Return the die and the room: the north band's east third, from two thirds of the die's width."""
    _, die = eco_def.units_and_die(def_file)
    west = die[0] + (die[2] - die[0]) * 2 / 3
    return die, (west, die[3] - band, die[2], die[3])


def check_free_room(def_file, sizes, band):
    """Fail on every cell with logic whose outline reaches into the room."""
    _, room = room_of(def_file, band)
    print("band check: room x %.3f to %.3f um, y %.3f to %.3f um in %s" % (room[0], room[2], room[1], room[3],
          def_file))

    # List every cell with logic that reaches into the room
    inside = []
    physical = 0
    for name, (master, _, x, y, orient) in sorted(eco_def.components(def_file).items()):
        if x is None:
            continue
        box = outline(sizes, master, x, y, orient)
        if box[0] < room[2] and box[2] > room[0] and box[1] < room[3] and box[3] > room[1]:
            if eco_def.PHYSICAL.match(master):
                physical += 1
            else:
                inside.append((name, master, x, y))
    print("band check: %d taps and fill cells in the room" % physical)
    for name, master, x, y in inside[:SHOWN]:
        print("band check: %s (%s) at %.3f %.3f um" % (name, master, x, y))
    if inside:
        fail("%d cells with logic in the room of %s" % (len(inside), def_file))
    else:
        print("band check: no cell with logic in the room")


def check_l2_span(def_file, moves_file, sizes, band):
    """Fail on every L2 pin, cell on an L2 pin's net or moved port buffer that lies outside the room."""
    die, room = room_of(def_file, band)
    print("band check: L2 pins and their cells within x %.3f to %.3f um, y %.3f to %.3f um in %s"
          % (room[0], room[2], room[1], room[3], def_file))

    # Find the L2 pins and the cells on their nets
    ports = eco_def.pins(def_file, L2_PIN)
    if not ports:
        fail("no l2_ pins in %s" % def_file)
        return
    cells = eco_def.components(def_file)
    net_of_pin = {}
    for net, members in eco_def.nets(def_file).items():
        for inst, pin in members:
            if inst == "PIN":
                net_of_pin[pin] = (net, members)
    on_nets = {}
    bare = []
    for name in sorted(ports):
        if name not in net_of_pin:
            bare.append(name)
            continue
        members = [inst for inst, _ in net_of_pin[name][1] if inst != "PIN"]
        if not members:
            bare.append(name)
        for inst in members:
            on_nets[inst] = name
    if bare:
        fail("%d l2_ pins have no net or no cell on it, first %s" % (len(bare), bare[0]))

    # Add the port buffers that the ECO moved with the pins
    moved = 0
    if moves_file is not None:
        with open(moves_file) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 8:
                    sys.exit("band check: cannot read the line '%s' of %s" % (line.strip(), moves_file))
                on_nets.setdefault(fields[0], fields[7])
                moved += 1
        if not moved:
            fail("no port buffer listed in %s" % moves_file)

    # Judge the pins
    west_pins = []
    other_pins = []
    for name, (_, _, x, y, width, height) in sorted(ports.items(), key=lambda item: item[1][2]):
        low, high = x - width / 2, x + width / 2
        if low < room[0] - 1e-6:
            west_pins.append((name, low))
        elif high > room[2] + 1e-6 or abs(y + height / 2 - die[3]) > 0.01:
            other_pins.append((name, x, y))
    places = [ports[name][2] for name in ports]
    print("band check: %d l2_ pins, centres from x %.3f to %.3f um" % (len(ports), min(places), max(places)))
    for name, low in west_pins[:SHOWN]:
        print("band check: pin %s from x %.3f um" % (name, low))
    for name, x, y in other_pins[:SHOWN]:
        print("band check: pin %s at %.3f %.3f um, off the north edge or past the die" % (name, x, y))
    if west_pins:
        fail("%d l2_ pins west of x %.3f um, first %s" % (len(west_pins), room[0], west_pins[0][0]))
    if other_pins:
        fail("%d l2_ pins off the north edge of the east third, first %s" % (len(other_pins), other_pins[0][0]))

    # Judge the cells on the pins' nets and the moved port buffers
    west_cells = []
    other_cells = []
    lowest = highest = None
    for inst, pin in sorted(on_nets.items()):
        if inst not in cells or cells[inst][2] is None:
            other_cells.append((inst, pin, "not placed in the DEF"))
            continue
        master, _, x, y, orient = cells[inst]
        box = outline(sizes, master, x, y, orient)
        lowest = box[0] if lowest is None else min(lowest, box[0])
        highest = box[2] if highest is None else max(highest, box[2])
        if box[0] < room[0] - 1e-6:
            west_cells.append((inst, pin, "%s at %.3f %.3f um" % (master, x, y)))
        elif box[2] > room[2] + 1e-6 or box[1] < room[1] - 1e-6 or box[3] > room[3] + 1e-6:
            other_cells.append((inst, pin, "%s at %.3f %.3f um" % (master, x, y)))
    if lowest is not None:
        print("band check: %d cells on the l2_ nets, %d of them listed as moved, from x %.3f to %.3f um"
              % (len(on_nets), moved, lowest, highest))
    for inst, pin, where in (west_cells + other_cells)[:SHOWN]:
        print("band check: cell %s of %s, %s" % (inst, pin, where))
    if west_cells:
        fail("%d cells of l2_ pins west of x %.3f um, first %s" % (len(west_cells), room[0], west_cells[0][0]))
    if other_cells:
        fail("%d cells of l2_ pins outside the north band's east third, first %s"
             % (len(other_cells), other_cells[0][0]))
    if not west_pins and not other_pins and not west_cells and not other_cells and not bare:
        print("band check: every l2_ pin and its cells in the east third")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="the base's DEF, whose room must hold no logic")
    parser.add_argument("--eco-def", help="the ECO's DEF, whose L2 pins and their cells must stand in the room")
    parser.add_argument("--moves", help="the ECO's table of moved port buffers (l2_moves.txt)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' sizes")
    parser.add_argument("--band", type=float, required=True, help="height of the north band (um)")
    args = parser.parse_args()
    if args.def_file is None and args.eco_def is None:
        parser.error("give --def, --eco-def or both")
    if args.moves is not None and args.eco_def is None:
        parser.error("--moves goes with --eco-def")

    sizes = eco_def.macro_sizes(args.lef)
    if args.def_file is not None:
        check_free_room(args.def_file, sizes, args.band)
    if args.eco_def is not None:
        check_l2_span(args.eco_def, args.moves, sizes, args.band)
    if failures:
        sys.exit("band check: %d failed" % len(failures))
    print("band check: passed")


if __name__ == "__main__":
    main()

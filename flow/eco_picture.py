#!/usr/bin/env python3
"""North band picture of the L2 move."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_def  # noqa: E402

L2_PORT = re.compile(r"l2_(rreq|rdata|wr)_")

# Layers of the picture: number, fill, frame and whether the fill is solid
LAYERS = {
    "base": (1, 0x505050, 0x808080, False),
    "slice": (2, 0x603040, 0xd07090, False),
    "port buffer": (3, 0x2080ff, 0x60b0ff, True),
    "added": (4, 0xff4040, 0xff8080, True),
    "resized": (5, 0xffa020, 0xffc060, True),
    "pin": (6, 0xffff00, 0xffff00, True),
    "room": (7, 0x000000, 0x40ff40, False),
}


def clip(box, area, shift):
    """Return the part of a box inside the area, moved up by shift."""
    inside = box & kdb.DBox(*area)
    return inside.moved(0, shift)


def draw(top, layers, def_file, base, port_buffers, sizes, area, band, shift):
    """Draw the cells and L2 pins of a DEF in the area, moved up by shift; return the counts by kind."""
    cells = eco_def.components(def_file)
    _, die = eco_def.units_and_die(def_file)
    x0, y0, x1, y1 = area
    counts = dict.fromkeys(LAYERS, 0)

    # Sort the cells in the area by what the ECO did to them
    for name, (master, _, x, y, orient) in cells.items():
        if x is None or eco_def.PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x > x1 or x + width < x0 or y > y1 or y + height < y0:
            continue
        if master == "dtc_slice":
            kind = "slice"
        elif name in port_buffers:
            kind = "port buffer"
        elif name not in base:
            kind = "added"
        elif base[name][0] != master:
            kind = "resized"
        else:
            kind = "base"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(clip(kdb.DBox(x, y, x + width, y + height), area, shift))

    # Draw the L2 pins and the room kept for the ECO
    for _, _, x, y, width, height in eco_def.pins(def_file, L2_PORT).values():
        top.shapes(layers["pin"]).insert(clip(kdb.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2),
                                              area, shift))
        counts["pin"] += 1
    top.shapes(layers["room"]).insert(clip(kdb.DBox(die[2] * 2 / 3, die[3] - band, die[2], die[3]), area, shift))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base revision's final DEF, drawn above")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF, drawn below")
    parser.add_argument("--moves", required=True, help="the port buffers' moves, from flow/eco_l2_pins.py")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' sizes")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--band", type=float, required=True, help="height of the north band (um)")
    parser.add_argument("--resolution", type=float, default=0.1, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = eco_def.macro_sizes(args.lef)
    base = eco_def.components(args.base)
    port_buffers = set()
    with open(args.moves) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                port_buffers.add(line.split()[0])

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("north_band")
    layers = {name: layout.layer(number, 0) for name, (number, *_) in LAYERS.items()}

    # Draw the base above the ECO, with a gap of a tenth of the area between
    x0, y0, x1, y1 = args.area
    gap = (y1 - y0) / 10
    for label, def_file, shift in (("base", args.base, y1 - y0 + gap), ("eco", args.eco, 0.0)):
        counts = draw(top, layers, def_file, base, port_buffers, sizes, args.area, args.band, shift)
        print("picture: %s, %s" % (label, ", ".join("%d %s" % (count, name) for name, count in counts.items() if count)))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, solid) in LAYERS.items():
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    top_y = y1 + (y1 - y0) + gap
    view.zoom_box(kdb.DBox(x0, y0, x1, top_y))
    width = int(round((x1 - x0) / args.resolution))
    height = int(round((top_y - y0) / args.resolution))
    view.save_image(args.out, width, height)
    print("picture: %s, %d x %d pixels" % (args.out, width, height))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Layout picture from a GDS

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hide-cell", action="append", default=[],
                        help="name prefix of cells whose instances in the top cell are left out, such as fill")
    parser.add_argument("--hide-layer", action="append", type=int, default=[],
                        help="GDS layer number to leave out, every datatype")
    args = parser.parse_args()

    # Load the layout and show every layer down to the leaf cells
    view = lay.LayoutView(True)
    view.load_layout(args.gds, True)
    view.max_hier()

    # Leave out the instances of hidden cells in the top cell
    cellview = view.active_cellview()
    if args.hide_cell:
        dropped = 0
        for instance in list(cellview.cell.each_inst()):
            if any(instance.cell.name.startswith(prefix) for prefix in args.hide_cell):
                instance.delete()
                dropped += 1
        print(f"gds_picture: {dropped} instances of {', '.join(args.hide_cell)} left out")

    # Hide whole layers, such as the upper grid
    for layer in view.each_layer():
        if layer.source_layer in args.hide_layer:
            layer.visible = False
    view.zoom_fit()

    # Keep the die's aspect in the image
    box = cellview.cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Layout picture from a GDS

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the layout and show every layer down to the leaf cells
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect in the image
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()

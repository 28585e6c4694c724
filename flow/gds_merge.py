"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout, kept as their LEF pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and options from the kit's technology
    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read from
    # anywhere else loses its vias with a warning only, so the LEFs are given
    # here as absolute paths.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.paths_relative_to_cwd = True

    # Read the DEF
    print(f"gds_merge: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: top cell {top.name}, {layout.cells()} cells")

    # Empty the cells that the kit's layouts replace
    kit_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name: index for index in top.called_cells()}
    replaced = [name for name in used if name in kit_cells]
    for name in replaced:
        layout.cell(used[name]).clear()

    print(f"gds_merge: {len(replaced)} cells from the kit's layouts, black boxes: {', '.join(args.black_box) or 'none'}")

    # Read the kit's layouts into the emptied cells
    for path in args.gds:
        print(f"gds_merge: reading {path}")
        layout.read(path)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Fail on a used cell that is still empty, unless it is a black box
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and layout.cell(index).name not in args.black_box]
    if empty:
        print(f"gds_merge: {len(empty)} cells have no layout, first {', '.join(sorted(empty)[:5])}")
        sys.exit(1)

    # No time stamps: the same layout gives the same bytes, so a stage that is
    # redone on unchanged content leaves the judged GDS as it was
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds_merge: wrote {args.out}, {len(list(top.called_cells()))} cells under {top.name}")


if __name__ == "__main__":
    main()

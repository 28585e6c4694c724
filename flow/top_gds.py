#!/usr/bin/env python3
"""GDS of a routed level from its DEF, the cells' GDS and the blocks' GDS."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", required=True,
                        help="blocks' GDS first, then the kit's cells; a cell is taken from the first that has it")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may keep their LEF view, such as a macro without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit("gds: %s not found" % path)

    # Read the DEF with the kit's layer map and every LEF named in full
    # The technology file's own LEF paths count from the DEF's folder, and a
    # DEF read elsewhere would lose its vias, so the LEFs are given here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print("gds: read %s, top %s, %d cells" % (args.def_file, top.name, layout.cells()))

    # Empty the cells that a GDS holds, so that its layout replaces their LEF view
    sources = {}
    for path in args.gds:
        for name in cell_names(path):
            sources.setdefault(name, path)
    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = 0
    for name in used:
        if name in sources:
            cell = layout.cell(name)
            cell.clear()
            cell.ghost_cell = True
            replaced += 1
    print("gds: %d of %d cells under %s take their layout from GDS" % (replaced, len(used), top.name))

    # Read the GDS files in order, filling only the emptied cells
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)
        print("gds: merged %s" % path)

    # Drop cells that nothing places, then check that no placed cell stayed empty
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit("gds: %d cells have no layout, first %s" % (len(empty), ", ".join(sorted(empty)[:5])))

    # Report the blocks' placements and write the GDS
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in sources and cell.child_cells() > 0:
            print("gds: %s %s at %s" % (cell.name, instance.property(1) or "", instance.trans))
    # No time stamps: the same layout gives the same bytes, so a stage that is
    # redone on unchanged content leaves the judged GDS as it was
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print("gds: wrote %s, %d cells" % (args.out, layout.cells()))


if __name__ == "__main__":
    main()

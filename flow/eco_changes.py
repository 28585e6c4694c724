#!/usr/bin/env python3
"""Cell changes of the ECO against the base revision."""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_def  # noqa: E402


def logic_cells(path, block):
    """Return the standard cells of a DEF, without taps, fill and the hardened blocks."""
    cells = eco_def.components(path)
    return {name: cell for name, cell in cells.items()
            if not eco_def.PHYSICAL.match(cell[0]) and cell[0] != block}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base revision's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--block", default="dtc_slice", help="master of the hardened blocks, left out")
    parser.add_argument("--limit", type=float, default=10.0, help="most cells changed, percent of the base's")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    base = logic_cells(args.base, args.block)
    eco = logic_cells(args.eco, args.block)
    if not base:
        sys.exit("eco changes: no standard cells in %s" % args.base)

    # Sort every cell into one kind of change, so that each counts once
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized, moved, both = [], [], []
    for name in sorted(set(base) & set(eco)):
        new_size = base[name][0] != eco[name][0]
        new_place = base[name][2:] != eco[name][2:]
        if new_size and new_place:
            both.append(name)
        elif new_size:
            resized.append(name)
        elif new_place:
            moved.append(name)
    kinds = (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
             ("moved+resized", both))
    changed = sum(len(names) for _, names in kinds)
    share = 100.0 * changed / len(base)

    lines = [
        "ECO cell changes: %s against %s" % (args.eco, args.base),
        "Count: the base's standard cells without taps, fill, decaps and %s: %d" % (args.block, len(base)),
        "",
        "%-14s %7s %8s" % ("change", "cells", "percent"),
    ]
    for label, names in kinds:
        lines.append("%-14s %7d %8.2f" % (label, len(names), 100.0 * len(names) / len(base)))
    lines.append("%-14s %7d %8.2f" % ("total", changed, share))
    lines.append("%-14s %7d %8.2f" % ("limit", int(len(base) * args.limit / 100.0), args.limit))
    lines.append("")
    for label, names in kinds:
        for name in names:
            before = base.get(name)
            after = eco.get(name)
            lines.append("%-13s %s %s -> %s" % (label, name,
                         "%s (%s, %s)" % (before[0], before[2], before[3]) if before else "-",
                         "%s (%s, %s)" % (after[0], after[2], after[3]) if after else "-"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))

    if share > args.limit:
        sys.exit("eco changes: %d cells changed, %.2f%% of %d, over the limit of %.1f%%"
                 % (changed, share, len(base), args.limit))
    print("eco changes: %d of %d cells changed (%.2f%%), within %.1f%%" % (changed, len(base), share, args.limit))


if __name__ == "__main__":
    main()

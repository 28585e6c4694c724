#!/usr/bin/env python3
"""Cell counts by unit, from synthesis reports."""

import argparse
import os
import re
import sys
from collections import Counter

SECTION = re.compile(r"^=== (.+) ===$")
TOTAL = re.compile(r"^\s*(\d+)\s+[\d.]+\s+cells$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s{3}(\S+)$")
CELL = re.compile(r"^\s*(\d+)\s+[\d.]+\s{3}(\S+)$")
IGNORED = re.compile(r"^\s*(\d+\s+-\s+(ports|port bits|submodules)|Chip area|of which)")
INVERTER_OR_BUFFER = re.compile(r"^(INV|BUF|HB)")
MACRO = re.compile(r"^fakeram")


def read_usage(path):
    """Return each module's own cells and submodules from a cell report."""
    modules = {}
    name = None
    for line in open(path):
        line = line.rstrip()
        heading = SECTION.match(line)
        if heading:
            name = heading.group(1)
            if name == "design hierarchy":
                break
            modules[name] = {"cells": Counter(), "submodules": Counter(), "total": None}
            continue
        if name is None or not line.strip() or IGNORED.match(line):
            continue
        for pattern, key in ((TOTAL, "total"), (SUBMODULE, "submodules"), (CELL, "cells")):
            found = pattern.match(line)
            if found:
                if key == "total":
                    modules[name]["total"] = int(found.group(1))
                else:
                    modules[name][key][found.group(2)] += int(found.group(1))
                break
        else:
            sys.exit("cell_counts: %s: line not understood: %r" % (path, line))
    for module, entry in modules.items():
        if sum(entry["cells"].values()) != entry["total"]:
            sys.exit("cell_counts: %s: cells of %s do not add up" % (path, module))
    return modules


def flatten(modules, name):
    """Return the cells of a module with everything below it."""
    cells = Counter(modules[name]["cells"])
    for sub, count in modules[name]["submodules"].items():
        if sub not in modules:
            sys.exit("cell_counts: submodule %s has no section" % sub)
        for cell, number in flatten(modules, sub).items():
            cells[cell] += count * number
    return cells


def split(cells):
    total = sum(cells.values())
    macros = sum(n for cell, n in cells.items() if MACRO.match(cell))
    passing = sum(n for cell, n in cells.items() if INVERTER_OR_BUFFER.match(cell))
    return total, total - passing, macros


def read_total(path):
    for line in open(path):
        found = re.match(r"^cells (\d+)$", line.strip())
        if found:
            return int(found.group(1))
    sys.exit("cell_counts: no cell count in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dtc_slice")
    parser.add_argument("runs", nargs="+", help="folders of the trial, each named by its LINES")
    args = parser.parse_args()

    table = {}
    units = []
    flat = {}
    for run in args.runs:
        label = os.path.basename(os.path.normpath(run))
        modules = read_usage(os.path.join(run, "units", "synth_cells.txt"))
        if args.top not in modules:
            sys.exit("cell_counts: no module %s in %s" % (args.top, run))
        rows = {"(own cells of %s)" % args.top: split(modules[args.top]["cells"])}
        for sub in sorted(modules[args.top]["submodules"]):
            rows[sub] = split(flatten(modules, sub))
        rows["total"] = split(flatten(modules, args.top))
        table[label] = rows
        for unit in rows:
            if unit not in units:
                units.append(unit)
        flat[label] = read_total(os.path.join(run, "synth_results.txt"))
        print("cell_counts: %s read" % run, file=sys.stderr)

    labels = list(table)
    for title, column in (("all cells", 0), ("without inverters and buffers", 1)):
        print("%s (LINES %s)" % (title, ", ".join(labels)))
        print("%-28s" % "unit" + "".join("%10s" % label for label in labels))
        for unit in units:
            print("%-28s" % unit + "".join("%10s" % table[label].get(unit, (0, 0, 0))[column] for label in labels))
        print()
    print("%-28s" % "flat netlist, all cells" + "".join("%10d" % flat[label] for label in labels))
    print("%-28s" % "of which SRAM macros" + "".join("%10d" % table[label]["total"][2] for label in labels))
    for label in labels:
        if flat[label] != table[label]["total"][0]:
            print("note: LINES %s, the flat netlist has %d cells and the run by unit %d"
                  % (label, flat[label], table[label]["total"][0]))


if __name__ == "__main__":
    main()

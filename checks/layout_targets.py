#!/usr/bin/env python3
"""Layout targets of the slice and the top."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import read_def, read_lef_sizes, unescape  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLICES = 8

failures = []


def report(ok, item, text):
    print("%s  %-22s %s" % ("PASS" if ok else "FAIL", item, text), flush=True)
    if not ok:
        failures.append(item)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("no ROW in the DEF")
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27]


def count_cells(design, macros):
    """Count standard cells by threshold, without taps, fill and macros."""
    counts = {"L": 0, "R": 0, "SL": 0}
    for comp in design["components"].values():
        master = comp["master"]
        if master in macros or PHYSICAL.match(master):
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not found:
            raise ValueError("no threshold in the cell name %s" % master)
        counts[found.group(1)] += 1
    return counts


def check_slvt(level, counts, limit):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else float("nan")
    report(total > 0 and share <= limit, "SLVT share",
           "%s: %d of %d cells SLVT (%.1f%%), at most %.0f%%" % (level, counts["SL"], total, share, limit))


def slice_area(design, sizes):
    """Return the core area, the standard cells' and the SRAMs' area, taps, fill and decaps left out."""
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    missing = set()
    for comp in design["components"].values():
        master = comp["master"]
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    report(not missing, "cell views", "every slice master has a LEF size" if not missing
           else "no LEF size for %s" % " ".join(sorted(missing)[:5]))
    return core_area, cells, macros


def check_slice(design, sizes, target, tolerance):
    # Judge the figure that the outline was sized from
    # That is the netlist after the scan swap, before any placement repair,
    # so the placed and final figures are printed beside it but not judged.
    core_area, cells, macros = slice_area(design, sizes)
    percent = 100.0 * (cells + macros) / core_area
    report(abs(percent - target) <= tolerance, "slice utilization",
           "%.1f%% of the %.0f um2 core (scan-swapped cells %.0f um2, SRAMs %.0f um2), %.0f%% planned within %.1f points"
           % (percent, core_area, cells, macros, target, tolerance))


def note_slice(stage, design, sizes):
    core_area, cells, macros = slice_area(design, sizes)
    print("NOTE  %-24s %.1f%% of the %.0f um2 core (cells %.0f um2, SRAMs %.0f um2), not judged"
          % (stage + " utilization", 100.0 * (cells + macros) / core_area, core_area, cells, macros), flush=True)


def check_channels(design, sizes, limit):
    slices = {name: comp for name, comp in design["components"].items() if comp["master"] == "dtc_slice"}
    report(len(slices) == SLICES, "slice count", "%d slices in the top" % len(slices))
    if "dtc_slice" not in sizes:
        report(False, "slice view", "no LEF size for dtc_slice")
        return
    width, height = sizes["dtc_slice"]
    columns = {}
    for name, comp in slices.items():
        columns.setdefault(round(comp["x"], 3), []).append((comp["y"], name))
    widest = 0.0
    for x, stack in sorted(columns.items()):
        stack.sort()
        for (low, below), (high, above) in zip(stack, stack[1:]):
            gap = high - low - height
            widest = max(widest, gap)
            report(0 <= gap <= limit, "slice channel", "%.2f um between %s and %s, at most %.0f um"
                   % (gap, unescape(below), unescape(above), limit))
    report(len(columns) == 2, "slice columns", "%d columns of slices, widest channel %.2f um" % (len(columns), widest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-floorplan-def", help="the synthesized slice, before the scan swap")
    parser.add_argument("--slice-sizing-def", required=True, help="the slice after the scan swap")
    parser.add_argument("--slice-placed-def", required=True)
    parser.add_argument("--slice-def", required=True, help="the final slice")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--utilization-pct", type=float, default=53.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--channel-max-um", type=float, default=10.0)
    parser.add_argument("--slvt-max-pct", type=float, default=32.0)
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(args.platform, "lef", "fakeram_256x128.lef"), args.slice_lef]
    defs = [args.slice_sizing_def, args.slice_placed_def, args.slice_def, args.top_def]
    defs += [args.slice_floorplan_def] if args.slice_floorplan_def else []
    missing = [path for path in defs + lefs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("layout: missing %s" % path)
        print("FAIL layout targets: inputs missing")
        return 1

    try:
        print("layout: reading LEF sizes", flush=True)
        sizes, _ = read_lef_sizes(lefs)
        print("layout: slice utilization is the cells after the scan swap and the SRAMs over the core, "
              "the figure that the outline was sized from; taps, fill and decaps are left out", flush=True)
        if args.slice_floorplan_def:
            print("layout: reading %s" % args.slice_floorplan_def, flush=True)
            note_slice("synthesized", read_def(args.slice_floorplan_def), sizes)
        print("layout: reading %s" % args.slice_sizing_def, flush=True)
        check_slice(read_def(args.slice_sizing_def), sizes, args.utilization_pct, args.utilization_tolerance)
        print("layout: reading %s" % args.slice_placed_def, flush=True)
        note_slice("placed", read_def(args.slice_placed_def), sizes)

        print("layout: reading %s" % args.slice_def, flush=True)
        slice_design = read_def(args.slice_def)
        note_slice("final", slice_design, sizes)
        slice_counts = count_cells(slice_design, {"fakeram_256x128"})
        check_slvt("slice", slice_counts, args.slvt_max_pct)
        del slice_design

        print("layout: reading %s" % args.top_def, flush=True)
        top_design = read_def(args.top_def)
        check_channels(top_design, sizes, args.channel_max_um)
        top_counts = count_cells(top_design, {"dtc_slice", "fakeram_256x128"})
        check_slvt("top", top_counts, args.slvt_max_pct)
        block = {vt: top_counts[vt] + SLICES * slice_counts[vt] for vt in top_counts}
        check_slvt("top and %d slices" % SLICES, block, args.slvt_max_pct)
    except (ValueError, AttributeError, KeyError) as error:
        print("layout: cannot read the layout: %s" % error)
        print("FAIL layout targets: unread input")
        return 1

    if failures:
        print("FAIL layout targets: %d failed (%s)" % (len(failures), ", ".join(sorted(set(failures)))))
        return 1
    print("PASS layout targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

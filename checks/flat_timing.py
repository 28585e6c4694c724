#!/usr/bin/env python3
"""Flat timing of the top with its eight slices."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "FF")
BOUNDARY = ("spine_to_slice", "slice_to_spine", "wake")


def session(args, scope, mode, corner):
    """Run one sta session a scope, mode and corner; return its figures or an error."""
    name = "%s_%s_%s" % (scope, mode, corner)
    sdc = args.sdc[mode] if scope == "flat" else args.slice_sdc[mode]
    env = dict(os.environ, FLAT_SCOPE=scope, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=args.out,
               FLAT_PLATFORM=args.platform, FLAT_SDC=sdc, FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_SLICE_NETLIST=args.slice_netlist, FLAT_TOP_SPEF=args.top_spef,
               FLAT_SLICE_SPEF=args.slice_spef)
    figures = os.path.join(args.out, name + ".figures")
    logfile = os.path.join(args.out, name + ".log")

    # Reuse a finished session that is newer than all it read
    if args.reuse and os.path.exists(figures):
        found = dict(line.split(None, 1) for line in open(figures).read().splitlines() if line.strip())
        inputs = [args.slice_netlist, args.slice_spef, sdc]
        if scope == "flat":
            inputs += [args.top_netlist, args.top_spef]
        written = os.path.getmtime(figures)
        if found.get("done") == "1" and all(os.path.getmtime(path) < written for path in inputs):
            print("flat: %s reused from %s" % (name, time.strftime("%H:%M:%S", time.localtime(written))), flush=True)
            return name, found, None
    if os.path.exists(figures):
        os.remove(figures)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    print("flat: %s started" % name, flush=True)
    start = time.time()
    with open(logfile, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return name, None, "timed out after %d s" % args.timeout
    seconds = time.time() - start
    found = {}
    if os.path.exists(figures):
        found = dict(line.split(None, 1) for line in open(figures).read().splitlines() if line.strip())
    if result.returncode != 0 or found.get("done") != "1":
        errors = [line for line in open(logfile).read().splitlines() if line.startswith("Error")]
        return name, None, "sta exited %d (%s)%s" % (result.returncode, logfile, (": " + errors[-1]) if errors else "")
    print("flat: %s done in %.0f s" % (name, seconds), flush=True)
    return name, found, None


def number(value):
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--slice-func-sdc", required=True)
    parser.add_argument("--slice-shift-sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--unannotated-max", type=int, default=10)
    parser.add_argument("--scopes", nargs="+", default=["flat", "slice"], choices=["flat", "slice"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="keep finished sessions newer than their netlists, parasitics and constraints; "
                        "a change of the session script is not seen")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc}
    args.slice_sdc = {"func": args.slice_func_sdc, "shift": args.slice_shift_sdc}
    os.makedirs(args.out, exist_ok=True)

    # Refuse missing inputs before any session starts
    inputs = [args.slice_netlist, args.slice_spef] + list(args.slice_sdc.values())
    if "flat" in args.scopes:
        inputs += [args.top_netlist, args.top_spef] + list(args.sdc.values())
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing or not os.path.isdir(os.path.join(args.platform, "lib", "NLDM")):
        for path in missing:
            print("flat: missing %s" % path)
        if not os.path.isdir(os.path.join(args.platform, "lib", "NLDM")):
            print("flat: missing Liberty folder %s/lib/NLDM" % args.platform)
        print("FAIL flat timing: inputs missing")
        return 1

    # Say where the parasitics come from
    levels = [("slice", args.slice_spef)] + ([("top", args.top_spef)] if "flat" in args.scopes else [])
    for level, spef in levels:
        source = spef + ".source"
        origin = open(source).read().strip() if os.path.isfile(source) else "of unknown origin"
        print("flat: %s parasitics %s" % (level, origin))
        if not origin.startswith("extracted"):
            print("flat: the %s is not routed; its figures hold for estimated wires only" % level)

    if "shift" in args.modes:
        print("flat: shift is timed with scan_en free, so that the clock gates pass the clock; functional and "
              "scan paths are then timed together at the shift clock, a superset of shift, and the paths from "
              "scan_en, which shift holds still, are cut")

    jobs = [(scope, mode, corner) for scope in args.scopes for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job), jobs))

    failures = []
    figures = {}
    for name, found, error in results:
        if error:
            failures.append("%s: %s" % (name, error))
        elif "_shift_" in name and found.get("scan_en") != "free":
            failures.append("%s: scan_en was not freed" % name)
        else:
            figures[name] = found

    # Judge every session, the slice alone too
    print("%-22s %10s %10s %12s %14s" % ("scope mode corner", "setup ps", "hold ps", "unannotated", "unconstrained"))
    for scope in args.scopes:
        for mode in args.modes:
            for corner in args.corners:
                found = figures.get("%s_%s_%s" % (scope, mode, corner))
                if not found:
                    continue
                label = "%s %s" % (mode, corner) if scope == "flat" else "slice %s %s" % (mode, corner)
                setup, hold = number(found["setup_ps"]), number(found["hold_ps"])
                unannotated, unconstrained = int(found["unannotated"]), int(found["unconstrained"])
                print("%-22s %10s %10s %12d %14d" % ("%s %s %s" % (scope, mode, corner), found["setup_ps"],
                                                       found["hold_ps"], unannotated, unconstrained))
                if setup is None or hold is None:
                    failures.append("%s: no timed path" % label)
                elif setup < 0 or hold < 0:
                    failures.append("%s: negative slack (setup %s ps, hold %s ps)" % (label, setup, hold))
                if unconstrained:
                    failures.append("%s: %d unconstrained endpoints" % (label, unconstrained))
                if unannotated > args.unannotated_max:
                    failures.append("%s: %d nets without parasitics, at most %d"
                                    % (label, unannotated, args.unannotated_max))

    # Report the paths across the slice boundary
    print("%-16s %-16s %10s %10s" % ("mode corner", "boundary", "setup ps", "hold ps"))
    for mode in args.modes:
        for corner in args.corners:
            found = figures.get("flat_%s_%s" % (mode, corner))
            if not found:
                continue
            for path in BOUNDARY:
                setup, hold = found[path + "_setup_ps"], found[path + "_hold_ps"]
                print("%-16s %-16s %10s %10s" % ("%s %s" % (mode, corner), path, setup, hold))
                if path != "wake" and "none" in (setup, hold) and mode == "func":
                    failures.append("%s %s: no %s path" % (mode, corner, path))

    # Compare hold inside a slice, flat and alone
    print("%-16s %14s %14s %10s" % ("mode corner", "flat hold ps", "alone hold ps", "change"))
    for mode in args.modes:
        for corner in args.corners:
            flat = figures.get("flat_%s_%s" % (mode, corner))
            alone = figures.get("slice_%s_%s" % (mode, corner))
            if not flat or not alone:
                continue
            inside, single = number(flat["slice_hold_ps"]), number(alone["slice_hold_ps"])
            change = "%+.1f" % (inside - single) if inside is not None and single is not None else "-"
            print("%-16s %14s %14s %10s" % ("%s %s" % (mode, corner), flat["slice_hold_ps"],
                                             alone["slice_hold_ps"], change))

    # List the worst paths of each failing session
    for name in sorted(figures):
        found = figures[name]
        if "none" in (found["setup_ps"], found["hold_ps"]) or min(float(found["setup_ps"]), float(found["hold_ps"])) >= 0:
            continue
        worst = os.path.join(args.out, name + ".worst")
        print("flat: worst paths of %s" % name)
        for line in open(worst).read().splitlines():
            print("  " + line)

    for failure in failures:
        print("flat: %s" % failure)
    if failures:
        print("FAIL flat timing: %d problems" % len(failures))
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())

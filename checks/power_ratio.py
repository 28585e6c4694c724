#!/usr/bin/env python3
"""Idle power ratio on the gate-level netlists."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class CheckError(Exception):
    pass


def log(text):
    print("power: %s" % text, flush=True)


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError("missing %s: %s" % (what, path))
    return path


def run(command, logfile, timeout, env=None):
    start = time.time()
    with open(logfile, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError("timed out after %d s: %s (log %s)" % (timeout, command[0], logfile))
    if result.returncode != 0:
        tail = open(logfile).read().splitlines()[-15:]
        raise CheckError("%s exited %d (log %s)\n  %s" % (command[0], result.returncode, logfile, "\n  ".join(tail)))
    return time.time() - start


def cell_models(platform, out):
    """Write the kit's RVT models once for each threshold, renamed to its suffix."""
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in CELL_MODELS:
        text = open(require(os.path.join(platform, "verilog", "stdcell", name), "cell model")).read()
        for suffix in ("R", "L", "SL"):
            path = os.path.join(folder, name.replace("RVT", suffix + "VT").replace(".v", "_%s.v" % suffix))
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text))
            paths.append(path)
    return paths


def file_list(args, models):
    sources = [require(path, "source") for path in args.sources] + models
    sources += [require(args.top_netlist, "top netlist"), require(args.slice_netlist, "slice netlist")]
    path = os.path.join(args.out, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    log("gate-level testbench: %d sources in %s" % (len(sources), path))
    return path


def simulate(args, files, test, extra, suffix):
    logfile = os.path.join(args.out, "%s%s.log" % (test, suffix))
    command = args.simulator.split() + [files, "+test=" + test, "+period_ns=%s" % args.period_ns] + extra
    try:
        seconds = run(command, logfile, args.timeout)
    except CheckError as error:
        raise CheckError("%s run failed: %s" % (test, error))
    return open(logfile).read(), seconds


def window(args, files, test):
    text, seconds = simulate(args, files, test, [], "")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckError("the %s run does not pass on the netlists (log %s/%s.log)" % (test, args.out, test))
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    start, end = RUNS[test]
    if start not in figures or end not in figures:
        raise CheckError("the %s run prints no %s and %s" % (test, start, end))
    first, last = float(figures[start]), float(figures[end])
    if last <= first:
        raise CheckError("the %s window is empty (%s to %s ns)" % (test, first, last))
    log("%s passes on the netlists in %.0f s, window %.3f to %.3f ns" % (test, seconds, first, last))
    return first, last


def dump(args, files, test, first, last):
    vcd = os.path.join(args.out, test + ".vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    text, seconds = simulate(args, files, test, ["+dump_from_ns=%.3f" % first, "+dump_to_ns=%.3f" % last,
                                                  "+dump_file=" + vcd], "_dump")
    if "POWER dump to" not in text or not os.path.isfile(vcd):
        raise CheckError("the %s run wrote no activity (log %s/%s_dump.log)" % (test, args.out, test))
    log("%s activity in %s (%.0f s)" % (test, vcd, seconds))
    return vcd


def power(args, test, activity):
    figures = os.path.join(args.out, test + ".figures")
    if os.path.exists(figures):
        os.remove(figures)
    env = dict(os.environ, POWER_CORNER=args.corner, POWER_PLATFORM=args.platform, POWER_SDC=args.sdc,
               POWER_TOP_NETLIST=args.top_netlist, POWER_SLICE_NETLIST=args.slice_netlist,
               POWER_TOP_SPEF=args.top_spef, POWER_SLICE_SPEF=args.slice_spef, POWER_ACTIVITY=activity,
               POWER_SCOPE=args.scope, POWER_FIGURES=figures, POWER_MIN_COVERAGE_PCT=str(args.min_coverage_pct))
    if args.instances:
        env["POWER_INSTANCES"] = os.path.join(args.out, test + "_instances.txt")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio.tcl")]
    seconds = run(command, os.path.join(args.out, test + "_power.log"), args.timeout, env)
    found = dict(line.split() for line in open(figures).read().splitlines() if line.strip())
    for key in ("activity_annotated", "activity_pins", "done"):
        if key not in found:
            raise CheckError("no %s in %s" % (key, figures))
    found = {key: float(value) for key, value in found.items()}
    coverage = 100.0 * found["activity_annotated"] / found["activity_pins"]
    if coverage < args.min_coverage_pct:
        raise CheckError("%s activity covers %.1f%% of pins, under %.0f%%" % (test, coverage, args.min_coverage_pct))
    for key in ("total_w", "sram_w"):
        if key not in found:
            raise CheckError("no %s in %s" % (key, figures))
    cells = found["total_w"] - found["sram_w"]
    log("%s: standard cells %.3f mW (all %.3f mW, SRAMs %.3f mW), activity on %.1f%% of pins (%.0f s)"
        % (test, cells * 1e3, found["total_w"] * 1e3, found["sram_w"] * 1e3, coverage, seconds))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="package, SRAM model, testbench, dump wrapper")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="command that a file list and plusargs follow")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", default="0.909")
    parser.add_argument("--scope", default="power_dump/tb/dut")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-coverage-pct", type=float, default=90.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--idle-activity", help="VCD or SAIF of the idle window, in place of a run")
    parser.add_argument("--workload-activity", help="VCD or SAIF of the workload window, in place of a run")
    parser.add_argument("--instances", action="store_true", help="also write each instance's power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        for path, what in ((args.top_spef, "top SPEF"), (args.slice_spef, "slice SPEF"), (args.sdc, "SDC")):
            require(path, what)
        given = {"idle": args.idle_activity, "workload": args.workload_activity}
        files = None
        if not all(given.values()):
            files = file_list(args, cell_models(args.platform, args.out))

        # Measure both windows side by side
        def measure(test):
            if given[test]:
                log("%s activity given: %s" % (test, require(given[test], "activity")))
                return power(args, test, given[test])
            first, last = window(args, files, test)
            return power(args, test, dump(args, files, test, first, last))

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            futures = {test: pool.submit(measure, test) for test in RUNS}
            results = {test: future.result() for test, future in futures.items()}
    except CheckError as error:
        print("power: %s" % error)
        print("FAIL idle power ratio: not measured")
        return 1

    failures = []
    idle, workload = results["idle"], results["workload"]
    if workload <= 0:
        failures.append("workload power is not positive")
        ratio = float("nan")
    else:
        ratio = 100.0 * idle / workload
    print("power: idle %.3f mW / workload %.3f mW = %.1f%% (at most %.0f%%, corner %s, standard cells)"
          % (idle * 1e3, workload * 1e3, ratio, args.limit_pct, args.corner))
    if not ratio <= args.limit_pct:
        failures.append("idle power is %.1f%% of the workload's, over %.0f%%" % (ratio, args.limit_pct))
    for failure in failures:
        print("power: %s" % failure)
    if failures:
        print("FAIL idle power ratio %.1f%%" % ratio)
        return 1
    print("PASS idle power ratio %.1f%%" % ratio)
    return 0


if __name__ == "__main__":
    sys.exit(main())

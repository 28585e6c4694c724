#!/usr/bin/env python3
# Fill wait sweep

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

FILL = re.compile(r"^FILL slice (\d) address ([0-9a-f]{8}) request (\d+) pins (\d+) data (\d+) "
                  r"held (\d+) (\d+) (\d+) (\d+) queued (\d+) (\d+) (\d+) (\d+)$")
COUNT = re.compile(r"^FIGURE fill_count (\d+)$")
EVICTIONS = re.compile(r"^FIGURE fill_evictions (\d+)$")
CLASSES = ("same", "late", "other", "unexplained")


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def run_one(bench, test, seed, folder, extra):
    log = os.path.join(folder, f"{test}_{seed}.log")
    command = [bench, f"+test={test}", f"+seed={seed}", f"+workload_seed={seed}",
               "+period_ns=0.909", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               "+fill_wait_trace"] + extra
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=False)
    return test, seed, log


def read_log(log):
    fills = []
    count = None
    evictions = None
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith("FILL "):
            match = FILL.match(line)
            if not match:
                raise ValueError(f"{log}: unparsed fill line: {line}")
            values = [int(v) for i, v in enumerate(match.groups()) if i != 1]
            slice_, request, pins, data = values[:4]
            fills.append({
                "slice": slice_,
                "latency": data - request,
                "issue": pins - request,
                "held": dict(zip(CLASSES, values[4:8])),
                "queued": dict(zip(CLASSES, values[8:12])),
            })
        elif COUNT.match(line):
            count = int(COUNT.match(line).group(1))
        elif EVICTIONS.match(line):
            evictions = int(EVICTIONS.match(line).group(1))
    own = [l for l in lines if l.strip() and not l.startswith("- ")]
    passed = bool(own) and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
    if count is None or evictions is None:
        raise ValueError(f"{log}: no fill figures")
    if count != len(fills):
        raise ValueError(f"{log}: {count} fills counted, {len(fills)} listed")
    return passed, fills, evictions


def summary(fills):
    count = len(fills)
    latency = sum(f["latency"] for f in fills)
    row = {
        "fills": count,
        "latency_mean": latency / count if count else 0.0,
        "latency_max": max((f["latency"] for f in fills), default=0),
        "issue_mean": sum(f["issue"] for f in fills) / count if count else 0.0,
        "issue_max": max((f["issue"] for f in fills), default=0),
        "latency_sum": latency,
    }
    for kind in ("held", "queued"):
        for name in CLASSES:
            values = [f[kind][name] for f in fills]
            row[f"{kind}_{name}_sum"] = sum(values)
            row[f"{kind}_{name}_max"] = max(values, default=0)
    row["held_other_mean"] = row["held_other_sum"] / count if count else 0.0
    row["held_other_pct"] = 100.0 * row["held_other_sum"] / latency if latency else 0.0
    row["queued_other_pct"] = 100.0 * row["queued_other_sum"] / latency if latency else 0.0
    row["held_same_pct"] = 100.0 * row["held_same_sum"] / latency if latency else 0.0
    return row


def main():
    parser = argparse.ArgumentParser(description="Fill wait behind evictions over bench runs and seeds")
    parser.add_argument("--bench", default="build/fill_wait/obj/dtc_tb")
    parser.add_argument("--tests", default="workload,sustained,misses,lines,stalls,format,flush,protocol,line_order,random")
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/fill_wait/sweep")
    parser.add_argument("--extra", default="", help="further plus-args, space-separated")
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"fill_wait: no testbench binary at {args.bench}")
        return 1
    tests = args.tests.split(",")
    seeds = parse_seeds(args.seeds)
    extra = args.extra.split()
    os.makedirs(args.out, exist_ok=True)

    # Run every test and seed
    print(f"fill_wait: {len(tests)} tests x {len(seeds)} seeds on {args.jobs} jobs, logs in {args.out}")
    results = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.bench, t, s, args.out, extra) for t in tests for s in seeds]
        for job in concurrent.futures.as_completed(jobs):
            test, seed, log = job.result()
            try:
                passed, fills, evictions = read_log(log)
            except ValueError as error:
                print(f"fill_wait: {test} seed {seed}: FAIL, {error}")
                failed.append((test, seed))
                continue
            if not passed:
                failed.append((test, seed))
            results[(test, seed)] = (passed, fills, evictions)
            print(f"fill_wait: {test} seed {seed}: {'PASS' if passed else 'FAIL'}, {len(fills)} fills, "
                  f"{evictions} evictions")

    # Write one row a run
    table = os.path.join(args.out, "fill_wait.csv")
    fields = None
    with open(table, "w", newline="") as handle:
        for test in tests:
            for seed in seeds:
                if (test, seed) not in results:
                    continue
                passed, fills, evictions = results[(test, seed)]
                row = {"test": test, "seed": seed, "bench": "PASS" if passed else "FAIL",
                       "evictions": evictions}
                row.update(summary(fills))
                if fields is None:
                    fields = list(row)
                    writer = csv.DictWriter(handle, fieldnames=fields)
                    writer.writeheader()
                writer.writerow({k: (f"{v:.2f}" if isinstance(v, float) else v) for k, v in row.items()})
    print(f"fill_wait: one row a run in {table}")

    # Pool each test over its seeds
    print()
    print(f"{'test':<11} {'fills':>6} {'evict':>6} {'lat mean':>8} {'max':>5} {'pins mean':>9} {'max':>4} "
          f"{'same':>6} {'late':>5} {'other mean':>10} {'max':>4} {'share %':>7} {'seeds %':>11} "
          f"{'queued %':>8} {'flag only':>9}")
    for test in tests:
        runs = [results[(test, s)] for s in seeds if (test, s) in results]
        if not runs:
            print(f"{test:<11} no run read")
            continue
        pooled = summary([f for run in runs for f in run[1]])
        shares = [summary(run[1])["held_other_pct"] for run in runs]
        evictions = sum(run[2] for run in runs)
        flag_only = pooled["held_unexplained_sum"] + pooled["queued_unexplained_sum"]
        print(f"{test:<11} {pooled['fills']:>6} {evictions:>6} {pooled['latency_mean']:>8.1f} "
              f"{pooled['latency_max']:>5} {pooled['issue_mean']:>9.1f} {pooled['issue_max']:>4} "
              f"{pooled['held_same_sum']:>6} {pooled['held_late_sum']:>5} {pooled['held_other_mean']:>10.2f} "
              f"{pooled['held_other_max']:>4} {pooled['held_other_pct']:>7.2f} "
              f"{min(shares):>5.2f}-{max(shares):<5.2f} {pooled['queued_other_pct']:>8.2f} {flag_only:>9}")

    if failed:
        print(f"fill_wait: {len(failed)} runs failed: " + ", ".join(f"{t}/{s}" for t, s in sorted(failed)))
        return 1
    print(f"fill_wait: all {len(results)} runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

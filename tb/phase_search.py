#!/usr/bin/env python3
# Worst move of a hit stream to one slice

import argparse
import concurrent.futures
import itertools
import random
import re
import shlex
import subprocess
import sys

LEAD = re.compile(r"every slice: .* dt_req_ready low in (\d+) cycles")
MOVE = re.compile(r"after the move, dt_req_ready low in (\d+) cycles")


def candidates(row, target, count, longest, period, seed):
    """Phases to try: the slices of the last beats before the move"""
    draw = random.Random(seed)
    others = [k for k in range(8) if k != target]
    phases = {""}

    # Every repeating pattern over the other slices, up to the longest period
    for length in range(1, period + 1):
        for pattern in itertools.product(others, repeat=length):
            phases.add("".join(str(k) for k in pattern) * (longest // length))

    # Random mixes over every slice and over the other slices
    for _ in range(count):
        pool = draw.choice([list(range(8)), others])
        phases.add("".join(str(draw.choice(pool)) for _ in range(draw.randint(1, longest))))
    return sorted(phases, key=lambda p: (len(p), p))


def variants(phase, target, count, draw):
    """Small changes of a phase: a slice replaced, inserted or dropped, or a block repeated"""
    others = [str(k) for k in range(8) if k != target]
    found = set()
    for _ in range(20 * count):
        if len(found) >= count:
            break
        text = list(phase)
        kind = draw.randrange(4) if text else 1
        place = draw.randrange(len(text) + 1)
        if kind == 0:
            text[min(place, len(text) - 1)] = draw.choice(others)
        elif kind == 1:
            text.insert(place, draw.choice(others))
        elif kind == 2:
            del text[min(place, len(text) - 1)]
        else:
            width = draw.randint(1, 4)
            text[place:place] = text[place:place + width]
        found.add("".join(text))
    return found


def run(command, row, target, phase):
    args = command + [f"+test=throughput_row{row}", f"+throughput_slice={target}",
                      f"+phase={phase}", "+period_ns=0.909"]
    result = subprocess.run(args, capture_output=True, text=True, timeout=300)
    text = result.stdout + result.stderr
    lead = LEAD.search(text)
    move = MOVE.search(text)
    if lead is None or move is None:
        raise RuntimeError(f"no stall count from slice {target}, phase '{phase}':\n{text[-2000:]}")
    return int(lead.group(1)), int(move.group(1))


def main():
    parser = argparse.ArgumentParser(
        description="Run a throughput run of the testbench over many phases and list the worst, "
                    "for example: tb/phase_search.py --row 2 build/bench/obj/dtc_tb")
    parser.add_argument("--row", type=int, required=True)
    parser.add_argument("--random", type=int, default=100, help="random phases a slice")
    parser.add_argument("--period", type=int, default=3, help="longest period of the patterns")
    parser.add_argument("--longest", type=int, default=60, help="longest phase in beats")
    parser.add_argument("--refine", type=int, default=4, help="rounds of changes to the best phases")
    parser.add_argument("--start", default="", help="file with phases in quotes to start from")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("command", help="simulator command that runs the bench, quoted")
    options = parser.parse_args()
    command = shlex.split(options.command)

    print(f"phase_search: row {options.row}, patterns up to period {options.period} and "
          f"{options.random} random phases for each slice, {options.jobs} jobs", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for target in (2 * options.row, 2 * options.row + 1):
            phases = set(candidates(options.row, target, options.random, options.longest,
                                    options.period, options.seed * 10 + target))
            if options.start:
                phases |= set(re.findall(r"'([0-7]*)'", open(options.start).read()))
            draw = random.Random(options.seed * 10 + target)
            tried = {}
            for step in range(options.refine + 1):
                jobs = {pool.submit(run, command, options.row, target, phase): phase
                        for phase in phases if phase not in tried}
                for job in concurrent.futures.as_completed(jobs):
                    tried[jobs[job]] = job.result()
                    lead, move = tried[jobs[job]]
                    results.append((move, -len(jobs[job]), lead, target, jobs[job]))
                best = sorted((p for p in tried if tried[p][0] == 0),
                              key=lambda p: (tried[p][1], -len(p)), reverse=True)[:4]
                print(f"phase_search: slice {target}, {'sweep' if step == 0 else f'round {step}'}: "
                      f"{len(tried)} phases run, most stall cycles after a clean stream "
                      f"{tried[best[0]][1] if best else 0}", flush=True)
                phases = set()
                for phase in best:
                    phases |= variants(phase, target, 12, draw)

    # A phase that stalls before the move is a miss of its own, listed apart
    results.sort(reverse=True)
    clean = [r for r in results if r[2] == 0]
    print("phase_search: worst moves after a stream that kept one beat a cycle "
          "(stall cycles after the move, slice, phase)")
    for move, _, lead, target, phase in clean[:8]:
        print(f"  {move:3d}  slice {target}  '{phase}'")
    stalled = sorted((r for r in results if r[2] > 0), key=lambda r: (r[2], r[0]), reverse=True)
    print("phase_search: phases that stall before the move (stall cycles before, after, slice, phase)")
    for move, _, lead, target, phase in stalled[:8]:
        print(f"  {lead:3d}  {move:3d}  slice {target}  '{phase}'")
    print(f"phase_search: {sum(1 for r in clean if r[0] > 0)} of {len(clean)} clean phases lose "
          f"beats after the move; {len(stalled)} of {len(results)} phases stall before it")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift check

import argparse
import pathlib
import random
import shlex
import subprocess
import sys
import time

WALK = 64
WALK_ONE = 8
MARGIN = 32
BLOCKS = 8


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def read_chains(path):
    report = pathlib.Path(path)
    if not report.is_file():
        fail(f"no chain report {report}")
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "clock", "flops"]:
        fail(f"{report} has no chain header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{report} line {number} is not a chain: {line!r}")
        blocks = [name for name in fields[5].split(",") if name]
        chains[int(fields[0])] = (fields[1], int(fields[2]), blocks)
    return chains


# Work out each chain's length: the flops of the level and of its blocks
def chain_lengths(level, slice_report, top_report):
    slice_chains = read_chains(slice_report)
    if sorted(slice_chains) != list(range(16)):
        fail(f"{slice_report} holds chains {sorted(slice_chains)}, not 0 to 15")
    if level == "slice":
        return {chain: flops for chain, (_, flops, _) in slice_chains.items()}
    top_chains = read_chains(top_report)
    if sorted(top_chains) != list(range(17)):
        fail(f"{top_report} holds chains {sorted(top_chains)}, not 0 to 16")
    lengths = {}
    for chain, (clock, flops, blocks) in top_chains.items():
        expected = BLOCKS if chain < 16 else 0
        if len(blocks) != expected:
            fail(f"top chain {chain} passes {len(blocks)} slices, not {expected}")
        lengths[chain] = flops + (slice_chains[chain][1] * len(blocks) if blocks else 0)
    return lengths


# Make each chain's stream: a walking one, then a random vector longer than the chain
def streams(lengths, seed):
    generator = random.Random(seed)
    cycles = 2 * max(lengths.values()) + WALK + MARGIN
    result = {}
    for chain, length in lengths.items():
        walk = [0] * WALK
        walk[WALK_ONE] = 1
        rest = cycles - len(walk)
        result[chain] = walk + [generator.getrandbits(1) for _ in range(rest)]
    return cycles, result


def run(command, log_path, timeout):
    print(f"scan_shift: running {' '.join(command)}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift_tb:") or "error" in line.lower():
                    print(f"  {line.rstrip()}", flush=True)
                if time.monotonic() - start > timeout:
                    process.kill()
                    fail(f"the simulator ran past {timeout} s")
            process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulator ran past {timeout} s")
    print(f"scan_shift: simulation took {time.monotonic() - start:.0f} s, exit {process.returncode}")
    return process.returncode


# Find the delay and polarity that fit a chain's samples, if any
def measure(bits, stream):
    cycles = len(bits)
    for delay in range(1, cycles - WALK):
        polarity = None
        for cycle in range(delay, cycles):
            if bits[cycle] not in "01":
                break
            value = int(bits[cycle]) ^ stream[cycle - delay]
            if polarity is None:
                polarity = value
            elif value != polarity:
                break
        else:
            return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--sim", required=True, help="simulator command, file list and top follow")
    parser.add_argument("--four-state", action="store_true", help="flops start at X")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad-scan-en", action="store_true", help="change scan_en too close to an edge")
    parser.add_argument("--bad-shift-period", action="store_true", help="give one shift edge a core period")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        if not pathlib.Path(source).is_file():
            fail(f"no source {source}")

    lengths = chain_lengths(args.level, args.slice_chains, args.top_chains)
    chains = len(lengths)
    cycles, stimulus = streams(lengths, args.seed)
    print(f"scan_shift: {args.level}, {chains} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {cycles} cycles")

    # Write the stimulus and the file list
    stimulus_path = out / "stimulus.hex"
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            word = sum(stimulus[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:05x}\n")
    file_list = out / "sources.f"
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in args.sources))

    # Simulate
    samples_path = out / "samples.txt"
    samples_path.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", f"scan_shift_{args.level}_tb",
                                       f"+cycles={cycles}", f"+stimulus={stimulus_path}",
                                       f"+samples={samples_path}"]
    if args.bad_scan_en:
        command.append("+bad_scan_en")
    if args.bad_shift_period:
        command.append("+bad_shift_period")
    code = run(command, out / "sim.log", args.timeout)
    log = (out / "sim.log").read_text()
    if "scan_en changed" in log:
        fail("scan_en changed inside its multicycle window")
    if "shift edges" in log:
        fail("two shift edges fell inside the scan inputs' multicycle window")
    if code != 0:
        fail(f"the simulator ended with exit {code}, log in {out / 'sim.log'}")
    if "cycles shifted" not in log:
        fail("the testbench did not finish")

    # Read the samples
    if not samples_path.is_file():
        fail(f"no samples in {samples_path}")
    lines = samples_path.read_text().split()
    if len(lines) != cycles:
        fail(f"{len(lines)} samples, {cycles} expected")
    for number, line in enumerate(lines):
        if len(line) != chains or set(line) - set("01xz"):
            fail(f"sample {number} is not {chains} bits: {line!r}")

    # Compare each chain with its stream
    failed = []
    for chain in range(chains):
        length = lengths[chain]
        polarity = length % 2
        bits = [line[chains - 1 - chain] for line in lines]
        stream = stimulus[chain]
        early = sum(bit in "01" for bit in bits[:length]) if args.four_state else 0
        wrong = sum(bits[cycle] != str(stream[cycle - length] ^ polarity) for cycle in range(length, cycles))
        walk_cycle = length + WALK_ONE
        expected_walk = str(1 ^ polarity)
        walk_seen = [cycle for cycle in range(length, length + WALK) if bits[cycle] == expected_walk]
        sense = "inverted" if polarity else "true"
        if wrong == 0 and early == 0 and walk_seen == [walk_cycle]:
            print(f"scan_shift: chain {chain:2}: {length} flops, {sense}, walking one out at cycle "
                  f"{walk_cycle}, {cycles - length} bits compared: PASS")
            continue
        delay, measured = measure(bits, stream)
        found = (f"fits a length of {delay}, {'inverted' if measured else 'true'}"
                 if delay is not None else "fits no length")
        print(f"scan_shift: chain {chain:2}: {length} flops, {sense}: {wrong} bits wrong, {early} known "
              f"before the length, walking one at {walk_seen[:4]}; the output {found}: FAIL")
        failed.append(chain)

    if failed:
        print(f"scan_shift: chains {', '.join(map(str, failed))} failed")
        print("scan_shift: FAIL")
        sys.exit(1)
    print(f"scan_shift: {args.level}, all {chains} chains shift with their length and polarity")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Protocol model run"""

import argparse
import pathlib
import re
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def run(command, cwd, timeout=None):
    print("  $ " + " ".join(str(part) for part in command), flush=True)
    try:
        return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", type=pathlib.Path)
    parser.add_argument("--expect-error")
    parser.add_argument("--const", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    source = build / f"{args.name}.m"
    text = args.model.read_text()

    # resize the copy
    for setting in args.const:
        name, value = setting.split("=")
        text, count = re.subn(rf"^(\s*{name}:)\s*\d+;", rf"\g<1> {value};", text, flags=re.MULTILINE)
        if count != 1:
            fail(f"{args.name}: no constant {name} in {args.model}")
        print(f"{args.name}: {name} set to {value}", flush=True)
    source.write_text(text)

    # apply a planted fault to the copy
    if args.patch:
        print(f"{args.name}: planting {args.patch.name}", flush=True)
        result = run(["patch", "--quiet", "--no-backup-if-mismatch", str(source), str(args.patch.resolve())], build)
        if result.returncode != 0:
            fail(f"{args.name}: patch does not apply\n{result.stdout}{result.stderr}")

    # generate and compile the checker
    print(f"{args.name}: generating the checker", flush=True)
    result = run(["rumur", "--threads", str(args.threads), "--deadlock-detection", "stuttering",
                  "--output", f"{args.name}.c", source.name], build)
    if result.returncode != 0:
        fail(f"{args.name}: rumur failed\n{result.stderr}")
    print(f"{args.name}: compiling", flush=True)
    result = run(["cc", "-O2", "-mcx16", "-o", args.name, f"{args.name}.c", "-lpthread"], build)
    if result.returncode != 0:
        fail(f"{args.name}: compile failed\n{result.stderr}")

    # explore every state
    print(f"{args.name}: checking", flush=True)
    start = time.monotonic()
    result = run([f"./{args.name}"], build, timeout=args.timeout)
    seconds = time.monotonic() - start
    log = build / f"{args.name}.log"
    log.write_text(result.stdout + result.stderr)

    explored = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", result.stdout)
    if not explored:
        fail(f"{args.name}: no state count in {log}")
    states = int(explored.group(1))
    summary = f"{states} states, {explored.group(2)} rules fired, {seconds:.0f} s wall"

    found = re.search(r"(\d+) error\(s\) found", result.stdout)

    if args.expect_error is None:
        if "No error found" not in result.stdout or found or result.returncode != 0:
            fail(f"{args.name}: {summary}, see {log}")
        print(f"PASS {args.name}: {summary}", flush=True)
        return

    # a planted fault must give its counterexample
    message = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", result.stdout)
    if not found or not message:
        fail(f"{args.name}: the planted fault went unseen, {summary}, see {log}")
    if args.expect_error not in message.group(1):
        fail(f"{args.name}: unexpected error '{message.group(1).strip()}', see {log}")
    steps = result.stdout.count(" fired.")
    print(f"PASS {args.name}: counterexample '{message.group(1).strip()}' in {steps} steps, {summary}", flush=True)


if __name__ == "__main__":
    main()

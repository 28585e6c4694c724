#!/usr/bin/env python3
# Reset check

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time


def fail(message):
    print(f"reset_check: {message}")
    print("reset_check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--sim", required=True, help="simulator command, file list and top follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--rst-n-cycles", type=int, help="hold rst_n longer than the least 8 clk cycles")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        if not pathlib.Path(source).is_file():
            fail(f"no source {source}")
    file_list = out / "sources.f"
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in args.sources))
    print(f"reset_check: {args.level}, {len(args.sources)} sources, every flop and SRAM output from X")

    # Simulate, passing the bench's lines on as they come
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", f"reset_check_{args.level}_tb"]
    if args.rst_n_cycles:
        command.append(f"+rst_n_cycles={args.rst_n_cycles}")
    print(f"reset_check: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    log_path = out / "sim.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("reset_check_tb:") or "error" in line.lower():
                    print(f"  {line.rstrip()}", flush=True)
                if time.monotonic() - start > args.timeout:
                    process.kill()
                    fail(f"the simulator ran past {args.timeout} s")
            process.wait(timeout=max(1, args.timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulator ran past {args.timeout} s")
    print(f"reset_check: simulation took {time.monotonic() - start:.0f} s, exit {process.returncode}")
    if process.returncode != 0:
        fail(f"the simulator ended with exit {process.returncode}, log in {log_path}")

    # Judge the bench's result line
    text = log_path.read_text()
    result = re.search(r"^reset_check_tb: RESULT unknown_outputs=(\d+) unknown_registers=(\d+) "
                       r"wrong_registers=(\d+)$", text, re.M)
    if not result:
        fail(f"the testbench gave no result, log in {log_path}")
    outputs, registers, wrong = map(int, result.groups())
    read = len(re.findall(r"^reset_check_tb: register ", text, re.M))
    print(f"reset_check: {outputs} unknown control output samples, {registers} unknown registers, "
          f"{wrong} registers off their reset value, {read} registers read as specified")
    if args.level == "top" and read + registers + wrong != 28:
        fail(f"{read + registers + wrong} registers read, 28 expected")
    if outputs or registers or wrong:
        print("reset_check: FAIL")
        sys.exit(1)
    print("reset_check: PASS")


if __name__ == "__main__":
    main()

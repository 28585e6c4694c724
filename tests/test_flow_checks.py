#!/usr/bin/env python3
"""Layout stage checks against bad inputs."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases")

# Each case runs one stage of the slice on a bad input. The stage must stop
# before it saves, and its output must name the fault.
TESTS = [
    {
        "name": "unconstrained endpoint",
        "stage": "slice_floorplan",
        "saved": "2_floorplan",
        "sdc": "slice_unconstrained.sdc",
        "expect": ["idle"],
    },
    {
        "name": "constraint that matches nothing",
        "stage": "global_place",
        "saved": "3_1_gplace",
        "input": "2_scan",
        "sdc": "slice_unmatched.sdc",
        "expect": ["rsp_dta"],
    },
    {
        "name": "macro off its tracks",
        "stage": "scan_swap",
        "saved": "2_scan",
        "input": "2_floorplan",
        "damage": "slice_macro_off_track.tcl",
        "expect": ["macro check:", "pins off the tracks"],
    },
    {
        "name": "open supply pin",
        "stage": "global_place",
        "saved": "3_1_gplace",
        "input": "2_scan",
        "damage": "slice_open_supply.tcl",
        "expect": ["supply check:", "2 of"],
    },
]


def run_session(script, log, environ, strict=True):
    """Run one router session with the slice's settings; return code and output."""
    runner = os.environ.get("PNR_STAGE")
    if not runner:
        sys.exit("test_flow_checks: PNR_STAGE is not set (run through make test-flow-checks)")
    environ = dict(environ)
    if not strict:
        environ["PNR_STRICT"] = ""
    command = ("set -a && . flow/common.cfg && . flow/dtc_slice.cfg && set +a && "
               "%s %s %s 4" % (runner, script, log))
    result = subprocess.run(["bash", "-c", command], cwd=ROOT, env=environ,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run_case(case, build, out):
    folder = os.path.join(out, case["stage"] + "_" + case["name"].replace(" ", "_"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    environ = dict(os.environ, DESIGN_NAME="dtc_slice", BUILD_DIR=folder,
                   NETLIST=os.path.join(build, "synth.v"),
                   FLOW_SDC=os.path.join(CASES, case["sdc"]) if "sdc" in case else "constraints/dtc_slice_flow.sdc")
    if case["stage"] == "slice_floorplan":
        shutil.copy(os.path.join(build, "slice_pins.tcl"), folder)
    if "input" in case:
        environ["INPUT_DB"] = os.path.join(build, case["input"] + ".odb")

    if "damage" in case:
        damaged = os.path.join(folder, "damaged.odb")
        code, output = run_session(os.path.join(CASES, case["damage"]), os.path.join(folder, "damage.log"),
                                   dict(environ, DAMAGED_DB=damaged), strict=False)
        if code != 0 or not os.path.exists(damaged):
            return False, "the damage script failed:\n" + output[-2000:]
        for line in output.splitlines():
            if line.startswith("damage:"):
                print("  " + line)
        environ["INPUT_DB"] = damaged

    code, output = run_session(os.path.join("flow", case["stage"] + ".tcl"),
                               os.path.join(folder, case["stage"] + ".log"), environ)
    with open(os.path.join(folder, case["stage"] + ".out"), "w") as handle:
        handle.write(output)
    saved = os.path.exists(os.path.join(folder, case["saved"] + ".odb"))
    missing = [word for word in case["expect"] if word not in output]
    failure = [line for line in output.splitlines()
               if any(word in line for word in case["expect"]) or "ERROR" in line]
    for line in failure[:6]:
        print("  | " + line)
    if code == 0 or saved:
        return False, "the stage passed the bad input (exit %d, stage %s)" % (code, "saved" if saved else "not saved")
    if missing:
        return False, "the stage failed without naming the fault (%s missing)" % ", ".join(missing)
    return True, "the stage stopped (exit %d)" % code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the slice's build folder")
    parser.add_argument("--out", required=True, help="a scratch folder for the cases")
    args = parser.parse_args()

    passed = failed = 0
    for case in TESTS:
        print("case %s: stage %s" % (case["name"], case["stage"]), flush=True)
        ok, text = run_case(case, args.build, args.out)
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", case["name"], text), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

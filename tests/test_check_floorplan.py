#!/usr/bin/env python3
"""Floorplan check against a bad input."""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_tests  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(case):
    command = [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), "--level", "dtc_slice",
               "--def", os.path.join(CASES, case + ".def"),
               "--chains", os.path.join(CASES, case + "_chains.txt"), "--project", ROOT]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_bad_floorplan_fails():
    result = run_check("slice_bad_floorplan")
    failed = {line[6:28].strip() for line in result.stdout.splitlines() if line.startswith("FAIL")}
    expected = {"macro orientation", "pin side", "scan chain count"}
    assert result.returncode == 1, "the check passed a bad floorplan"
    assert failed == expected, "failed items %s, expected %s" % (sorted(failed), sorted(expected))


def main():
    return run_tests([test_bad_floorplan_fails])


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Band check against L2 pins west of the east third."""

import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from case_runner import run_tests  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
NORTH_BAND = "41.04"

# Places (DEF units) of the west pins and buffers, and east ones that mend them
MENDS = [("( 213008 ", "( 230016 "), ("( 215888 ", "( 232000 "), ("( 218900 ", "( 300012 ")]


def run_check(def_file, moves_file):
    command = [sys.executable, os.path.join(ROOT, "flow", "eco_band_check.py"), "--eco-def", def_file,
               "--moves", moves_file, "--lef"] + LEFS + ["--band", NORTH_BAND]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def failed_lines(result):
    return [line for line in result.stdout.splitlines() if line.startswith("band check: FAIL")]


def test_west_pins_fail():
    result = run_check(os.path.join(CASES, "eco_pins_west.def"), os.path.join(CASES, "eco_pins_west_moves.txt"))
    failed = failed_lines(result)
    print("\n".join("  " + line for line in failed))
    assert result.returncode == 1, "the check passed L2 pins west of the east third"
    assert any(line.startswith("band check: FAIL 2 l2_ pins west of x 219.365 um") for line in failed), \
        "no failure on the two west pins"
    assert any(line.startswith("band check: FAIL 3 cells of l2_ pins west of x 219.365 um") for line in failed), \
        "no failure on the three west port buffers"
    assert len(failed) == 2, "failed on %d items, expected 2" % len(failed)


def test_mended_pins_pass():
    text = open(os.path.join(CASES, "eco_pins_west.def")).read()
    for west, east in MENDS:
        assert west in text, "the case has no place %s" % west.strip("( ")
        text = text.replace(west, east)
    with tempfile.TemporaryDirectory() as folder:
        mended = os.path.join(folder, "eco_pins_east.def")
        with open(mended, "w") as out:
            out.write(text)
        result = run_check(mended, os.path.join(CASES, "eco_pins_west_moves.txt"))
    assert result.returncode == 0, "the check failed the mended case: %s" % "; ".join(failed_lines(result))
    assert "band check: every l2_ pin and its cells in the east third" in result.stdout, "no pass line"


def main():
    missing = [path for path in LEFS if not os.path.exists(path)]
    if missing:
        print("FAIL  inputs: %s is missing" % missing[0])
        return 1
    return run_tests([test_west_pins_fail, test_mended_pins_pass])


if __name__ == "__main__":
    sys.exit(main())

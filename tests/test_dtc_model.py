# Reference model checks

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import dtc_model  # noqa: E402

BAD_MAPPING = os.path.join(HERE, "cases", "set_from_low_tile_bits.py")


def quiet(_line):
    pass


def test_mapping_reaches_every_set():
    assert dtc_model.check_mapping(report=quiet) == 0


def test_bad_mapping_is_caught():
    messages = []
    mapping = dtc_model.load_mapping(BAD_MAPPING)
    assert dtc_model.check_mapping(mapping, report=messages.append) > 0
    assert any("never reached" in line for line in messages)


def test_footprint_table():
    assert dtc_model.check_footprint(report=quiet) == 0


def test_fill_then_evict_is_identity():
    assert dtc_model.check_conversion(report=quiet) == 0


def test_rate_change_keeps_one_region():
    assert dtc_model.check_rate_region(report=quiet) == 0


def test_flush_invalidates_and_disabled_surface_is_served():
    assert dtc_model.check_flush_and_registers(report=quiet) == 0


def test_cache_against_write_through():
    for lines in (40, 52, 64):
        assert dtc_model.check_cache(seed=lines, count=2000, lines=lines, report=quiet) == 0


if __name__ == "__main__":
    failed = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError:
            print(f"FAIL {test.__name__}")
            failed += 1
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

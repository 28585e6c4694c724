#!/usr/bin/env python3
"""Hand-off check and manifest."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_figures import blocks, figures  # noqa: E402

# Nominal supply of each corner's Liberty (V)
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_pins(text, name):
    """Return the signal pins of the macro, or fail."""
    if not re.search(r"^MACRO %s\s*$" % re.escape(name), text, re.M):
        raise ValueError("no MACRO %s" % name)
    if not re.search(r"^END %s\s*$" % re.escape(name), text, re.M) or not re.search(r"^END LIBRARY", text, re.M):
        raise ValueError("the macro or the library does not end")
    pins = set()
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", body):
            pins.add(pin)
    if not pins:
        raise ValueError("no signal pins")
    return pins


def check_lef(path, name, expected):
    pins = lef_pins(read(path), name)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", read(path))
    return "%d signal pins, %s x %s um" % (len(pins), size.group(1), size.group(2)), pins


def minimum_periods(text):
    """Return {clock pin: longest minimum period} of the cell's clock pins."""
    periods = {}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            if re.search(r"timing_type\s*:\s*\"?minimum_period\b", timing):
                values = re.findall(r"values\s*\(\s*\"([-\d.eE]+)", timing)
                if values:
                    periods[pin] = max(periods.get(pin, 0.0), *(float(value) for value in values))
    return periods


def check_liberty(path, name, corner, pins, clocks):
    text = read(path)
    if not re.search(r"library\s*\(\s*\"?%s_%s\"?\s*\)" % (re.escape(name), corner), text):
        raise ValueError("no library %s_%s" % (name, corner))
    if not re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text):
        raise ValueError("no cell %s" % name)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNER_VOLTAGE[corner]) > 1e-3:
        raise ValueError("nominal voltage %s, not the %s corner's %.2f V"
                         % (voltage.group(1) if voltage else "missing", corner, CORNER_VOLTAGE[corner]))
    found = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    if found != pins:
        raise ValueError("%d pins, %d of the LEF's missing, %d not in the LEF"
                         % (len(found), len(pins - found), len(found - pins)))
    _, kinds = figures(path)
    outputs = [high for _, _, high in kinds["rising_edge"]]
    if not outputs:
        raise ValueError("no clock-to-output arc")
    periods = minimum_periods(text)
    for clock, period in periods.items():
        if clock in clocks and period > clocks[clock]:
            raise ValueError("minimum period of %s %.1f ps, over its period of %.1f ps" % (clock, period, clocks[clock]))
    shown = ", ".join("%s %.1f ps" % item for item in sorted(periods.items())) or "none"
    return ("%s V, %d pins, clock-to-output up to %.1f ps, minimum period %s"
            % (voltage.group(1), len(found), max(outputs), shown), max(outputs))


def check_verilog(path, name, pins):
    text = read(path)
    module = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(name), text, re.M | re.S)
    if not module:
        raise ValueError("no module %s" % name)
    if not re.search(r"^endmodule", text[module.end():], re.M):
        raise ValueError("the module does not end")
    ports = set()
    body = text[module.end():text.find("endmodule", module.end())]
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?([^;]+);", body, re.M):
        for port in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width.split(":"))
                ports.update("%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    if ports != pins:
        raise ValueError("%d ports, %d of the LEF's pins missing, %d not in the LEF"
                         % (len(ports), len(pins - ports), len(ports - pins)))
    cells = len(re.findall(r"^\s*[^\s(]+\s+(?:\\\S+|[^\s(]+)\s*\(\.", body, re.M))
    return "%d ports, %d instances" % (len(ports), cells)


def check_spef(path, name):
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    if not re.search(r'^\*DESIGN "%s"' % re.escape(name), head, re.M):
        raise ValueError("no *DESIGN \"%s\"" % name)
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
    if not nets:
        raise ValueError("no *D_NET")
    return "%d nets" % nets


def check_sdc(path, name, clocks):
    text = read(path)
    if not re.search(r"^current_design %s\s*$" % re.escape(name), text, re.M):
        raise ValueError("no current_design %s" % name)
    for clock in clocks:
        if not re.search(r"^create_clock -name %s " % clock, text, re.M):
            raise ValueError("no clock %s" % clock)
    inputs = len(re.findall(r"^set_input_delay", text, re.M))
    outputs = len(re.findall(r"^set_output_delay", text, re.M))
    if not inputs or not outputs:
        raise ValueError("%d input and %d output delays" % (inputs, outputs))
    return "clocks %s, %d input and %d output delay lines" % (", ".join(clocks), inputs, outputs)


def check_gds(path, name, instances):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise ValueError("top cells %s, not %s" % (tops, name))
    top = layout.top_cell()
    counts = []
    for child, expected in instances.items():
        index = layout.cell_by_name(child)
        if index is None:
            raise ValueError("no cell %s" % child)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)
        if placed != expected:
            raise ValueError("%s placed %d times, not %d" % (child, placed, expected))
        counts.append("%s placed %d times" % (child, placed))
    box = top.dbbox()
    return ", ".join(["%.3f x %.3f um" % (box.width(), box.height())] + counts)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--top", default="dtc")
    parser.add_argument("--slice", default="dtc_slice")
    parser.add_argument("--slices", type=int, default=8, help="slices placed in the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk=909", "pclk=10000"],
                        help="clock ports and their periods (ps), as NAME=PERIOD")
    parser.add_argument("--header", action="append", default=[], help="line for the manifest's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top, piece = args.top, args.slice
    periods = {}
    for item in args.clocks:
        clock, _, period = item.partition("=")
        periods[clock] = float(period) if period else float("inf")
    failures = []
    notes = {}

    def run(name, check, *values):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("%s: missing or empty" % name)
            print("handoff: FAIL %s: missing or empty" % name)
            return None
        try:
            result = check(path, *values)
        except (ValueError, OSError, RuntimeError) as error:
            failures.append("%s: %s" % (name, error))
            print("handoff: FAIL %s: %s" % (name, error))
            return None
        text, value = result if isinstance(result, tuple) else (result, None)
        notes[name] = text
        print("handoff: %s: %s" % (name, text))
        return value

    # Check the abstracts first: their pins are what the others must match
    top_pins = run("%s.lef" % top, check_lef, top, None) or set()
    slice_pins = run("%s.lef" % piece, check_lef, piece, None) or set()

    # Check the timing views, and that each was written at its own corner
    for name, pins in ((top, top_pins), (piece, slice_pins)):
        delays = {}
        for corner in args.corners:
            delays[corner] = run("%s_%s.lib" % (name, corner), check_liberty, name, corner, pins, periods)
        ordered = [delays[corner] for corner in ("SS", "TT", "FF") if delays.get(corner) is not None]
        if len(ordered) == 3 and not ordered[0] > ordered[1] > ordered[2]:
            failures.append("%s: clock-to-output does not fall from SS to TT to FF (%s)" % (name, ordered))
            print("handoff: FAIL %s: clock-to-output does not fall from SS to TT to FF" % name)

    # Check the netlist, parasitics, constraints and layouts
    run("%s.v" % top, check_verilog, top, top_pins)
    for corner in args.corners:
        run("%s_%s.spef" % (top, corner), check_spef, top)
    for mode in args.modes:
        run("%s_%s.sdc" % (top, mode), check_sdc, top, list(periods))
    run("%s.gds" % top, check_gds, top, {piece: args.slices})
    run("%s.gds" % piece, check_gds, piece, {})

    # List every file with its size and sum
    names = sorted(name for name in os.listdir(args.dir)
                   if os.path.isfile(os.path.join(args.dir, name)) and name != os.path.basename(args.out))
    lines = ["# %s" % line for line in args.header]
    lines.append("# file size (bytes) md5 check")
    for name in names:
        path = os.path.join(args.dir, name)
        lines.append("%s %d %s %s" % (name, os.path.getsize(path), md5(path), notes.get(name, "")))
    if failures:
        print("handoff: FAIL %d checks failed, no manifest written:" % len(failures))
        for failure in failures:
            print("  %s" % failure)
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff: %d files checked and listed in %s" % (len(names), args.out))


if __name__ == "__main__":
    main()

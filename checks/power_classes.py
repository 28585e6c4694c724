#!/usr/bin/env python3
"""Power of one activity window by cell class, from a per-instance power report."""

import argparse
import collections
import re
import sys

BUFFERS = ("BUF", "HB")
PORT_GROUPS = ("dt_req", "dt_rsp", "l2_rdata", "l2_wr", "l2_rreq", "apb", "scan")


class ReportError(Exception):
    pass


def read_netlist(path):
    """Cells, drivers and buffer inputs of the top's flat netlist."""
    text = open(path).read()
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?(\w+)", text, re.M))
    cells = {}
    driver = {}
    buffer_input = {}
    slice_nets = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        cells[instance] = cell
        if cell == "dtc_slice":
            slice_nets.update(word.lstrip("\\") for word in re.findall(r"[^\s,(){}]+", body) if not word.startswith("."))
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\?[^\s\)]+(?:\s*\[\d+\])?)\s*\)", body):
            net = net.replace(" ", "").lstrip("\\")
            if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"):
                driver[net] = instance
            if pin == "A" and cell.startswith(BUFFERS):
                buffer_input[instance] = net
    if not cells:
        raise ReportError("no cells read from %s" % path)
    return ports, cells, driver, buffer_input, slice_nets


def read_report(path):
    """Internal, switching, leakage and total power of each instance, in watts."""
    powers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            continue
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            continue
        powers[words[4].replace("\\", "")] = values
    if not powers:
        raise ReportError("no instance lines in %s" % path)
    return powers


def cell_class(name, cell):
    if re.fullmatch(r"g_slice\[\d+\]\.u_slice", name):
        return "slices, SRAMs included"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("input"):
        return "input buffers"
    if name.startswith("output"):
        return "output buffers"
    if "clkbuf" in name or "clkload" in name:
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flops and latches"
    if cell.startswith(("TAP", "DECAP", "FILL")):
        return "taps, decaps and fill"
    if cell.startswith(BUFFERS):
        return "repair buffers"
    return "logic"


def source(instance, ports, cells, driver, buffer_input, slice_nets):
    """What drives a chain of buffers: a port group or the first other cell."""
    for _ in range(64):
        net = buffer_input.get(instance)
        if net is None:
            return "?"
        if net not in driver:
            base = re.sub(r"\[\d+\]$", "", net)
            if base in ports:
                for group in PORT_GROUPS:
                    if base.startswith(group):
                        return "%s inputs" % group
                return "other inputs"
            return "slice outputs" if net in slice_nets else "undriven net"
        instance = driver[net]
        if not cells[instance].startswith(BUFFERS):
            return "%s outputs" % re.sub(r"_ASAP7_75t_\w+$", "", cells[instance])
    return "chain over 64 buffers"


def table(title, rows):
    print(title)
    print("  %-28s %7s %9s %9s %9s %9s" % ("class", "cells", "int mW", "switch mW", "leak mW", "total mW"))
    for key, (count, values) in sorted(rows.items(), key=lambda item: -item[1][1][3]):
        print("  %-28s %7d %9.3f %9.3f %9.3f %9.3f" % ((key, count) + tuple(value * 1e3 for value in values)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="report_power -instances of the window")
    parser.add_argument("--top-netlist", required=True)
    args = parser.parse_args()

    try:
        ports, cells, driver, buffer_input, slice_nets = read_netlist(args.top_netlist)
        powers = read_report(args.instances)
        classes = collections.defaultdict(lambda: [0, [0.0] * 4])
        holds = collections.defaultdict(lambda: [0, [0.0] * 4])
        missing = 0
        for name, cell in cells.items():
            if name not in powers:
                missing += 1
                continue
            key = cell_class(name, cell)
            classes[key][0] += 1
            classes[key][1] = [a + b for a, b in zip(classes[key][1], powers[name])]
            if key == "hold buffers":
                origin = source(name, ports, cells, driver, buffer_input, slice_nets)
                holds[origin][0] += 1
                holds[origin][1] = [a + b for a, b in zip(holds[origin][1], powers[name])]
        if missing:
            raise ReportError("%d top cells have no line in %s" % (missing, args.instances))
        slices = [name for name, cell in cells.items() if cell == "dtc_slice"]
        if len(slices) != 8:
            raise ReportError("found %d slices, not 8" % len(slices))
    except (OSError, ReportError) as error:
        print("power classes: %s" % error)
        return 1

    table("power classes: %s, top cells by class (the slices whole)" % args.instances, classes)
    table("power classes: hold buffers by what drives their chain", holds)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Slice pin placement."""

import argparse
import math
import re
import sys

# Interfaces from north to south along the spine edge
# The response pins stand lowest, just above the SRAM row, because the
# response registers take the read data of all four SRAMs in one cycle.
GROUPS = [
    ("request", re.compile(r"req_")),
    ("l2 read", re.compile(r"l2_(rreq|rdata)")),
    ("l2 write", re.compile(r"l2_wr_")),
    ("response", re.compile(r"rsp_")),
    ("control", re.compile(r"(clk|rst_n|wake|flush_req|flush_done|idle|scan_)")),
]

# Horizontal tracks of the kit (um): M4 on a plain pitch, M2 between the rails
M4_OFFSET, M4_PITCH = 0.012, 0.048
M2_ROW = 0.27
M2_IN_ROW = (0.045, 0.081, 0.117, 0.153, 0.189, 0.225)
PIN_DEPTH = 0.5
PIN_WIDTH = {"M2": 0.018, "M4": 0.024}
GROUP_GAP = 2.0
EDGE_MARGIN = 1.0


def read_ports(netlist, top):
    """Return the module's ports as bit names, in the order declared."""
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("slice_pins: module %s not found in %s" % (top, netlist))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports.append("%s[%d]" % (name, bit))
            else:
                ports.append(name)
    return ports


def group_ports(ports):
    groups = {name: [] for name, _ in GROUPS}
    for port in ports:
        for name, pattern in GROUPS:
            if pattern.match(port):
                groups[name].append(port)
                break
        else:
            sys.exit("slice_pins: port %s belongs to no interface" % port)
    return groups


def tracks(layer, low, high):
    if layer == "M4":
        first = math.ceil((low - M4_OFFSET) / M4_PITCH)
        last = math.floor((high - M4_OFFSET) / M4_PITCH)
        return [round(M4_OFFSET + k * M4_PITCH, 4) for k in range(first, last + 1)]
    found = []
    for row in range(int(low // M2_ROW), int(high // M2_ROW) + 1):
        for offset in M2_IN_ROW:
            y = round(row * M2_ROW + offset, 4)
            if low <= y <= high:
                found.append(y)
    return found


def spread(count, candidates):
    """Pick count tracks, evenly spaced over the candidates, north first."""
    if count > len(candidates):
        return None
    step = len(candidates) / count
    return [candidates[len(candidates) - 1 - int(i * step + step / 2)] for i in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dtc_slice")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--low", type=float, required=True, help="lowest pin place (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    groups = group_ports(ports)
    total = len(ports)
    room = args.height - EDGE_MARGIN - args.low - GROUP_GAP * (len(GROUPS) - 1)
    print("slice_pins: %d ports on the east edge, y %.1f to %.1f um" % (total, args.low, args.height - EDGE_MARGIN))

    lines = []
    top_y = args.height - EDGE_MARGIN
    for name, _ in GROUPS:
        members = groups[name]
        span = room * len(members) / total
        low, high = top_y - span, top_y
        upper = members[0::2]
        lower = members[1::2]
        places = {"M4": spread(len(upper), tracks("M4", low, high)),
                  "M2": spread(len(lower), tracks("M2", low, high))}
        for layer, bits in (("M4", upper), ("M2", lower)):
            if places[layer] is None:
                sys.exit("slice_pins: %s has no room for %d pins on %s" % (name, len(bits), layer))
            for port, y in zip(bits, places[layer]):
                x = args.width - PIN_DEPTH / 2
                lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}"
                             % (port, layer, x, y, PIN_DEPTH, PIN_WIDTH[layer]))
        print("slice_pins: %-8s %4d pins, y %.1f to %.1f um" % (name, len(members), low, high))
        top_y = low - GROUP_GAP

    with open(args.out, "w") as out:
        out.write("# Slice pins, written by flow/slice_pins.py\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

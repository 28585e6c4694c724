#!/usr/bin/env python3
"""Top pin placement."""

import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from slice_pins import read_ports  # noqa: E402

# South edge, west to east: request, clocks and control, APB, response
SOUTH = [
    ("depth-test request", re.compile(r"dt_req_")),
    ("control", re.compile(r"(clk|rst_n|pclk|presetn|scan_)")),
    ("apb", re.compile(r"apb_")),
    ("depth-test response", re.compile(r"dt_rsp_")),
]
# North edge above the spine, west to east
NORTH = [
    ("l2 read request", re.compile(r"l2_rreq_")),
    ("l2 read data", re.compile(r"l2_rdata_")),
    ("l2 write", re.compile(r"l2_wr_")),
]

# Vertical tracks of the kit (um)
TRACKS = {"M5": (0.012, 0.048), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M5": 0.024, "M7": 0.032}
PIN_DEPTH = 0.5
GROUP_GAP = 2.0
EDGE_MARGIN = 2.0
# Width of the south pins (um), centred on the spine, which takes requests and gives responses
SOUTH_SPAN = 200.0
HANDSHAKE = re.compile(r".*_(valid|ready|last)$")


def tracks(layer, low, high):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [round(offset + k * pitch, 4) for k in range(first, last + 1)]


def spread(count, candidates):
    """Pick count tracks, evenly spaced over the candidates, west first."""
    if count > len(candidates):
        return None
    step = len(candidates) / count
    return [candidates[int(i * step + step / 2)] for i in range(count)]


def place_edge(groups, ports, low, high, y, edge):
    members = {name: [p for p in ports if pattern.match(p)] for name, pattern in groups}
    total = sum(len(m) for m in members.values())
    room = high - low - GROUP_GAP * (len(groups) - 1)
    lines = []
    x = low
    for name, _ in groups:
        bits = members[name]
        # Put the handshake pins in the middle of the group
        # Their registers steer the whole group's bits, so the middle keeps every load close.
        handshake = [p for p in bits if HANDSHAKE.match(p)]
        rest = [p for p in bits if not HANDSHAKE.match(p)]
        bits = rest[:len(rest) // 2] + handshake + rest[len(rest) // 2:]
        span = room * len(bits) / total
        for layer, share in (("M5", bits[0::2]), ("M7", bits[1::2])):
            places = spread(len(share), tracks(layer, x, x + span))
            if places is None:
                sys.exit("top_pins: %s has no room for %d pins on %s" % (name, len(share), layer))
            for port, px in zip(share, places):
                lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}"
                             % (port, layer, px, y, PIN_WIDTH[layer], PIN_DEPTH))
        print("top_pins: %-18s %4d pins on the %s edge, x %.1f to %.1f um" % (name, len(bits), edge, x, x + span))
        x += span + GROUP_GAP
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dtc")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--spine", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    placed = [p for p in ports if any(pattern.match(p) for _, pattern in SOUTH + NORTH)]
    if len(placed) != len(ports):
        missing = sorted(set(ports) - set(placed))
        sys.exit("top_pins: ports on no edge: %s" % " ".join(missing[:10]))

    south = [p for p in ports if any(pattern.match(p) for _, pattern in SOUTH)]
    north = [p for p in ports if any(pattern.match(p) for _, pattern in NORTH)]
    spine_west = (args.width - args.spine) / 2
    south_low = max(EDGE_MARGIN, (args.width - SOUTH_SPAN) / 2)
    south_high = min(args.width - EDGE_MARGIN, (args.width + SOUTH_SPAN) / 2)
    lines = place_edge(SOUTH, south, south_low, south_high, PIN_DEPTH / 2, "south")
    lines += place_edge(NORTH, north, spine_west + EDGE_MARGIN, spine_west + args.spine - EDGE_MARGIN,
                        args.height - PIN_DEPTH / 2, "north")

    with open(args.out, "w") as out:
        out.write("# Top pins, written by flow/top_pins.py\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

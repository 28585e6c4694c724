#!/usr/bin/env python3
# Scan chain with one flop left out

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()

    # Index the cells' single-net pins
    cells = []
    loads = {}
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((len(cells) - 1, pin))

    # Follow a net through buffers to the scan input of a flop
    def next_flop(net):
        for _ in range(16):
            step = None
            for index, pin in loads.get(net, []):
                master = cells[index][0].group(1)
                if master.startswith("SDFH") and pin == "SI":
                    return index
                if re.match(r"(BUF|HB)", master) and pin == "A":
                    step = cells[index][1]["Y"]
            if step is None:
                break
            net = step
        sys.exit(f"scan_skip_flop: no flop found after net {net}")

    first = next_flop(f"scan_in[{args.chain}]")
    second = next_flop(cells[first][1]["QN"])

    # Feed the second flop from the first one's scan input
    match, pins = cells[second]
    statement = match.group(0)
    damaged = statement.replace(f".SI({pins['SI']})", f".SI({cells[first][1]['SI']})", 1)
    text = text[:match.start()] + damaged + text[match.end():]
    pathlib.Path(args.out).write_text(text)
    print(f"scan_skip_flop: chain {args.chain} now skips {cells[first][0].group(2)}, "
          f"{match.group(2)} takes its scan input")


if __name__ == "__main__":
    main()

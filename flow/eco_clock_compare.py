#!/usr/bin/env python3
"""Clock tree comparison of the base and the ECO."""

import argparse
import re
import sys


def read_record(path):
    cells, sinks, nets, latency, skew = {}, set(), set(), {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell":
                cells[words[1]] = tuple(words[2:])
            elif words[0] == "sink":
                sinks.add((words[1], words[2]))
            elif words[0] == "net":
                nets.add(words[1])
            elif words[0] == "latency":
                latency[words[1]] = [int(words[2])] + [float(value) for value in words[3:6]]
            elif words[0] == "skew":
                skew[words[1]] = float(words[2])
            else:
                sys.exit("clock compare: unknown line in %s: %s" % (path, line.strip()))
    if not cells or not sinks or not latency:
        sys.exit("clock compare: %s holds no tree" % path)
    return cells, sinks, nets, latency, skew


def net_routes(path, names):
    """Return {net: its DEF statement, wires included} for the named nets."""
    wanted = {name.replace("\\", "") for name in names}
    routes = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    routes[current] = []
            if current:
                routes[current].append(line.strip())
    return {name: "\n".join(lines) for name, lines in routes.items()}


def differences(label, base, eco, lines):
    only_base = sorted(set(base) - set(eco))
    only_eco = sorted(set(eco) - set(base))
    changed = sorted(key for key in set(base) & set(eco) if base[key] != eco[key]) if isinstance(base, dict) else []
    lines.append("%-30s base %7d  eco %7d  only base %5d  only eco %5d  changed %5d"
                 % (label, len(base), len(eco), len(only_base), len(only_eco), len(changed)))
    for key in (only_base + only_eco + changed)[:10]:
        lines.append("  differs: %s" % (key,))
    return len(only_base) + len(only_eco) + len(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=2, required=True, metavar=("SS", "FF"), help="the base's records")
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SS", "FF"), help="the ECO's records")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = [read_record(path) for path in args.base]
    eco = [read_record(path) for path in args.eco]
    lines = ["Clock trees of the base (%s) and the ECO (%s)" % (args.base_def, args.eco_def), ""]

    # Compare cells with their places, sinks with their nets, and the nets' wires
    faults = differences("cells (master, place)", base[0][0], eco[0][0], lines)
    faults += differences("sinks (pin, net)", {sink: 1 for sink in base[0][1]}, {sink: 1 for sink in eco[0][1]}, lines)
    base_routes = net_routes(args.base_def, base[0][2])
    eco_routes = net_routes(args.eco_def, eco[0][2])
    if len(base_routes) != len(base[0][2]):
        sys.exit("clock compare: %d of %d clock nets found in %s" % (len(base_routes), len(base[0][2]), args.base_def))
    faults += differences("nets (wires)", base_routes, eco_routes, lines)

    # Put the corners' figures side by side
    lines += ["", "%-6s %-5s %-22s %10s %10s %8s" % ("corner", "clock", "figure (ps)", "base", "eco", "change")]
    for corner, base_record, eco_record in (("SS", base[0], eco[0]), ("FF", base[1], eco[1])):
        for clock in sorted(base_record[3]):
            names = ("sinks", "latency min", "latency mean", "latency max")
            for name, before, after in zip(names, base_record[3][clock], eco_record[3][clock]):
                lines.append("%-6s %-5s %-22s %10.1f %10.1f %8.1f" % (corner, clock, name, before, after, after - before))
            before, after = base_record[4][clock], eco_record[4][clock]
            lines.append("%-6s %-5s %-22s %10.1f %10.1f %8.1f" % (corner, clock, "setup skew", before, after,
                                                                   after - before))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit("clock compare: the trees differ in %d places" % faults)
    print("clock compare: cells, places, sinks and wires of the clock trees are unchanged")


if __name__ == "__main__":
    main()

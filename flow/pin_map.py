#!/usr/bin/env python3
"""Pin map of a routed level."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_pins(path):
    """Return the die (um) and the signal pins as (name, direction, layer, x, y)."""
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if die is None:
                found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) for value in found.groups()]
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            found = PIN.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                rest = found.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", rest)
                use = re.search(r"USE\s+(\w+)", rest)
                current = {"name": name, "direction": direction.group(1).lower() if direction else "?",
                           "special": "SPECIAL" in rest or (use and use.group(1) in ("POWER", "GROUND")),
                           "layer": None, "place": None}
                pins.append(current)
            if current is None:
                continue
            found = LAYER.search(line)
            if found and current["layer"] is None:
                current["layer"] = found.group(1)
            found = PLACE.search(line)
            if found:
                current["place"] = (int(found.group(1)), int(found.group(2)))
    if units is None or die is None or not inside:
        sys.exit("pin_map: no units, die area or PINS section in %s" % path)
    signal = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["place"] is None or pin["layer"] is None:
            sys.exit("pin_map: pin %s has no place or layer in %s" % (pin["name"], path))
        x, y = (value / units for value in pin["place"])
        signal.append((pin["name"], pin["direction"], pin["layer"], x, y))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, signal


def edge_of(x, y, width, height):
    """Name the die edge nearest a pin."""
    gaps = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(gaps, key=gaps.get)


def group_pins(width, height, pins):
    """Gather the bits of each port into one row of the map."""
    groups = {}
    for name, direction, layer, x, y in pins:
        found = BIT.match(name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        edge = edge_of(x, y, width, height)
        along = x if edge in ("south", "north") else y
        entry = groups.setdefault((base, edge), {"direction": direction, "bits": [], "layers": set(), "along": []})
        if bit is not None:
            entry["bits"].append(bit)
        entry["layers"].add(layer)
        entry["along"].append(along)
    rows = []
    for (base, edge), entry in groups.items():
        bits = sorted(entry["bits"])
        if bits:
            port = "%s[%d:%d]" % (base, bits[-1], bits[0])
            if len(bits) != bits[-1] - bits[0] + 1:
                port += " (some bits)"
            count = len(bits)
        else:
            port = base
            count = len(entry["along"])
        rows.append((edge, min(entry["along"]), max(entry["along"]), port, entry["direction"],
                     count, ", ".join(sorted(entry["layers"]))))
    order = {"south": 0, "west": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[3]))
    return rows


def table(rows, source, target):
    """Write the rows as a reStructuredText table under a note of their origin."""
    header = ("port", "dir", "pins", "edge", "layers", "from (um)", "to (um)")
    cells = [[("``%s``" % port), direction, str(count), edge, layers, "%.3f" % low, "%.3f" % high]
             for edge, low, high, port, direction, count, layers in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in cells)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Written by ``make %s`` with ``flow/pin_map.py`` from ``%s``. Do not edit it by hand." % (target, source),
             "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read_chains(path):
    """Return {chain: (clock, flops, blocks)} from a level's scan chain report."""
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        sys.exit("pin_map: %s is no scan chain report" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit("pin_map: %s line %d is not a chain: %r" % (path, number, line))
        chains[int(fields[0])] = (fields[1], int(fields[2]), [name for name in fields[5].split(",") if name])
    return chains


def chain_table(top_report, slice_report, target):
    """Tabulate each top chain with its flops in the spine and in the slices it passes."""
    top = read_chains(top_report)
    slices = read_chains(slice_report)
    header = ("chain", "clock", "spine flops", "slices", "flops in all", "scan_out")
    cells = []
    for chain in sorted(top):
        clock, flops, blocks = top[chain]
        if blocks and chain not in slices:
            sys.exit("pin_map: top chain %d passes slices, which have no chain %d" % (chain, chain))
        total = flops + (slices[chain][1] * len(blocks) if blocks else 0)
        cells.append([str(chain), "``%s``" % clock, "{:,}".format(flops), str(len(blocks)), "{:,}".format(total),
                      "inverted" if total % 2 else "true"])
    widths = [max(len(header[column]), *(len(row[column]) for row in cells)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Written by ``make %s`` with ``flow/pin_map.py`` from ``%s`` and ``%s``. Do not edit it by hand."
             % (target, top_report, slice_report), "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n", len(cells)


def clusters(values, gap):
    """Split sorted values where two neighbours lie more than gap apart."""
    groups = []
    for value in sorted(set(values)):
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def spaced(centres):
    """Write centres as a range with its step when they are evenly spaced."""
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(centres) > 2 and len(steps) == 1:
        return "%.2f to %.2f, every %.2f" % (centres[0], centres[-1], steps.pop())
    return ", ".join("%.2f" % centre for centre in centres)


def feed_table(toml, pad, target):
    """Tabulate the bumps of each rail from the feed points of a sign-off configuration."""
    with open(toml) as handle:
        text = handle.read()
    header = ("rail", "bumps", "feed points", "columns, x (um)", "rows, y (um)")
    cells = []
    for rail in ("VDD", "VSS"):
        found = re.search(r"^sources\.%s\s*=\s*\[(.*)\]\s*$" % rail, text, re.M)
        if not found:
            sys.exit("pin_map: no sources.%s in %s" % (rail, toml))
        points = [(float(x), float(y)) for x, y in
                  re.findall(r'\[\s*"M9"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', found.group(1))]
        if not points:
            sys.exit("pin_map: sources.%s in %s holds no M9 point" % (rail, toml))
        columns = [sum(group) / len(group) for group in clusters([x for x, _ in points], pad)]
        rows = [(group[0] + group[-1]) / 2 for group in clusters([y for _, y in points], pad / 4)]
        cells.append([rail, str(len(columns) * len(rows)), "{:,}".format(len(points)), spaced(columns), spaced(rows)])
    widths = [max(len(header[column]), *(len(row[column]) for row in cells)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Written by ``make %s`` with ``flow/pin_map.py`` from the feed points in ``%s``. Do not edit it by hand."
             % (target, toml), "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def replace_block(path, name, text):
    """Put text between the document's begin and end markers of the named map."""
    begin = ".. begin %s" % name
    end = ".. end %s" % name
    with open(path) as handle:
        document = handle.read()
    pattern = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(end) + r"\n", re.S)
    if len(pattern.findall(document)) != 1:
        sys.exit("pin_map: %s has not exactly one '%s' ... '%s' block" % (path, begin, end))
    document = pattern.sub(lambda _: "%s\n\n%s\n%s\n" % (begin, text, end), document)
    with open(path, "w") as handle:
        handle.write(document)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--target", required=True, help="make target that writes the map, named in its note")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--doc", help="document whose block of this name takes the table")
    parser.add_argument("--name", help="name of the block in the document, such as 'pin map base'")
    parser.add_argument("--expect", type=int, help="number of signal pins that the level must have")
    parser.add_argument("--chains", help="the level's scan chain report, for a table of the chains")
    parser.add_argument("--slice-chains", help="the slice's scan chain report")
    parser.add_argument("--chains-name", help="name of the chains' block in the document")
    parser.add_argument("--sources", help="sign-off configuration with the bump feed points, for a table of the bumps")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size (um)")
    parser.add_argument("--sources-name", help="name of the bumps' block in the document")
    args = parser.parse_args()

    width, height, pins = read_pins(args.def_file)
    if not pins:
        sys.exit("pin_map: no signal pins in %s" % args.def_file)
    if args.expect is not None and len(pins) != args.expect:
        sys.exit("pin_map: %d signal pins in %s, not %d" % (len(pins), args.def_file, args.expect))
    rows = group_pins(width, height, pins)
    text = table(rows, args.def_file, args.target)
    edges = {}
    for edge, _, _, _, _, count, _ in rows:
        edges[edge] = edges.get(edge, 0) + count
    print("pin_map: %d signal pins in %d ports on a %.3f x %.3f um die: %s"
          % (len(pins), len(rows), width, height, ", ".join("%s %d" % item for item in edges.items())))

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print("pin_map: %s" % args.out)
    if args.doc:
        if not args.name:
            sys.exit("pin_map: --doc needs --name")
        replace_block(args.doc, args.name, text)
        print("pin_map: %s, block '%s'" % (args.doc, args.name))
    if not args.out and not args.doc:
        sys.stdout.write(text)

    # Tabulate the scan chains
    if args.chains:
        if not args.slice_chains:
            sys.exit("pin_map: --chains needs --slice-chains")
        chains, count = chain_table(args.chains, args.slice_chains, args.target)
        print("pin_map: %d scan chains from %s" % (count, args.chains))
        if args.doc and args.chains_name:
            replace_block(args.doc, args.chains_name, chains)
            print("pin_map: %s, block '%s'" % (args.doc, args.chains_name))
        else:
            sys.stdout.write(chains)

    # Tabulate the bumps
    if args.sources:
        feed = feed_table(args.sources, args.pad, args.target)
        print("pin_map: bumps from %s" % args.sources)
        if args.doc and args.sources_name:
            replace_block(args.doc, args.sources_name, feed)
            print("pin_map: %s, block '%s'" % (args.doc, args.sources_name))
        else:
            sys.stdout.write(feed)


if __name__ == "__main__":
    main()

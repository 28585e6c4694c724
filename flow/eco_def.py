"""DEF and LEF reading for the ECO scripts."""

import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(r"(?:NEW|\+\s+ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")

# Cells that carry no logic: taps, fill and decaps
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def units_and_die(path):
    """Return the database units per micron and the die box in microns."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if units is None:
                    raise ValueError("%s: DIEAREA before UNITS" % path)
                return units, tuple(int(value) / units for value in found.groups())
    raise ValueError("%s: no UNITS or DIEAREA" % path)


def components(path):
    """Return {name: (master, status, x, y, orient)} with places in microns."""
    units, _ = units_and_die(path)
    cells = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = COMPONENT.match(line)
            if found:
                pending = [found.group(1), found.group(2), found.group(3)]
            elif pending is not None:
                pending[2] += " " + line.strip()
            if pending is not None and pending[2].rstrip().endswith(";"):
                name, master, rest = pending
                place = PLACE.search(rest)
                if place is None:
                    raise ValueError("%s: no placement for %s" % (path, name))
                status, x, y, orient = place.groups()
                if x is None:
                    cells[name] = (master, status, None, None, None)
                else:
                    cells[name] = (master, status, int(x) / units, int(y) / units, orient)
                pending = None
    if not inside:
        raise ValueError("%s: no COMPONENTS section" % path)
    return cells


def pins(path, pattern):
    """Return {name: (direction, layer, x, y, width, height)} of the pins that match: centre and size in microns."""
    units, _ = units_and_die(path)
    found_pins = {}
    inside = False
    name = direction = layer = box = None

    def close():
        if name is not None and pattern.match(name):
            if layer is None or place is None:
                raise ValueError("%s: pin %s has no layer or place" % (path, name))
            low_x, low_y, high_x, high_y = (int(value) for value in box)
            x = (int(place[1]) + (low_x + high_x) / 2) / units
            y = (int(place[2]) + (low_y + high_y) / 2) / units
            found_pins[name] = (direction, layer, x, y, (high_x - low_x) / units, (high_y - low_y) / units)

    place = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                close()
                break
            if not inside:
                continue
            start = re.match(r"^\s*-\s+(\S+)\s", line)
            if start:
                close()
                name = start.group(1)
                direction = layer = box = place = None
            found = re.search(r"\+\s+DIRECTION\s+(\S+)", line)
            if found:
                direction = found.group(1)
            found = PIN_LAYER.search(line)
            if found and layer is None:
                layer = found.group(1)
                box = found.groups()[1:]
            found = PIN_PLACE.search(line)
            if found:
                place = found.groups()
    return found_pins


def nets(path):
    """Return {net: [(instance, pin), ...]} for every net, with ports as ("PIN", port)."""
    found = {}
    inside = False
    text = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if re.match(r"^\s*-\s", line):
                text = line
            elif text is not None:
                text += line
            else:
                continue

            # The connections end at the first option or at the semicolon
            end = min([at for at in (text.find("+"), text.find(";")) if at >= 0], default=-1)
            if end >= 0:
                name = text.split()[1]
                found[name] = CONNECTION.findall(text[text.index(name) + len(name):end])
                text = None
    if not inside:
        raise ValueError("%s: no NETS section" % path)
    return found


def stripes(path, layers):
    """Return the supply stripes on the given layers as (layer, width, x1, y1, x2, y2) in microns."""
    units, _ = units_and_die(path)
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            for layer, width, x1, y1, x2, y2 in STRIPE.findall(line):
                if layer not in layers:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                found.append((layer, int(width) / units, int(x1) / units, int(y1) / units,
                              int(x2) / units, int(y2) / units))
    return found


def macro_sizes(lef_paths):
    """Return {master: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro is not None:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
                    macro = None
    return sizes

#!/usr/bin/env python3
"""Repeaters on the spine's trunks of a routed top, counted by segment."""

import argparse
import collections
import re
import sys

REPEATER_NAME = re.compile(r"(rebuffer|load_slew|max_length|split|wire|input|output)\d+$")
SYNTHESIZED_NAME = re.compile(r"_\d+_$")
RESTRUCTURED_NAME = re.compile(r"remap\d+$")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)")
ORIENTS = {"N", "S", "FN", "FS"}
FLOP_OUT = r"QN?$"

# Trunk segments, register to register along the spine
# Each end lists (instance pattern, pin pattern) pairs, and every pattern must
# match a register or block. A capture register that the segment's launch
# registers do not reach is an error, unless it is tied or comes from the
# segment's other sources (the last entry).
def registers(pin, *patterns):
    return [(pattern, pin) for pattern in patterns]


def row_registers(row):
    return registers("D$", r"u_dist\.g_row\[%d\]\.data\[" % row, r"u_dist\.g_row\[%d\]\.fields\[" % row,
                     r"u_dist\.row_valid\[%d\]\[" % row, r"u_dist\.row_wake\[%d\]\[" % row)


def slices(first, last, pins):
    return [(r"g_slice\[%d\]\.u_slice$" % slice, pin) for slice in range(first, last + 1) for pin in pins]


ADDRESS_GENERATOR = (r"u_addr_gen\.out_data\[", r"u_addr_gen\.held_fields\[", r"u_addr_gen\.g_set_\w+\.held_row\[",
                     r"u_addr_gen\.g_set_\w+\.held_column\[", r"u_addr_gen\.out_slice\[", r"u_addr_gen\.out_valid\$")
TRUNK_REGISTER = (r"u_dist\.trunk_data\[", r"u_dist\.trunk_fields\[", r"u_dist\.trunk_valid\[")
NORTH_MERGE = r"u_ret\.u_north\.g_slot\[\d\]\.data\["
MIDDLE_MERGE = r"u_ret\.u_middle\.g_pair\.g_slot\[\d\]\.data\["
OUTPUT_BUFFER = r"u_ret\.u_south\.g_deep\.g_slot\[\d\]\.data\["
LOWER_MERGE = r"u_l2_port\.u_lower_trunk\.g_pair\.g_slot\[\d\]\.data\["
UPPER_MERGE = r"u_l2_port\.u_upper_trunk\.g_pair\.g_slot\[\d\]\.data\["
WRITE_BUFFER = r"u_l2_port\.u_wr_buffer\.g_slot\[\d\]\.data\["
PIN_READ = (r"u_l2_port\.pin_rdata_data\[", r"u_l2_port\.pin_rdata_last\$", r"u_l2_port\.pin_rdata_valid\$",
            r"u_l2_port\.pin_rdata_id\[")
UPPER_READ = (r"u_l2_port\.upper_rdata\[", r"u_l2_port\.upper_rdata_last\$", r"u_l2_port\.upper_valid\[")
LOWER_READ = (r"u_l2_port\.lower_rdata\[", r"u_l2_port\.lower_rdata_last\$", r"u_l2_port\.lower_valid\[")
READ_PINS = (r"l2_rdata\[", r"l2_rdata_last$", r"l2_rdata_valid$")
WRITE_PINS = (r"l2_wr_data\[", r"l2_wr_tile\[", r"l2_wr_last$")

SEGMENTS = [
    ("request: address generator to trunk register",
     registers(FLOP_OUT, *ADDRESS_GENERATOR), registers("D$", *TRUNK_REGISTER), None),
    ("request: address generator to row 0 registers",
     registers(FLOP_OUT, *ADDRESS_GENERATOR), row_registers(0), None),
    ("request: address generator to row 1 registers",
     registers(FLOP_OUT, *ADDRESS_GENERATOR), row_registers(1), None),
    ("request: trunk register to row 2 registers",
     registers(FLOP_OUT, *TRUNK_REGISTER), row_registers(2), None),
    ("request: trunk register to row 3 registers",
     registers(FLOP_OUT, *TRUNK_REGISTER), row_registers(3), None),
    ("return: north merge to middle merge",
     registers(FLOP_OUT, NORTH_MERGE), registers("D$", MIDDLE_MERGE), None),
    ("return: middle merge to output buffer",
     registers(FLOP_OUT, MIDDLE_MERGE), registers("D$", OUTPUT_BUFFER), None),
    ("return: row 2 slice pins to middle merge",
     slices(4, 5, (r"rsp_data\[", r"rsp_tag\[")), registers("D$", MIDDLE_MERGE), None),
    ("return: row 0 capture buffers to output buffer",
     registers(FLOP_OUT, r"u_ret\.g_capture\[0\]\.u_buffer\.g_slot\[\d\]\.data\[",
               r"u_ret\.g_capture\[1\]\.u_buffer\.g_slot\[\d\]\.data\["),
     registers("D$", OUTPUT_BUFFER), None),
    ("return: row 1 capture buffers to output buffer",
     registers(FLOP_OUT, r"u_ret\.g_capture\[2\]\.u_buffer\.g_slot\[\d\]\.data\[",
               r"u_ret\.g_capture\[3\]\.u_buffer\.g_slot\[\d\]\.data\["),
     registers("D$", OUTPUT_BUFFER), None),
    ("L2 write: rows 0, 1 slice pins to lower merge",
     slices(0, 3, WRITE_PINS), registers("D$", LOWER_MERGE), r"u_l2_port\.u_lower_trunk\."),
    ("L2 write: lower merge to upper merge",
     registers(FLOP_OUT, LOWER_MERGE), registers("D$", UPPER_MERGE), None),
    ("L2 write: rows 2, 3 slice pins to upper merge",
     slices(4, 7, WRITE_PINS), registers("D$", UPPER_MERGE), r"u_l2_port\.u_lower_trunk\."),
    ("L2 write: upper merge to write buffer",
     registers(FLOP_OUT, UPPER_MERGE), registers("D$", WRITE_BUFFER), r"u_l2_port\.burst_address\["),
    ("L2 read: pin register to upper register",
     registers(FLOP_OUT, *PIN_READ), registers("D$", *UPPER_READ), None),
    ("L2 read: upper register to lower register",
     registers(FLOP_OUT, *UPPER_READ), registers("D$", *LOWER_READ), None),
    ("L2 read: upper register to rows 2, 3 slice pins",
     registers(FLOP_OUT, *UPPER_READ), slices(4, 7, READ_PINS), None),
    ("L2 read: lower register to rows 0, 1 slice pins",
     registers(FLOP_OUT, *LOWER_READ), slices(0, 3, READ_PINS), None),
    ("credit: slice pin to credit register",
     slices(0, 7, (r"req_credit$",)), registers("D$", r"u_addr_gen\.credit_return\["), None),
    ("wake: wake register to slice pin",
     registers(FLOP_OUT, r"u_dist\.row_wake\["), slices(0, 7, (r"wake$",)), None),
]


def fail(message):
    sys.exit("trunk repeaters: error: " + message)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.rect = None


def number_pair(first, second, bad):
    try:
        return float(first), float(second)
    except ValueError:
        bad()


def read_lefs(paths):
    macros = {}
    for path in paths:
        stack = []
        macro = None
        pin = None
        for number, line in enumerate(open_input(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            def bad():
                fail("%s:%d: cannot parse '%s'" % (path, number, line.strip()))

            keyword = words[0]
            block = stack[-1] if stack else None
            if keyword == "END":
                if not stack:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    bad()
                kind, name = stack.pop()
                if name is not None and words[1:] != [name]:
                    bad()
                if kind == "PIN":
                    if pin.direction is None:
                        fail("%s:%d: pin %s of %s has no direction" % (path, number, name, macro.name))
                    pin = None
                elif kind == "MACRO":
                    if macro.width is None or macro.kind is None:
                        fail("%s:%d: macro %s has no size or class" % (path, number, name))
                    macros[name] = macro
                    macro = None
                continue
            if block is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID") and words[-1] == ";":
                    continue
                if keyword == "UNITS" and len(words) == 1:
                    stack.append(("UNITS", "UNITS"))
                elif keyword == "SITE" and len(words) == 2:
                    stack.append(("SITE", words[1]))
                elif keyword == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                    stack.append(("MACRO", words[1]))
                else:
                    bad()
            elif block[0] in ("UNITS", "SITE"):
                if words[-1] != ";":
                    bad()
            elif block[0] == "MACRO":
                if keyword == "CLASS" and words[-1] == ";":
                    macro.kind = " ".join(words[1:-1])
                elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro.width, macro.height = number_pair(words[1], words[3], bad)
                elif keyword == "ORIGIN" and len(words) == 4:
                    macro.origin = number_pair(words[1], words[2], bad)
                elif keyword in ("FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                    pass
                elif keyword == "PIN" and len(words) == 2:
                    pin = Pin()
                    macro.pins[words[1]] = pin
                    stack.append(("PIN", words[1]))
                elif keyword == "OBS" and len(words) == 1:
                    stack.append(("OBS", None))
                else:
                    bad()
            elif block[0] == "PIN":
                if keyword == "DIRECTION" and len(words) == 3:
                    pin.direction = words[1]
                elif keyword == "USE" and len(words) == 3:
                    pin.use = words[1]
                elif (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and words[-1] == ";":
                    pass
                elif keyword == "PORT" and len(words) == 1:
                    stack.append(("PORT", None))
                else:
                    bad()
            elif block[0] in ("PORT", "OBS"):
                if keyword == "RECT" and len(words) == 6 and words[-1] == ";":
                    if block[0] == "PORT" and pin.rect is None:
                        pin.rect = number_pair(*words[1:3], bad) + number_pair(*words[3:5], bad)
                elif keyword in ("LAYER", "POLYGON", "VIA", "WIDTH", "CLASS") and words[-1] == ";":
                    pass
                else:
                    bad()
            else:
                bad()
        if stack:
            fail("%s: ends inside %s %s" % (path, stack[-1][0], stack[-1][1] or ""))
    return macros


# Read the placed cells, the nets' pins and each net's routed length by layer
def read_def(path):
    components = {}
    nets = {}
    wire = {}
    units = None
    declared = {}
    skipped = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "SPECIALNETS",
               "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES"}
    statements = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
    section = None
    text = []
    ended = False
    number = 0

    def bad(message):
        fail("%s:%d: %s" % (path, number, message))

    def parse_component(words):
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            bad("cannot parse component '%s'" % " ".join(words))
        name = words[1].replace("\\", "")
        place = None
        index = 3
        while words[index] != ";":
            if words[index] != "+":
                bad("cannot parse component %s" % name)
            option = words[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    bad("cannot parse the place of %s" % name)
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 3
            elif option == "UNPLACED":
                index += 2
            else:
                bad("unknown option %s of component %s" % (option, name))
        components[name] = (words[2], place)

    def parse_net(words):
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            bad("cannot parse net '%s'" % " ".join(words[:8]))
        name = words[1]
        pins = []
        index = 2
        while words[index] == "(":
            if words[index + 3] != ")":
                bad("cannot parse a pin of net %s" % name)
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        lengths = collections.Counter()
        while words[index] != ";":
            if words[index] != "+":
                bad("cannot parse net %s at '%s'" % (name, words[index]))
            option = words[index + 1]
            index += 2
            if option in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
                index += 1
            elif option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = parse_route(words, index, lengths, name)
            else:
                bad("unknown option %s of net %s" % (option, name))
        nets[name] = pins
        wire[name] = lengths

    # Add up each routed path on its layer, leaving out vias and patches
    def parse_route(words, index, lengths, name):
        layer = words[index]
        index += 1
        last = None
        after_via = False
        while True:
            word = words[index]
            if word in (";", "+"):
                return index
            if word == "NEW":
                layer = words[index + 1]
                last = None
                after_via = False
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or after_via:
                    bad("cannot parse a routing point of net %s" % name)
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last:
                    if x != last[0] and y != last[1]:
                        bad("diagonal wire in net %s" % name)
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    bad("cannot parse a patch of net %s" % name)
                index += 7
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "VIRTUAL":
                bad("virtual routing point in net %s" % name)
            elif word in ORIENTS and after_via:
                index += 1
            else:
                after_via = True
                index += 1

    for line in open_input(path):
        number += 1
        if ended:
            if line.strip():
                bad("text after END DESIGN")
            continue
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] in skipped or words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                if words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        bad("cannot parse '%s'" % stripped)
                    declared[section] = int(words[1])
            elif words[0] in statements:
                if words[-1] != ";":
                    bad("cannot parse '%s'" % stripped)
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        bad("cannot parse '%s'" % stripped)
                    units = int(words[3])
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                bad("cannot parse '%s'" % stripped)
            continue
        if words[:2] == ["END", section]:
            if text:
                bad("%s ends inside a statement" % section)
            section = None
            continue
        if section in skipped:
            continue
        text.extend(words)
        if words[-1] == ";":
            try:
                if section == "COMPONENTS":
                    parse_component(text)
                else:
                    parse_net(text)
            except (IndexError, ValueError):
                bad("cannot parse the statement that ends here")
            text = []
    if not ended:
        fail("%s: no END DESIGN, the file is cut short" % path)
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            fail("%s: no %s section" % (path, section))
        if declared[section] != len(found):
            fail("%s: %s declares %d, holds %d" % (path, section, declared[section], len(found)))
    if not units:
        fail("%s: no UNITS DISTANCE MICRONS" % path)
    return components, nets, wire, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="cell or block LEF; every master in the DEF must be in one")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--paths", help="write every path to this file as tab-separated text")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    macros = read_lefs(args.lef)
    print("trunk repeaters: %d macros from %d LEFs" % (len(macros), len(args.lef)), flush=True)
    components, nets, wire, units = read_def(args.def_file)
    print("trunk repeaters: %d cells, %d nets in %s" % (len(components), len(nets), args.def_file), flush=True)

    for name, (master, place) in components.items():
        if master not in macros:
            fail("cell %s has master %s, which no LEF holds" % (name, master))
        if place is None:
            fail("cell %s is not placed" % name)

    # Index each pin's net and find each net's driver
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def pin_of(inst, pin):
        if inst not in components:
            fail("net pin (%s %s) names no cell" % (inst, pin))
        macro = macros[components[inst][0]]
        if pin not in macro.pins:
            fail("cell %s (%s) has no pin %s" % (inst, macro.name, pin))
        return macro.pins[pin]

    drivers = {}

    def driver(net):
        if net in drivers:
            return drivers[net]
        found = [(inst, pin) for inst, pin in nets[net]
                 if inst != "PIN" and pin_of(inst, pin).direction == "OUTPUT"]
        ports = [(inst, pin) for inst, pin in nets[net] if inst == "PIN"]
        if len(found) > 1:
            fail("net %s has %d drivers" % (net, len(found)))
        if not found and len(ports) != 1:
            fail("net %s has no driver" % net)
        drivers[net] = found[0] if found else ports[0]
        return drivers[net]

    # Flops, clock gates, latches, blocks, ports and tie cells end a path
    def is_boundary(inst):
        if inst == "PIN":
            return True
        macro = macros[components[inst][0]]
        inputs = [pin for pin, entry in macro.pins.items() if entry.direction == "INPUT" and entry.use == "SIGNAL"]
        return macro.kind == "BLOCK" or "CLK" in macro.pins or not inputs

    def is_register(inst):
        macro = macros[components[inst][0]]
        return macro.kind == "BLOCK" or "CLK" in macro.pins

    def inputs_of(inst):
        macro = macros[components[inst][0]]
        found = []
        for pin, entry in macro.pins.items():
            if entry.direction == "INPUT" and entry.use == "SIGNAL":
                if (inst, pin) not in net_of:
                    fail("input %s of %s is not connected" % (pin, inst))
                found.append(net_of[(inst, pin)])
        return found

    def point(inst, pin):
        if inst == "PIN":
            fail("port %s has no place here" % pin)
        master, place = components[inst]
        if place is None:
            fail("cell %s is not placed" % inst)
        macro = macros[master]
        x0, y0 = place[0] / units, place[1] / units
        if macro.kind != "BLOCK":
            return x0 + macro.width / 2, y0 + macro.height / 2
        rect = pin_of(inst, pin).rect
        if rect is None:
            fail("pin %s of %s has no shape" % (pin, master))
        x = (rect[0] + rect[2]) / 2 - macro.origin[0]
        y = (rect[1] + rect[3]) / 2 - macro.origin[1]
        if place[2] in ("FN", "S"):
            x = macro.width - x
        if place[2] in ("FS", "S"):
            y = macro.height - y
        return x0 + x, y0 + y

    def classify(inst):
        master = components[inst][0]
        buffer_like = BUFFER_MASTER.match(master) is not None
        if re.match(re.escape(args.prefix) + r"\d+$", inst):
            if not buffer_like:
                fail("hold cell %s is a %s" % (inst, master))
            return "hold"
        found = REPEATER_NAME.match(inst)
        if found:
            if not buffer_like:
                fail("repeater %s is a %s" % (inst, master))
            return "repeater:" + found.group(1)
        if SYNTHESIZED_NAME.match(inst) or RESTRUCTURED_NAME.match(inst) or "." in inst:
            return "logic"
        fail("cannot classify cell %s (%s) on a trunk path" % (inst, master))

    def ends_of(patterns, role):
        found = []
        for inst_pattern, pin_pattern in patterns:
            inst_re = re.compile(inst_pattern)
            pin_re = re.compile(pin_pattern)
            matched = [inst for inst in components if inst_re.match(inst)]

            # Leave out tie cells that the layout names after a register
            others = [inst for inst in matched if not is_register(inst)]
            if others:
                print("trunk repeaters: %d cells that match %s are not registers (%s), left out" % (
                    len(others), inst_pattern, ", ".join(sorted({components[inst][0] for inst in others}))))
                matched = [inst for inst in matched if is_register(inst)]
            if not matched:
                fail("%s pattern %s matches no register" % (role, inst_pattern))
            for inst in sorted(matched):
                macro = macros[components[inst][0]]
                pins = [pin for pin in macro.pins if pin_re.match(pin)]
                if not pins:
                    fail("%s %s (%s) has no pin %s" % (role, inst, macro.name, pin_pattern))
                for pin in pins:
                    if (inst, pin) not in net_of:
                        fail("%s pin %s of %s is not connected" % (role, pin, inst))
                    found.append((inst, pin))
        return found

    # Walk back from a capture pin to the boundary cells: the cells passed,
    # each with its input nets, and the boundary pins reached
    def cone_of(capture):
        cone = {}
        reached = set()
        stack = [net_of[capture]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inst, pin = driver(net)
            if is_boundary(inst):
                reached.add((inst, pin))
                continue
            if inst not in cone:
                cone[inst] = inputs_of(inst)
                stack.extend(cone[inst])
        return cone, reached

    # Keep the cells and nets of the cone that lie on a path from one launch pin
    def path_from(capture, cone, start):
        on_path = {}

        def reaches(net):
            inst, pin = driver(net)
            if (inst, pin) == start:
                return True
            if inst not in cone:
                return False
            # Visit every input, not only up to the first that reaches, so
            # that each branch of a merge is marked
            if inst not in on_path:
                on_path[inst] = None
                on_path[inst] = any([reaches(source) for source in cone[inst]])
            elif on_path[inst] is None:
                fail("combinational loop through %s" % inst)
            return on_path[inst]

        path_nets = {net_of[capture]} if reaches(net_of[capture]) else set()
        cells = {inst for inst, flag in on_path.items() if flag}
        for inst in cells:
            path_nets.update(net for net in cone[inst] if reaches(net))

        # Count the cells of each class met along the route that meets the most
        def most(net, kind, memo):
            inst, pin = driver(net)
            if (inst, pin) == start:
                return 0
            if inst not in memo:
                memo[inst] = (classify(inst).split(":")[0] == kind) + max(
                    most(source, kind, memo) for source in cone[inst] if reaches(source))
            return memo[inst]

        along = {kind: most(net_of[capture], kind, {}) for kind in ("repeater", "hold", "logic")}

        # Measure the cell to cell length of the route that meets the most repeaters
        def route(net, memo):
            inst, pin = driver(net)
            if (inst, pin) == start:
                return 0, 0.0, point(*start)
            if inst not in memo:
                here = point(inst, None)
                best = None
                for source in cone[inst]:
                    if reaches(source):
                        count, length, there = route(source, memo)
                        step = abs(here[0] - there[0]) + abs(here[1] - there[1])
                        candidate = (count + (classify(inst).split(":")[0] == "repeater"), length + step, here)
                        if best is None or candidate[:2] > best[:2]:
                            best = candidate
                memo[inst] = best
            return memo[inst]

        _, length, there = route(net_of[capture], {})
        end = point(*capture)
        return cells, path_nets, along, length + abs(end[0] - there[0]) + abs(end[1] - there[1])

    rows = []
    details = []
    listed = []
    family_repeaters = collections.defaultdict(set)
    family_holds = collections.defaultdict(set)
    for title, launch_patterns, capture_patterns, others in SEGMENTS:
        launches = set(ends_of(launch_patterns, "launch"))
        captures = ends_of(capture_patterns, "capture")

        # Take one path for each launch bit and capture bit, with the slots
        # of a merge's buffer as copies of one bit
        paths = collections.OrderedDict()
        unreached = []
        for capture in captures:
            cone, reached = cone_of(capture)
            starts = reached & launches
            if not starts:
                unreached.append(capture)
                continue
            for start in sorted(starts):
                cells, path_nets, along, length = path_from(capture, cone, start)
                key = tuple(re.sub(r"g_slot\[\d+\]", "g_slot[*]", inst) + " " + pin for inst, pin in (start, capture))
                path = paths.setdefault(key, {"launches": set(), "captures": set(), "cells": set(), "nets": set(),
                                              "along": collections.Counter(), "route": 0.0})
                path["launches"].add(start)
                path["captures"].add(capture)
                path["cells"] |= cells
                path["nets"] |= path_nets
                path["along"] |= along
                path["route"] = max(path["route"], length)

        # Accept captures fed from elsewhere only if tied or from the segment's other sources
        tied = 0
        for capture in unreached:
            feeds = {inst for inst, _ in cone_of(capture)[1]}
            if feeds and all(inst != "PIN" and not is_register(inst) for inst in feeds):
                tied += 1
            elif not others or not any(re.match(others, inst) for inst in feeds):
                fail("%s: capture %s %s is reached by no launch register of the segment"
                     % (title, capture[0], capture[1]))
        if not paths:
            fail("%s: no bits found" % title)

        # Measure each path
        distances = []
        routes = []
        repeaters = []
        holds = []
        logic = []
        segment_repeaters = set()
        segment_holds = set()
        layers = collections.Counter()
        launch_y = []
        capture_y = []
        for key, path in paths.items():
            launch_points = [point(*launch) for launch in path["launches"]]
            capture_points = [point(*capture) for capture in path["captures"]]
            launch_y.extend(y for _, y in launch_points)
            capture_y.extend(y for _, y in capture_points)
            distances.append(max(abs(lx - cx) + abs(ly - cy)
                                 for lx, ly in launch_points for cx, cy in capture_points))
            routes.append(path["route"])
            classes = {inst: classify(inst) for inst in path["cells"]}
            found = sorted((inst for inst, kind in classes.items() if kind.startswith("repeater")),
                           key=lambda inst: (point(inst, None)[1], inst))
            held = [inst for inst, kind in classes.items() if kind == "hold"]
            repeaters.append(path["along"]["repeater"])
            holds.append(path["along"]["hold"])
            logic.append(path["along"]["logic"])
            segment_repeaters.update(found)
            segment_holds.update(held)
            for net in path["nets"]:
                if not wire[net]:
                    fail("%s: net %s on a path is not routed" % (title, net))
                layers.update(wire[net])
            if args.paths:
                listed.append("\t".join([
                    title, key[0], key[1], str(len(path["launches"])), str(len(path["captures"])),
                    "%.1f" % distances[-1], "%.1f" % routes[-1], str(repeaters[-1]), str(len(found)), str(holds[-1]),
                    str(logic[-1]),
                    " ".join("%s:%s@%.1f,%.1f" % ((inst, components[inst][0]) + point(inst, None))
                             for inst in found)]))

        family = title.split(":")[0]
        family_repeaters[family] |= segment_repeaters
        family_holds[family] |= segment_holds
        count = len(paths)
        bits = len({key[1] for key in paths})
        spacing = "%.1f" % (sum(routes) / sum(repeaters)) if sum(repeaters) else "no rep."
        rows.append((title, bits, count, sum(launch_y) / len(launch_y), sum(capture_y) / len(capture_y),
                     sum(distances) / count, max(distances), sum(routes) / count, len(segment_repeaters),
                     sum(repeaters) / count, max(repeaters), spacing, len(segment_holds), sum(holds) / count,
                     max(holds), sum(logic) / count))
        kinds = collections.Counter(classify(inst).split(":")[1] for inst in segment_repeaters)
        masters = collections.Counter(components[inst][0] for inst in segment_repeaters)
        spread = collections.Counter(min(value, 6) for value in repeaters)
        routed = sum(layers.values())
        details.append((title, len(captures) - len(unreached), len(unreached) - tied, tied, spread, kinds, masters,
                        routed / units / count, {layer: length / routed for layer, length in layers.items()}))
        print("trunk repeaters: %s: %d bits, %d paths, %d repeaters, %d hold buffers"
              % (title, bits, count, len(segment_repeaters), len(segment_holds)), flush=True)

    # Print the table, then the spread and make-up of each segment
    columns = "%-48s %5s %5s %6s %6s %6s %6s %6s %6s %6s %5s %7s %6s %6s %5s %6s"
    print()
    print(columns % ("segment", "bits", "paths", "from y", "to y", "dist", "dist", "route", "rep.", "rep.", "rep.",
                     "route", "hold", "hold", "hold", "logic"))
    print(columns % ("", "", "", "um", "um", "mean", "max", "mean", "total", "/path", "max", "um/rep",
                     "total", "/path", "max", "/path"))
    for row in rows:
        print("%-48s %5d %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6d %6.2f %5d %7s %6d %6.2f %5d %6.2f" % row)
    print()
    for title, fed, unreached, tied, spread, kinds, masters, routed, shares in details:
        print(title)
        print("  capture pins: %d on the segment, %d fed from elsewhere, %d tied" % (fed, unreached, tied))
        print("  paths by repeaters: " + ", ".join(
            "%s: %d" % ("6 or more" if value == 6 else value, spread[value]) for value in sorted(spread)))
        for label, counts in (("repeaters by kind", kinds), ("repeater cells", masters)):
            ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
            print("  %s: %s" % (label, ", ".join("%s %d" % item for item in ranked) or "none"))
        print("  routed wire of the path nets, branches included: %.1f um a path, %s" % (
            routed, ", ".join("%s %.0f%%" % (layer, 100 * share) for layer, share in sorted(shares.items()))))

    # Count each cell once over a trunk's segments, which share nets
    print()
    print("distinct cells over the segments of each trunk:")
    for family in family_repeaters:
        print("  %-10s %6d repeaters, %5d hold buffers" % (family, len(family_repeaters[family]),
                                                              len(family_holds[family])))
    print("  %-10s %6d repeaters, %5d hold buffers" % (
        "all", len(set().union(*family_repeaters.values())), len(set().union(*family_holds.values()))))

    if args.paths:
        with open(args.paths, "w") as output:
            output.write("segment\tlaunch\tcapture\tlaunch copies\tcapture copies\tdistance\troute\trepeaters along"
                         "\trepeaters on any route\thold along\tlogic along\trepeater cells on any route\n")
            output.write("\n".join(listed) + "\n")
        print("trunk repeaters: %d paths written to %s" % (len(listed), args.paths))


if __name__ == "__main__":
    main()

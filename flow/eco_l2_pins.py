#!/usr/bin/env python3
"""L2 pin move and port buffer places."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_def  # noqa: E402
from top_pins import TRACKS  # noqa: E402

L2_PORT = re.compile(r"l2_(rreq|rdata|wr)_")
BUFFER = re.compile(r"^(BUF|HB)")
STRENGTH = re.compile(r"^BUFx(\d+)(f?)_(ASAP7_75t_[A-Z]+)$")
DELAY_CELL = re.compile(r"^HB\d+xp\d+_ASAP7_75t_[A-Z]+$")
# Least drive and flavour of a moved port buffer, which now drives or takes
# the long wire to the port's logic; the base's RVT BUFx2 took 119 ps there
PORT_BUFFER_DRIVE = 4
PORT_BUFFER_FLAVOUR = "ASAP7_75t_L"
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"
# Depth below the core's north edge at which the buffers are dropped; the
# legalizer then stacks them in the rows under their pins
BUFFER_DEPTH = 1.08
# A supply stripe that ends this close below a pin (um) keeps the pin off its tracks
STRIPE_REACH = 0.5
END_CAP = re.compile(r"^TAPCELL")


def next_track(layer, target, west, after, blocked):
    """Return the free track of the layer nearest the target that lies east of after and not west of west."""
    offset, pitch = TRACKS[layer]
    index = round((target - offset) / pitch)
    x = offset + index * pitch
    while x < west - 1e-6 or x <= after + 1e-6 or any(low < x < high for low, high in blocked.get(layer, ())):
        index += 1
        x = offset + index * pitch
    return round(x, 4)


def blocked_tracks(def_file, top, depth):
    """Return {layer: [(low, high), ...]}, the spans of the edge that supply stripes keep pins from."""
    blocked = {}
    for layer, width, x1, y1, x2, y2 in eco_def.stripes(def_file, TRACKS):
        if x1 != x2 or max(y1, y2) + width / 2 < top - depth - STRIPE_REACH:
            continue
        _, pitch = TRACKS[layer]
        reach = width / 2 + 2 * pitch
        blocked.setdefault(layer, []).append((x1 - reach, x1 + reach))
    return blocked


def spread(ports, order, low, high, west, east, blocked):
    """Return {pin: x} for the pins in order, scaled from west..east onto low..high."""
    scale = (high - low) / (east - west)
    places = {}
    previous = low - 1.0
    for name in order:
        layer = ports[name][1]
        if layer not in TRACKS:
            sys.exit("eco pins: %s is on %s, which has no vertical tracks here" % (name, layer))
        places[name] = previous = next_track(layer, low + (ports[name][2] - west) * scale, low, previous, blocked)
    return places


def east_end_caps(cells, band_bottom):
    """Return the west edge of the end caps that close the north band's rows on the east."""
    caps = [x for master, _, x, y, _ in cells.values()
            if x is not None and y >= band_bottom and END_CAP.match(master)]
    if not caps:
        sys.exit("eco pins: no end cap found in the north band's rows")
    return max(caps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the base revision's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' sizes")
    parser.add_argument("--band", type=float, required=True, help="height of the north band (um)")
    parser.add_argument("--west-guard", type=float, required=True,
                        help="room kept east of the east third's west edge (um)")
    parser.add_argument("--core-margin", type=float, required=True, help="core margin inside the die (um)")
    parser.add_argument("--pins", required=True, help="place_pin commands to write")
    parser.add_argument("--moves", required=True, help="table of cell moves to write")
    parser.add_argument("--removals", required=True, help="table of buffers to take out to write")
    args = parser.parse_args()

    _, die = eco_def.units_and_die(args.def_file)
    sizes = eco_def.macro_sizes(args.lef)
    cells = eco_def.components(args.def_file)
    ports = eco_def.pins(args.def_file, L2_PORT)
    if not ports:
        sys.exit("eco pins: no l2_ pins in %s" % args.def_file)
    off_edge = [name for name, (_, _, _, y, _, height) in ports.items() if abs(y + height / 2 - die[3]) > 0.01]
    if off_edge:
        sys.exit("eco pins: %d l2_ pins are off the north edge, first %s" % (len(off_edge), off_edge[0]))
    order = sorted(ports, key=lambda name: ports[name][2])
    west = ports[order[0]][2]
    east = ports[order[-1]][2]
    print("eco pins: %d l2_ pins from x %.3f to %.3f um in %s" % (len(order), west, east, args.def_file))

    # Find the port buffer of each pin
    # A pin's net that reaches exactly one cell, a buffer or a delay cell, has
    # its port buffer; that buffer follows the pin. Registers and logic stay,
    # since moving a register would rewire a leaf of the clock tree.
    connections = eco_def.nets(args.def_file)
    net_of = {}
    for net, pins_on_net in connections.items():
        for inst, pin in pins_on_net:
            net_of[(inst, pin)] = net
    missing = [name for name in order if ("PIN", name) not in net_of]
    if missing:
        sys.exit("eco pins: no net found for %d pins, first %s" % (len(missing), missing[0]))
    port_buffers = {}
    kept = {}
    for name in order:
        loads = [(inst, pin) for inst, pin in connections[net_of[("PIN", name)]] if inst != "PIN"]
        masters = [cells[inst][0] for inst, _ in loads if inst in cells]
        if len(loads) == 1 and len(masters) == 1 and BUFFER.match(masters[0]):
            port_buffers[name] = (loads[0][0], masters[0], stronger(masters[0]))
        else:
            reason = "%d cells" % len(loads) if len(loads) != 1 else masters[0] if masters else "no cell"
            kept.setdefault(reason, []).append(name)
    for reason, names in sorted(kept.items()):
        print("eco pins: %d pins keep their cells (%s), first %s" % (len(names), reason, names[0]))
    if not port_buffers:
        sys.exit("eco pins: no l2_ pin has a port buffer")
    missing = sorted({new_master for *_, new_master in port_buffers.values()} - set(sizes))
    if missing:
        sys.exit("eco pins: no size for %s in the LEF files" % missing[0])

    # Derive the span from the die: its east third, less what the corner needs
    # Each port buffer is dropped with its west edge on its pin, so the last
    # pin stays the widest new port buffer short of the end caps that close
    # the north rows. The west end keeps a guard, because the legalizer may
    # set the first buffers a few sites west of their pins.
    third = die[0] + (die[2] - die[0]) * 2 / 3
    widest = max((new_master for *_, new_master in port_buffers.values()), key=lambda master: sizes[master][0])
    caps = east_end_caps(cells, die[3] - args.band)
    low = third + args.west_guard
    high = caps - sizes[widest][0]
    print("eco pins: die %.3f um wide, its east third from x %.3f um" % (die[2] - die[0], third))
    print("eco pins: span x %.3f to %.3f um, %.3f um of guard in the west, end caps from x %.3f um less %s "
          "(%.3f um) in the east, %.3f um inside the die's edge" % (low, high, args.west_guard, caps, widest,
                                                                 sizes[widest][0], die[2] - high))

    # Spread the pins over the new span in their old order, each on its own layer
    # Each pin goes to the track of its layer nearest its scaled place that
    # lies east of the pin before it, so the order along the edge holds
    # across the two layers. Where that pushes the last pins past the span,
    # the span is narrowed by the overshoot and the pins spread again.
    depth = max(height for *_, height in ports.values())
    blocked = blocked_tracks(args.def_file, die[3], depth)
    print("eco pins: %s" % ", ".join("%d supply stripes on %s" % (len(spans), layer)
                                     for layer, spans in sorted(blocked.items())))
    target_high = high
    for _ in range(20):
        places = spread(ports, order, low, target_high, west, east, blocked)
        overshoot = places[order[-1]] - high
        if overshoot <= 0:
            break
        target_high -= overshoot + max(pitch for _, pitch in TRACKS.values())
    else:
        sys.exit("eco pins: the pins do not fit from %.3f to %.3f um" % (low, high))
    lines = []
    for name in order:
        _, layer, _, y, width, height = ports[name]
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}"
                     % (name, layer, places[name], y, width, height))
    counts = {layer: sum(1 for name in order if ports[name][1] == layer) for layer in TRACKS}
    print("eco pins: new span x %.3f to %.3f um, %s" % (places[order[0]], places[order[-1]],
          ", ".join("%d on %s" % (count, layer) for layer, count in sorted(counts.items()))))
    with open(args.pins, "w") as out:
        out.write("# L2 pins after the move, written by flow/eco_l2_pins.py\n")
        out.write("\n".join(lines) + "\n")

    # Drop each port buffer under its pin
    core_top = die[3] - args.core_margin
    moves = []
    for name in order:
        if name not in port_buffers:
            continue
        inst, master, new_master = port_buffers[name]
        _, _, old_x, old_y, _ = cells[inst]
        moves.append((inst, master, new_master, old_x, old_y, places[name], core_top - BUFFER_DEPTH, name))
    with open(args.moves, "w") as out:
        out.write("# Port buffers of the L2 pins and their new places (um), written by flow/eco_l2_pins.py\n")
        out.write("# instance master new_master old_x old_y new_x new_y pin\n")
        for move in moves:
            out.write("%s %s %s %.3f %.3f %.3f %.3f %s\n" % move)
    distance = sum(abs(new_x - old_x) + abs(new_y - old_y) for *_, old_x, old_y, new_x, new_y, _ in moves)
    print("eco pins: %d port buffers move, %.1f um on average" % (len(moves), distance / max(len(moves), 1)))

    # Find the chains of buffers between each port buffer and the port's logic
    # The base sized these buffers and delay cells, most of them for hold, for
    # a pin beside its registers. They come out, so that the repair buffers the
    # longer nets afresh and pads hold only where the new wire leaves too
    # little.
    removals = []
    for inst, *_, name in moves:
        chain = []
        if ports[name][0] == "INPUT":
            net = net_of.get((inst, BUFFER_OUTPUT))
            while net is not None:
                others = [(cell, pin) for cell, pin in connections[net] if (cell, pin) != chain_end(inst, chain)]
                if len(others) != 1 or others[0][1] != BUFFER_INPUT or not is_buffer(cells, others[0][0]):
                    break
                chain.append(others[0][0])
                net = net_of.get((others[0][0], BUFFER_OUTPUT))
        else:
            net = net_of.get((inst, BUFFER_INPUT))
            while net is not None:
                first = chain[-1] if chain else inst
                others = [(cell, pin) for cell, pin in connections[net] if (cell, pin) != (first, BUFFER_INPUT)]
                if len(others) != 1 or others[0][1] != BUFFER_OUTPUT or not is_buffer(cells, others[0][0]):
                    break
                chain.append(others[0][0])
                net = net_of.get((others[0][0], BUFFER_INPUT))
        removals += [(cell, cells[cell][0], name) for cell in chain]
    with open(args.removals, "w") as out:
        out.write("# Buffers between the L2 port buffers and their logic, to come out, written by flow/eco_l2_pins.py\n")
        out.write("# instance master pin\n")
        for removal in removals:
            out.write("%s %s %s\n" % removal)
    print("eco pins: %d buffers come out of the L2 pins' chains" % len(removals))


def stronger(master):
    """Return the port buffer for the new place: LVT, with at least the drive of a BUFx4."""
    # Swap a delay cell that the base's hold repair put on the pin for a
    # plain buffer, because it now takes the long wire; the repair pads hold
    # again where that wire leaves too little.
    if DELAY_CELL.match(master):
        return "BUFx%d_%s" % (PORT_BUFFER_DRIVE, PORT_BUFFER_FLAVOUR)
    found = STRENGTH.match(master)
    if found is None:
        sys.exit("eco pins: %s is no buffer of the kit" % master)
    drive = max(int(found.group(1)), PORT_BUFFER_DRIVE)
    suffix = found.group(2) if drive == int(found.group(1)) else ""
    return "BUFx%d%s_%s" % (drive, suffix, PORT_BUFFER_FLAVOUR)


def is_buffer(cells, name):
    return name in cells and BUFFER.match(cells[name][0]) is not None


def chain_end(port_buffer, chain):
    """Return the output pin that drives the next net of an input chain."""
    return (chain[-1] if chain else port_buffer, BUFFER_OUTPUT)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import shlex
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_CELLS = re.compile(r"^(BUF|HB)")
SLICE_PORTS_LAYERS = {"M2", "M4"}
TOP_PORT_LAYERS = {"M5", "M7"}

failures = []


def report(ok, item, text):
    print("%s  %-22s %s" % ("PASS" if ok else "FAIL", item, text))
    if not ok:
        failures.append(item)


def read_settings(paths, environ):
    """Read shell-style settings (NAME=value, values may be quoted over lines)."""
    settings = dict(environ)
    for path in paths:
        text = open(path).read()
        for name, value in re.findall(r'^(\w+)=("[^"]*"|\S*)', text, re.M):
            value = " ".join(shlex.split(value, posix=True)[0].split()) if value else ""
            value = re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), ""), value)
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = re.findall(r"\n\s*PIN\s+(\S+)", body)
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text):
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))

    def section(name):
        found = re.search(r"\n%s\s+\d+\s*;(.*?)\nEND\s+%s" % (name, name), text, re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[found.group(1)] = {
            "master": found.group(2),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[found.group(1)] = {
            "net": found.group(2),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if box:
            blockages.append({"soft": "SOFT" in entry, "box": [float(v) / units for v in box.groups()]})

    nets = {}
    for entry in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_utilization(design, sizes, settings):
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for comp in design["components"].values():
        master = comp["master"]
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    report(not missing, "cell views", "every placed master has a LEF size" if not missing
           else "no LEF size for %s" % " ".join(sorted(missing)[:5]))
    percent = 100.0 * used / core_area
    limit = settings.get("UTILIZATION_MAX")
    if limit:
        report(percent <= float(limit), "utilization",
               "%.1f%% of the %.0f um2 core (cells, taps and macros), at most %s%%" % (percent, core_area, limit))
    else:
        print("NOTE  utilization           %.1f%% of the %.0f um2 core (no limit at this level)" % (percent, core_area))
    return core


def check_slice(design, sizes, settings, core):
    die = design["die"]
    srams = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeram")}
    report(len(srams) == 4, "macro count", "%d SRAMs" % len(srams))

    # SRAMs: mirrored so that their pins face the spine, flush south, side by side
    m4_pitch = 0.048
    channel = float(settings["SRAM_CHANNEL"])
    placed = sorted(srams.items(), key=lambda item: item[1]["x"])
    for name, comp in placed:
        report(comp["orient"] == "FN", "macro orientation",
               "%s is %s; MY (FN) puts its pins on the spine side" % (unescape(name), comp["orient"]))
        report(comp["y"] - core[1] <= m4_pitch + 1e-6, "macro south edge",
               "%s stands %.3f um above the core edge" % (unescape(name), comp["y"] - core[1]))
    for (name, comp), (_, after) in zip(placed, placed[1:]):
        width = sizes[comp["master"]][0]
        gap = after["x"] - (comp["x"] + width)
        report(abs(gap - channel) < 0.01, "SRAM channel",
               "%.2f um in front of %s, planned %.2f" % (gap, unescape(name), channel))

    # Channels: soft keep-outs beside the pins, no logic at global placement
    soft = [b for b in design["blockages"] if b["soft"]]
    report(len(soft) >= 4, "channel keep-outs", "%d soft placement blockages over the channels" % len(soft))
    crowded = 0
    for block in soft:
        box = block["box"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        cells = 0.0
        for comp in design["components"].values():
            if comp["x"] is None or PHYSICAL.match(comp["master"]) or comp["master"] not in sizes:
                continue
            width, height = sizes[comp["master"]]
            if inside(comp["x"] + width / 2, comp["y"] + height / 2, box):
                cells += width * height
        if area and cells / area > float(settings["CHANNEL_MAX_DENSITY"]) / 100:
            crowded += 1
    report(crowded == 0, "channel density",
           "%d channels over %s%% logic" % (crowded, settings["CHANNEL_MAX_DENSITY"]))

    # Pins: every signal pin on the spine (east) edge, on M2 or M4
    wrong = [p for p, pin in design["pins"].items()
             if pin["use"] == "SIGNAL" and (pin["layer"] not in SLICE_PORTS_LAYERS or abs(pin["x"] - die[2]) > 0.5)]
    report(not wrong, "pin side", "%d signal pins off the east edge or off M2 and M4%s"
           % (len(wrong), (": " + " ".join(unescape(p) for p in wrong[:5])) if wrong else ""))


def check_top(design, sizes, settings, core):
    die = design["die"]
    slices = {n: c for n, c in design["components"].items() if c["master"] == "dtc_slice"}
    report(len(slices) == 8, "macro count", "%d slices" % len(slices))
    spine_west = max((c["x"] + sizes["dtc_slice"][0] for c in slices.values() if c["orient"] == "N"), default=0)
    spine_east = min((c["x"] for c in slices.values() if c["orient"] == "FN"), default=0)
    for name, comp in slices.items():
        west = comp["x"] + sizes["dtc_slice"][0] / 2 < (die[0] + die[2]) / 2
        expected = "N" if west else "FN"
        report(comp["orient"] == expected, "macro orientation",
               "%s is %s in the %s column; %s faces its pins to the spine"
               % (unescape(name), comp["orient"], "west" if west else "east", expected))
    spine = spine_east - spine_west
    report(abs(spine - float(settings["SPINE_WIDTH"])) < 2.0, "spine width", "%.2f um" % spine)

    # Gaps between the slices of a column
    for column in ("N", "FN"):
        stack = sorted((c["y"] for c in slices.values() if c["orient"] == column))
        for low, high in zip(stack, stack[1:]):
            gap = high - low - sizes["dtc_slice"][1]
            report(gap <= float(settings["SLICE_GAP_MAX"]), "slice channel",
                   "%.2f um between slices, at most %s" % (gap, settings["SLICE_GAP_MAX"]))

    # North band: its east third keeps free of logic
    north = [die[2] * 2 / 3, die[3] - float(settings["NORTH_BAND"]), die[2], die[3]]
    cells = [n for n, c in design["components"].items()
             if c["x"] is not None and not PHYSICAL.match(c["master"]) and c["master"] != "dtc_slice"
             and inside(c["x"], c["y"], north)]
    report(not cells, "north band keep-out", "%d cells in the east third of the north band" % len(cells))

    # Pins: depth-test, APB and control south; L2 north above the spine
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        port = unescape(name)
        if pin["layer"] not in TOP_PORT_LAYERS:
            wrong.append(port)
        elif port.startswith("l2_"):
            if abs(pin["y"] - die[3]) > 0.5 or not spine_west <= pin["x"] <= spine_east:
                wrong.append(port)
        elif abs(pin["y"] - die[1]) > 0.5:
            wrong.append(port)
    report(not wrong, "pin side", "%d signal pins off their edge or off M5 and M7%s"
           % (len(wrong), (": " + " ".join(wrong[:5])) if wrong else ""))


def check_chains(design, settings, chain_file, block_pins):
    components = design["components"]
    loads = defaultdict(list)
    driven = {}
    port_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                loads[net].append((inst, pin))
                driven[(inst, pin)] = net

    def sinks(net, seen=None):
        """Scan inputs behind a net, through buffers."""
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                found.append((inst, "flop"))
            elif pin == "D" and master.startswith("DLL"):
                found.append((inst, "lockup"))
            elif master == "dtc_slice" and pin.startswith("scan_in"):
                found.append((inst, pin))
            elif PASS_CELLS.match(master) and pin == "A" and (inst, "Y") in driven:
                found += sinks(driven[(inst, "Y")], seen)
        for name, pin_net in port_net.items():
            if pin_net == net and unescape(name).startswith("scan_out"):
                found.append((unescape(name), "port"))
        return found

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"^DFF", c["master"])]
    report(not plain, "scan flops", "%d flops without a scan twin" % len(plain))

    domains = {}
    for line in open(chain_file).read().splitlines()[1:]:
        fields = line.split("\t")
        domains[int(fields[0])] = fields[1]
    expected = sum(int(n) for n in settings["SCAN_DOMAINS"].split()[1::2])
    report(len(domains) == expected, "scan chain count", "%d chains, %d planned" % (len(domains), expected))

    patterns = settings.get("SYNC_FIRST_STAGE", "").split()
    stitched = set()
    lengths = []
    for chain in sorted(domains):
        net = port_net.get("scan_in\\[%d\\]" % chain) or port_net.get("scan_in[%d]" % chain)
        length, ends_ok, fault = 0, False, ""
        last_flop = None
        while net is not None:
            found = sinks(net)
            if len(found) != 1:
                fault = "%d scan inputs behind net %s" % (len(found), net)
                break
            inst, kind = found[0]
            if kind == "flop":
                if inst in stitched:
                    fault = "%s stitched twice" % unescape(inst)
                    break
                stitched.add(inst)
                length += 1
                last_flop = inst
                net = driven.get((inst, "QN"))
            elif kind == "lockup":
                if last_flop and any(re.fullmatch(p.replace("*", ".*"), unescape(last_flop)) for p in patterns):
                    fault = "ends on the synchronizer stage %s" % unescape(last_flop)
                    break
                net = driven.get((inst, "Q"))
                ends_ok = True
            elif kind == "port":
                if inst != "scan_out[%d]" % chain:
                    fault = "ends at %s" % inst
                elif last_flop and any(re.fullmatch(p.replace("*", ".*"), unescape(last_flop)) for p in patterns):
                    fault = "ends on the synchronizer stage %s" % unescape(last_flop)
                break
            else:
                if kind != "scan_in[%d]" % chain and kind != "scan_in\\[%d\\]" % chain:
                    fault = "enters %s at %s" % (unescape(inst), kind)
                    break
                out = kind.replace("scan_in", "scan_out")
                net = driven.get((inst, out))
        else:
            fault = fault or "breaks off"
        ok = not fault and ends_ok
        report(ok, "scan chain", "chain %d on %s: %d flops%s" % (
            chain, domains[chain], length, (", " + fault) if fault else ", lockup latch at its end"))
        lengths.append(length)
    missing = flops - stitched
    report(not missing, "scan coverage", "%d of %d scan flops on no chain" % (len(missing), len(flops)))
    if lengths and min(lengths) > 0:
        clk_lengths = lengths[:int(settings["SCAN_DOMAINS"].split()[1])]
        spread = max(clk_lengths) / min(clk_lengths)
        report(spread <= 1.1, "scan balance", "core chains hold %d to %d flops" % (min(clk_lengths), max(clk_lengths)))


def check_layers(settings, level, project):
    limits = open(os.path.join(project, "signoff", "%s.limits.toml" % level)).read()
    top = re.search(r'top_layer\s*=\s*"(\w+)"', limits).group(1)
    report(settings["MAX_ROUTING_LAYER"] == top, "routing layers",
           "the flow routes %s to %s; the specification's top layer is %s"
           % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dtc_slice", "dtc"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--project", default=".")
    args = parser.parse_args()

    environ = dict(os.environ)
    environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environ.setdefault("SLICE_BUILD", "build/dtc_slice")
    settings = read_settings([os.path.join(args.project, "flow", "common.cfg"),
                              os.path.join(args.project, "flow", "%s.cfg" % args.level)], environ)
    platform = os.path.join(settings["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += settings.get("ADDITIONAL_LEFS", "").split()
    for path in [args.def_file, args.chains] + lefs:
        if not os.path.exists(path):
            print("FAIL  input                  %s is missing" % path)
            return 1

    print("check_floorplan: %s, %s" % (args.level, args.def_file))
    sizes, block_pins = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    unplaced = [n for n, c in design["components"].items() if c["x"] is None]
    report(not unplaced, "placement", "%d of %d instances unplaced" % (len(unplaced), len(design["components"])))
    core = check_utilization(design, sizes, settings)
    if args.level == "dtc_slice":
        check_slice(design, sizes, settings, core)
    else:
        check_top(design, sizes, settings, core)
    check_chains(design, settings, args.chains, block_pins)
    check_layers(settings, args.level, args.project)

    print("check_floorplan: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

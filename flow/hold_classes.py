#!/usr/bin/env python3
"""Hold buffers of a placed or routed top, counted by the path class that they pad."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_def(path):
    masters = {}
    nets = {}
    section = None
    text = []
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters[found.group(1)] = found.group(2)
        elif section == "nets":
            text.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                found = re.match(r"\s*-\s+(\S+)", statement)
                if not found:
                    continue
                head = statement.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[found.group(1)] = pins
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    macro_outputs = read_macro_outputs(args.lef)
    masters, nets = read_def(args.def_file)
    print("hold classes: %d cells, %d nets in %s" % (len(masters), len(nets), args.def_file))

    # Index each net by its pins
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        master = masters.get(inst)
        if master in macro_outputs:
            return pin in macro_outputs[master]
        return pin in OUTPUT_PINS

    def is_hold(inst):
        return inst.startswith(args.prefix) and inst in masters

    # Port buffers pass a port's class on
    def is_port_buffer(inst):
        return re.match(r"input\d+$", inst) is not None and inst in masters

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or is_output(inst, pin):
                return inst, pin
        return None

    def sinks(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if not is_output(inst, pin)]

    holds = [inst for inst in masters if is_hold(inst)]
    if not holds:
        sys.exit("hold classes: no cell named %s* in %s" % (args.prefix, args.def_file))

    # Follow each chain of hold buffers back to its source and on to its ends
    def source_of(inst):
        seen = set()
        while (is_hold(inst) or is_port_buffer(inst)) and inst not in seen:
            seen.add(inst)
            found = driver(net_of.get((inst, "A"), ""))
            if found is None:
                return ("none", "")
            inst = found[0] if found[0] != "PIN" else "PIN:" + found[1]
            if found[0] == "PIN":
                return ("port", found[1])
        return ("cell", inst)

    def ends_of(inst):
        ends = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for sink_inst, sink_pin in sinks(net_of.get((current, "Y"), "")):
                if is_hold(sink_inst):
                    stack.append(sink_inst)
                else:
                    ends.append((sink_inst, sink_pin))
        return ends

    def classify(inst):
        kind, source = source_of(inst)
        ends = ends_of(inst)
        end_masters = {masters.get(end_inst, "PIN") for end_inst, _ in ends}
        end_pins = {end_pin for _, end_pin in ends}
        if any(pin.startswith("scan_in") or pin == "SI" for pin in end_pins) or source.startswith("scan"):
            return "scan"
        if kind == "port":
            if source.startswith("l2_"):
                return "L2 port inputs"
            if source.startswith("dt_"):
                return "depth-test port inputs"
            if source.startswith("p") and not source.startswith("pclk"):
                return "APB"
            return "other port inputs"
        if any(master in macro_outputs for master in end_masters):
            return "spine to slice"
        if kind == "cell" and masters.get(source) in macro_outputs:
            return "slice to spine"
        if any(end_inst == "PIN" for end_inst, _ in ends):
            return "spine to output ports"
        return "spine register to register"

    counts = collections.Counter(classify(inst) for inst in holds)
    print("hold classes: %d hold buffers" % len(holds))
    for name, count in counts.most_common():
        print("  %-28s %6d" % (name, count))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Simulation netlist
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)(\s)", re.M)


def model_names(folder):
    names = set()
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v")):
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--macros", default="", help="modules given elsewhere, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    source = pathlib.Path(args.netlist)
    if not source.is_file():
        sys.exit(f"scan_netlist: FAIL: no netlist {source}")
    models = model_names(args.models)
    if not models:
        sys.exit(f"scan_netlist: FAIL: no cell models in {args.models}")
    text = source.read_text()

    # Rename every cell to its RVT model
    # The kit models its RVT cells alone. The other threshold flavours have
    # the same logic, so their instances take the RVT model's name.
    used = {}

    def rename(match):
        name = f"{match.group(2)}_ASAP7_75t_R"
        used[name] = used.get(name, 0) + 1
        return f"{match.group(1)}{name}{match.group(4)}"

    text = CELL.sub(rename, text)
    missing = sorted(set(used) - models)
    if missing:
        sys.exit(f"scan_netlist: FAIL: no model for {', '.join(missing)}")

    # Check that every other instance is a module of the netlist or a macro
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    known = defined | set(filter(None, args.macros.split(",")))
    others = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
    others -= set(used) | {"module", "input", "output", "wire", "assign", "inout"}
    unknown = sorted(others - known)
    if unknown:
        sys.exit(f"scan_netlist: FAIL: no definition for {', '.join(unknown)}")

    pathlib.Path(args.out).write_text(text)
    print(f"scan_netlist: {source} -> {args.out}, {sum(used.values())} cells of "
          f"{len(used)} kinds, modules {', '.join(sorted(defined))}")


if __name__ == "__main__":
    main()

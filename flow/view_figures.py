"""Print clock-to-output, setup and hold of the slice's timing views."""

import re
import sys


def blocks(text, keyword):
    """Yield (argument, body) of each group named keyword."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def numbers(body, tables):
    values = []
    for table in tables:
        for _, group in blocks(body, table):
            found = re.search(r"values\s*\(([^;]*)\)\s*;", group)
            if found:
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", found.group(1))]
    return values


def figures(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    kinds = {"rising_edge": [], "setup_rising": [], "hold_rising": []}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)', timing)
            if not kind or not related or related.group(1) != "clk" or kind.group(1) not in kinds:
                continue
            tables = ["cell_rise", "cell_fall"] if kind.group(1) == "rising_edge" else ["rise_constraint", "fall_constraint"]
            values = numbers(timing, tables)
            if values:
                kinds[kind.group(1)].append((pin, min(values), max(values)))
    return (unit.group(1) if unit else "?"), kinds


def main():
    print(f"{'view':<22} {'unit':<6} {'clk-to-out min':>15} {'clk-to-out max':>15} {'setup max':>10} {'hold max':>10} {'arcs':>6}")
    for path in sys.argv[1:]:
        unit, kinds = figures(path)
        if not all(kinds.values()):
            print(f"view_figures: {path} lacks {', '.join(k for k, v in kinds.items() if not v)} arcs")
            sys.exit(1)
        output = kinds["rising_edge"]
        setup = kinds["setup_rising"]
        hold = kinds["hold_rising"]
        worst_setup = max(setup, key=lambda item: item[2])
        worst_hold = max(hold, key=lambda item: item[2])
        name = path.split("/")[-1]
        print(f"{name:<22} {unit:<6} {min(v[1] for v in output):>15.4g} {max(v[2] for v in output):>15.4g} "
              f"{worst_setup[2]:>10.4g} {worst_hold[2]:>10.4g} {len(output) + len(setup) + len(hold):>6}")
        slowest = max(output, key=lambda item: item[2])
        print(f"  slowest output {slowest[0]}, worst setup at {worst_setup[0]}, worst hold at {worst_hold[0]}")


if __name__ == "__main__":
    main()

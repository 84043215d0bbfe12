#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import sys


def fail(message):
    print(f"unit cells: {message}", file=sys.stderr)
    sys.exit(1)


# Read a by-module cell report: each module's own cells, registers, macros and submodules
def read_report(path, register_pattern):
    modules = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        title = re.match(r"^=== (.+) ===$", line)
        if title:
            current = title.group(1)
            modules[current] = {"cells": None, "registers": 0, "macros": 0, "submodules": []}
            continue
        if current is None or current == "design hierarchy" or not line.strip():
            continue
        module = modules[current]
        total = re.match(r"^\s+(\d+)\s+[\d.]+\s+cells$", line)
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if total:
            module["cells"] = int(total.group(1))
        elif cell:
            count, name = int(cell.group(1)), cell.group(2)
            if re.search(register_pattern, name):
                module["registers"] += count
            elif not name.startswith("sg13g2_"):
                module["macros"] += count
        elif child:
            if child.group(2) not in ("ports", "port", "submodules"):
                module["submodules"] += [child.group(2)] * int(child.group(1))
        elif re.match(r"^\s+(Chip area|of which)", line):
            continue
        elif re.match(r"^\s+\d+\s+-\s+(ports|port bits|submodules)$", line):
            continue
        else:
            fail(f"{path}: cannot read the line '{line.strip()}' of {current}")
    for name, module in modules.items():
        if name != "design hierarchy" and module["cells"] is None:
            fail(f"{path}: module {name} has no cell total")
    return modules


# Cells, registers and macros of a module with everything below it
def rolled(modules, name):
    if name not in modules:
        fail(f"module {name} is used but not reported")
    module = modules[name]
    total = [module["cells"] - module["macros"], module["registers"], module["macros"]]
    for child in module["submodules"]:
        total = [a + b for a, b in zip(total, rolled(modules, child))]
    return total


def main():
    parser = argparse.ArgumentParser(description="Roll a by-module cell report up to the units of a top module.")
    parser.add_argument("report", help="cell report by module, from synthesis with unit boundaries kept")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", default=r"dfrbp|sdfrbp", help="pattern of register cell names")
    parser.add_argument("--flat-cells", type=int, help="cells of the flat synthesis, for comparison")
    args = parser.parse_args()

    modules = read_report(args.report, args.registers)
    if args.top not in modules:
        fail(f"{args.report} has no module {args.top}")
    top = modules[args.top]
    print(f"unit cells: {args.top} from {args.report}")
    print(f"{'unit':28} {'instances':>9} {'cells':>7} {'registers':>9} {'macros':>6}")
    print(f"{'(top module itself)':28} {1:>9} {top['cells'] - top['macros']:>7} {top['registers']:>9} {top['macros']:>6}")
    for child in sorted(set(top["submodules"])):
        count = top["submodules"].count(child)
        cells, registers, macros = (value * count for value in rolled(modules, child))
        print(f"{child:28} {count:>9} {cells:>7} {registers:>9} {macros:>6}")
    cells, registers, macros = rolled(modules, args.top)
    print(f"{'total':28} {'':>9} {cells:>7} {registers:>9} {macros:>6}")
    if args.flat_cells:
        print(f"unit cells: {cells - args.flat_cells:+d} cells against the flat synthesis "
              f"({100.0 * (cells - args.flat_cells) / args.flat_cells:+.1f}%)")


if __name__ == "__main__":
    main()

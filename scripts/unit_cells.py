#!/usr/bin/env python3
"""Cell count of each unit from a synthesis report that keeps the modules."""
import re
import sys
from collections import OrderedDict, defaultdict


def read_modules(path):
    modules = OrderedDict()
    top = None
    name = None
    in_submodules = False
    for line in open(path):
        if line.startswith("=== design hierarchy ==="):
            name = None
            continue
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": None, "registers": 0, "children": []}
            in_submodules = False
            continue
        top_line = re.match(r"^\s*Chip area for top module '\\(\S+)'", line)
        if top_line:
            top = top_line.group(1)
        if name is None:
            continue
        cells = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if cells:
            modules[name]["cells"] = int(cells.group(1))
            continue
        register = re.match(r"^\s+(\d+)\s+[\d.]+\s+(DFF|SDF|DHL|DLL)\S*$", line)
        if register:
            modules[name]["registers"] += int(register.group(1))
            continue
        if re.match(r"^\s+\d+\s+- submodules$", line):
            in_submodules = True
            continue
        child = re.match(r"^\s+(\d+)\s+-\s{3}(\S+)$", line)
        if in_submodules and child:
            modules[name]["children"].append((child.group(2), int(child.group(1))))
            continue
        if not line.strip():
            in_submodules = False
    return modules, top


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)*$", "", module)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py UNITS_REPORT")
    modules, top = read_modules(sys.argv[1])
    if top is None or top not in modules:
        sys.exit("unit_cells: no top module in the report")
    for name, module in modules.items():
        if module["cells"] is None:
            sys.exit(f"unit_cells: no cell count for {name}")

    totals = {}

    def total(name, key="cells"):
        if (name, key) not in totals:
            if name not in modules:
                sys.exit(f"unit_cells: submodule {name} has no entry")
            module = modules[name]
            totals[name, key] = module[key] + sum(count * total(child, key) for child, count in module["children"])
        return totals[name, key]

    # Group the top's children by their source module
    units = defaultdict(lambda: [0, 0, 0])
    for child, count in modules[top]["children"]:
        units[base_name(child)][0] += count
        units[base_name(child)][1] += count * total(child)
        units[base_name(child)][2] += count * total(child, "registers")
    grand = total(top)

    print(f"# Cells of {top} by unit, from its synthesis with the modules kept")
    print(f"{'unit':<24} {'instances':>9} {'cells':>8} {'registers':>9} {'share':>7}")
    for unit, (count, cells, registers) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<24} {count:>9} {cells:>8} {registers:>9} {100.0 * cells / grand:>6.1f}%")
    own = modules[top]["cells"]
    print(f"{'(top level logic)':<24} {'':>9} {own:>8} {modules[top]['registers']:>9} {100.0 * own / grand:>6.1f}%")
    print(f"{'total':<24} {'':>9} {grand:>8} {total(top, 'registers'):>9}")


if __name__ == "__main__":
    main()

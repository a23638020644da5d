#!/usr/bin/env python3
"""Cell count and area of each unit of tws, from the hierarchical synthesis statistics."""

import argparse
import pathlib
import re
import sys

UNITS = ["u_heap", "u_pool", "u_heads", "u_bitmap", "u_drain", "u_insert",
         "u_time", "u_regs", "u_cdc", "u_clamp"]


def read_statistics(text):
    """Per module: its own cells, their area, macros among them, and its submodule counts."""
    modules = {}
    name = None
    in_submodules = False
    for line in text.splitlines():
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            name = header.group(1).lstrip("\\")
            modules[name] = {"cells": 0, "area": 0.0, "macros": 0, "submodules": {}}
            in_submodules = False
            continue
        if name is None:
            continue
        if line.startswith("   Chip area"):
            name = None
            continue
        total = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
        if total:
            modules[name]["cells"] = int(total.group(1))
            modules[name]["area"] = float(total.group(2))
            continue
        if re.match(r"^\s+\d+\s+\S+\s+submodules$", line):
            in_submodules = True
            continue
        entry = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not entry:
            continue
        count, area, cell = int(entry.group(1)), entry.group(2), entry.group(3).lstrip("\\")
        if in_submodules:
            modules[name]["submodules"][cell] = count
        elif cell.startswith("fake"):
            modules[name]["macros"] += count
    return modules


def read_top_instances(netlist, top):
    """Module of each instance in the top module of the netlist."""
    instances = {}
    inside = False
    for line in netlist.splitlines():
        if re.match(rf"^module {top}\b", line):
            inside = True
            continue
        if inside and line.startswith("endmodule"):
            break
        match = re.match(r"^\s+\\?(\S*tws_\S+)\s+\\?(u_\S+)\s*\($", line)
        if inside and match:
            instances[match.group(2)] = match.group(1)
    return instances


def totals(modules, name):
    """Cells (macros included), area and macros of a module and everything below it."""
    module = modules[name]
    cells = module["cells"] - sum(module["submodules"].values())
    area = module["area"]
    macros = module["macros"]
    for child, count in module["submodules"].items():
        if child in modules:
            child_cells, _, child_macros = totals(modules, child)
            cells += count * child_cells
            macros += count * child_macros
    return cells, area, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("statistics", type=pathlib.Path, help="synth_stat.txt")
    parser.add_argument("netlist", type=pathlib.Path, help="1_2_yosys.v")
    parser.add_argument("--top", default="tws")
    args = parser.parse_args()

    modules = read_statistics(args.statistics.read_text())
    instances = read_top_instances(args.netlist.read_text(), args.top)
    if args.top not in modules:
        sys.exit(f"unit_cells: no statistics for {args.top}")
    missing = [unit for unit in UNITS if unit not in instances]
    if missing:
        sys.exit(f"unit_cells: units lost their hierarchy: {' '.join(missing)}")

    # The stat area of a module excludes its submodules, so area is summed like the cells
    def unit_area(name):
        module = modules[name]
        return module["area"] + sum(count * unit_area(child)
                                    for child, count in module["submodules"].items()
                                    if child in modules)

    rows = []
    for unit in UNITS:
        cells, _, macros = totals(modules, instances[unit])
        rows.append((unit, instances[unit], cells, macros, unit_area(instances[unit])))
    all_cells, _, all_macros = totals(modules, args.top)
    top_cells = all_cells - sum(row[2] for row in rows)
    top_macros = all_macros - sum(row[3] for row in rows)
    top_area = unit_area(args.top) - sum(row[4] for row in rows)
    rows.append(("top", args.top, top_cells, top_macros, top_area))

    print(f"{'unit':<10} {'module':<14} {'cells':>8} {'macros':>7} {'area um2':>10}")
    for unit, module, cells, macros, area in rows:
        # A parameterized module is named after its parameters; the source name is enough here
        module = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\([^\\]+).*$", r"\2", module)
        print(f"{unit:<10} {module:<14} {cells:>8} {macros:>7} {area:>10.1f}")
    print(f"{'total':<10} {'':<14} {all_cells:>8} {all_macros:>7} {unit_area(args.top):>10.1f}")


if __name__ == "__main__":
    main()

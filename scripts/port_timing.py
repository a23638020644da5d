#!/usr/bin/env python3
# Setup, hold and clock-to-output of each interface from the block's Liberty views, beside its port budgets

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INTERFACES = ("ins", "iss", "tick", "reg", "scan")
RESETS = ("rst_n", "reg_rst_n")
SCAN_CONTROLS = ("scan_en", "scan_mode")
SUPPLIES = ("VDD", "VDD_SW", "VSS")
MODE = "func"
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z_][\w.\[\]!]*|[-+]?\d[\w.+-]*|[-+]?\.\d[\w.+-]*)|([(){}:;,])|(\\\n))',
                   re.S)


def fail(message):
    print(f"port_timing: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: groups, simple and complex attributes
def tokens(text, path):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text '{text[position:position + 30].strip()}'")
        position = match.end()
        if match.group(1) or match.group(5):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("word", match.group(3))
        else:
            yield ("mark", match.group(4))


def parse_liberty(path):
    if not path.is_file():
        fail(f"no Liberty file at {path}")
    items = list(tokens(path.read_text(), path))
    position = 0

    def expect(mark):
        nonlocal position
        if position >= len(items) or items[position] != ("mark", mark):
            found = items[position][1] if position < len(items) else "end of file"
            fail(f"{path}: '{mark}' expected, found '{found}' after token {position}")
        position += 1

    def statements():
        nonlocal position
        body = []
        while position < len(items) and items[position] != ("mark", "}"):
            kind, name = items[position]
            if kind != "word":
                fail(f"{path}: a name expected, found '{name}' after token {position}")
            position += 1
            if items[position] == ("mark", ":"):
                position += 1
                value = []
                while items[position] != ("mark", ";"):
                    value.append(items[position][1])
                    position += 1
                position += 1
                body.append(("attribute", name, " ".join(value)))
                continue
            expect("(")
            arguments = []
            while items[position] != ("mark", ")"):
                if items[position] != ("mark", ","):
                    arguments.append(items[position][1])
                position += 1
            position += 1
            if position < len(items) and items[position] == ("mark", "{"):
                position += 1
                children = statements()
                expect("}")
                body.append(("group", name, arguments, children))
            else:
                expect(";")
                body.append(("complex", name, arguments))
        return body

    top = statements()
    if position != len(items) or len(top) != 1 or top[0][1] != "library":
        fail(f"{path}: not one library group")
    return top[0]


def groups(node, name):
    return [child for child in node[3] if child[0] == "group" and child[1] == name]


def attribute(node, name, default=None):
    for child in node[3]:
        if child[0] == "attribute" and child[1] == name:
            return child[2]
    return default


def complex_values(node, name):
    for child in node[3]:
        if child[0] == "complex" and child[1] == name:
            return [float(value) for argument in child[2] for value in argument.split(",")]
    return None


def table_at(table, templates, load, where):
    values = complex_values(table, "values")
    if values is None:
        fail(f"{where}: table {table[1]} has no values")
    if len(values) == 1:
        return values[0]
    index = complex_values(table, "index_1") or templates.get(table[2][0] if table[2] else "")
    if not index or len(index) != len(values):
        fail(f"{where}: table {table[1]} has {len(values)} values and no index of that length")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def read_view(path, load):
    library = parse_liberty(path)
    if attribute(library, "time_unit") != "1ps":
        fail(f"{path}: time unit is {attribute(library, 'time_unit')}, 1ps expected")
    if attribute(library, "capacitive_load_unit") is not None:
        fail(f"{path}: unexpected capacitive_load_unit attribute")
    unit = [child for child in library[3] if child[0] == "complex" and child[1] == "capacitive_load_unit"]
    if not unit or unit[0][2] != ["1", "fF"]:
        fail(f"{path}: capacitance unit is not 1 fF")
    templates = {}
    for template in groups(library, "lu_table_template"):
        templates[template[2][0]] = complex_values(template, "index_1")
    cells = groups(library, "cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]

    pins = groups(cell, "pin")
    for bus in groups(cell, "bus"):
        pins += groups(bus, "pin")

    arcs = []
    clocks = {}
    directions = {}
    for pin in pins:
        name = pin[2][0]
        directions[name] = attribute(pin, "direction")
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            where = f"{path}: pin {name}"
            tables = {child[1]: child for child in timing[3] if child[0] == "group"}
            if not tables:
                fail(f"{where}: a {kind} arc without tables")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clocks.setdefault(name, {})[kind] = [table_at(tables[edge], templates, load, where)
                                                    for edge in ("cell_rise", "cell_fall") if edge in tables]
            elif kind in ("setup_rising", "hold_rising"):
                values = [table_at(tables[edge], templates, load, where)
                          for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                arcs.append((name, related, kind.split("_")[0], values))
            elif kind in ("rising_edge", "combinational"):
                values = [table_at(tables[edge], templates, load, where)
                          for edge in ("cell_rise", "cell_fall") if edge in tables]
                arcs.append((name, related, "output" if kind == "rising_edge" else "combinational", values))
            else:
                fail(f"{where}: timing type {kind}, which this script does not read")
    return {"arcs": arcs, "clocks": clocks, "directions": directions}


def read_limits(path):
    if not path.is_file():
        fail(f"no limits at {path}")
    limits = tomllib.loads(path.read_text())
    timing = limits.get("timing", {})
    periods = {}
    uncertainty = {}
    for clock in timing.get("clock", []):
        if MODE in clock.get("modes", [MODE]) and clock["name"] not in periods:
            periods[clock["name"]] = clock["period_ns"] * 1000
            uncertainty[clock["name"]] = [value * 1000 for value in clock["uncertainty_ns"]]
    budgets = {}
    load = None
    for entry in timing.get("port", []):
        if "load_ff" in entry and load is None:
            load = float(entry["load_ff"])
        if MODE not in entry.get("modes", []):
            continue
        budgets[entry["name"]] = entry
    for clock in ("clk", "reg_clk"):
        if clock not in periods:
            fail(f"{path}: no {MODE} period for {clock}")
    if load is None:
        fail(f"{path}: no port load_ff")
    return periods, uncertainty, budgets, load


def budget_ps(budgets, interface, direction, period):
    for pattern, entry in budgets.items():
        if fnmatch.fnmatch(f"{interface.split()[0]}_x", pattern):
            if f"{direction}_ns" in entry:
                return entry[f"{direction}_ns"][1] * 1000
            if f"{direction}_pct" in entry:
                return entry[f"{direction}_pct"][1] / 100 * period
    fail(f"no {MODE} {direction} budget for {interface}_*")


def read_arrivals(path):
    if not path.is_file():
        fail(f"no clock arrival table at {path}; write it with scripts/clock_insertion.sh --out")
    means = {}
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        try:
            means[(row["corner"], row["clock"], row["group"])] = float(row["mean_ps"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed row {row}")
    return means


def interface_of(pin):
    base = pin.split("[")[0]
    if base in RESETS:
        return "reset"
    if base in SCAN_CONTROLS:
        return "scan control"
    prefix = base.split("_")[0]
    if prefix not in INTERFACES:
        fail(f"pin {pin} belongs to no interface")
    return prefix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, type=Path, help="Liberty view at SS (tws_slow.lib)")
    parser.add_argument("--fast", required=True, type=Path, help="Liberty view at FF (tws_fast.lib)")
    parser.add_argument("--arrivals", required=True, type=Path, help="table from clock_insertion.sh --out")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/tws.limits.toml")
    args = parser.parse_args()

    periods, uncertainty, budgets, load = read_limits(args.limits)
    means = read_arrivals(args.arrivals)

    print(f"Setup and hold against the clock pin, clock-to-output from it at the ports' {load:g} fF load (ps). "
          f"The block's share is the period less the {MODE} budget of the outside. Its use counts from the mean "
          "clock arrival at the flops, as the budgets do, and the margins take off the clock uncertainty.")
    for corner, path in (("SS", args.slow), ("FF", args.fast)):
        view = read_view(path, load)
        print(f"\n{corner}: {path}")
        for clock, paths in sorted(view["clocks"].items()):
            low = min(paths["min_clock_tree_path"])
            high = max(paths["max_clock_tree_path"])
            print(f"  clock tree path of {clock} in the view: {low:.1f} to {high:.1f} ps")

        rows = {}
        others = []
        for pin, related, kind, values in view["arcs"]:
            if not values:
                fail(f"{path}: pin {pin} has a {kind} arc from {related} without values")
            if kind == "combinational":
                others.append(f"{related} to {pin}: {min(values):.1f} to {max(values):.1f} ps")
                continue
            if related not in periods:
                fail(f"{path}: pin {pin} is timed against {related}, which is no clock")
            direction = view["directions"][pin]
            entry = rows.setdefault((interface_of(pin), related, direction), {"pins": set()})
            entry["pins"].add(pin)
            if kind == "output":
                entry["late"] = max(entry.get("late", -1e9), max(values))
                entry["early"] = min(entry.get("early", 1e9), min(values))
            else:
                entry[kind] = max(entry.get(kind, -1e9), max(values))
        timed = {pin for entry in rows.values() for pin in entry["pins"]}
        untimed = [pin for pin, direction in sorted(view["directions"].items())
                   if direction in ("input", "output") and pin not in timed and pin not in view["clocks"]
                   and pin not in SUPPLIES]
        supplies = [pin for pin in SUPPLIES if pin in view["directions"]]

        header = ("interface", "dir", "clock", "pins", "setup/late", "hold/early", "mean clk", "budget", "share",
                  "uses", "margin", "hold margin")
        print("  " + " ".join(f"{cell:>10}" for cell in header))
        order = (*INTERFACES, "scan control", "reset")
        for (interface, clock, direction), entry in sorted(
                rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][2])):
            key = (corner, clock, "flops")
            if key not in means:
                fail(f"{args.arrivals}: no flops row for {clock} at {corner}")
            mean = means[key]
            period = periods[clock]
            hold_uncertainty, setup_uncertainty = uncertainty[clock]
            if direction == "input":
                late, early = entry.get("setup"), entry.get("hold")
            else:
                late, early = entry.get("late"), entry.get("early")
            cells = [interface, direction[:3], clock, str(len(entry["pins"])),
                     "" if late is None else f"{late:.1f}", "" if early is None else f"{early:.1f}", f"{mean:.1f}"]
            if interface != "reset" and late is not None:
                budget = budget_ps(budgets, interface, direction, period)
                share = period - budget
                if direction == "input":
                    uses = late + mean
                    hold_margin = None if early is None else mean - early - hold_uncertainty
                else:
                    uses = late - mean
                    hold_margin = early - mean - hold_uncertainty
                cells += [f"{budget:.1f}", f"{share:.1f}", f"{uses:.1f}", f"{share - uses - setup_uncertainty:.1f}",
                          "" if hold_margin is None else f"{hold_margin:.1f}"]
            print("  " + " ".join(f"{cell:>10}" for cell in cells))
        for line in others:
            print(f"  combinational arc {line}")
        if supplies:
            print(f"  supply pins given as plain {view['directions'][supplies[0]]} pins: {', '.join(supplies)}")
        if untimed:
            print(f"  {len(untimed)} signal pins with no arc to a clock: {', '.join(untimed)}")

    print("\nPORT TIMING DONE")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Current, power and static drop of each rail at the workload, from a sign-off run's power and IR files

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RAILS = {"VDD": "power", "VDD_SW": "power", "VSS": "ground"}
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("macro", "clock", "sequential", "combinational")
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")

# Sign-off feeds each point as a square as wide as the M9 strap
FEED_UM = 1.8

# The specification's limit: 3% of the supply at 1.25 times the workload's power
LIMIT_PCT = 3.0
FACTOR = 1.25


def fail(message):
    print(f"rail_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_sources(path):
    if not path.is_file():
        fail(f"no feed points at {path}")
    text = path.read_text()
    points = {rail: [] for rail in RAILS}
    rail = None
    bump = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if match := re.fullmatch(r"(\w+) = \[", stripped):
            rail = match.group(1)
            if rail not in RAILS:
                fail(f"{path}:{number}: rail {rail} is none of {', '.join(RAILS)}")
        elif match := re.fullmatch(r"# bump at \(([-\d.]+), ([-\d.]+)\)", stripped):
            bump = (float(match.group(1)), float(match.group(2)))
        elif match := re.fullmatch(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\],?', stripped):
            if rail is None or bump is None:
                fail(f"{path}:{number}: feed point outside a rail or before its bump")
            if match.group(1) != "M9":
                fail(f"{path}:{number}: feed point on {match.group(1)}, M9 expected")
            points[rail].append((bump, float(match.group(2)), float(match.group(3))))
        elif stripped == "]":
            rail = None
            bump = None
        elif stripped == "" or stripped == "[power.sources]" or (stripped.startswith("#") and number == 1):
            continue
        else:
            fail(f"{path}:{number}: unparsed line: {stripped}")

    # The comments carry the bumps, so the TOML reading must give the same points
    table = tomllib.loads(text).get("power", {}).get("sources", {})
    for rail in RAILS:
        listed = [(layer, x, y) for layer, x, y in table.get(rail, [])]
        if listed != [("M9", x, y) for _, x, y in points[rail]] or not listed:
            fail(f"{path}: the feed points of {rail} differ between the comments' reading and the TOML's")
    return points


def read_log(path):
    if not path.is_file():
        fail(f"no solver log at {path}")
    text = path.read_text()
    figures = {}
    for label, key in (("Supply voltage", "volts"), ("Total power", "watts")):
        match = re.search(rf"^{label}\s*: ([-\d.e+]+) [VW]$", text, re.M)
        if not match:
            fail(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def csv_rows(path, header):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            fail(f"{path}: the header is not {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, {len(header)} expected")
            yield number, row


def tab_rows(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != INSTANCE_HEADER:
            fail(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(INSTANCE_HEADER):
                fail(f"{path}:{number}: {len(row)} fields, {len(INSTANCE_HEADER)} expected")
            try:
                float(row[5])
            except ValueError:
                fail(f"{path}:{number}: power is not a number")
            yield number, row


def feed_current(path, feeds):
    half = FEED_UM / 2
    boxes = [(bump, x - half, y - half, x + half, y + half) for bump, x, y in feeds]

    def bump_at(layer, x, y):
        if layer != "M9":
            return None
        for bump, x0, y0, x1, y1 in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return bump
        return None

    per_bump = {bump: 0.0 for bump, _, _ in feeds}
    segments = 0
    largest = (0.0, "")
    for number, row in csv_rows(path, CURRENT_HEADER):
        try:
            x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
        except ValueError:
            fail(f"{path}:{number}: a field is not a number")
        if current < 0:
            fail(f"{path}:{number}: negative current")
        inside = bump_at(row[0], x0, y0)
        outside = bump_at(row[3], x1, y1)
        segments += 1
        if current > largest[0]:
            layers = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            largest = (current, f"{layers} at ({x0:.2f}, {y0:.2f})")
        if (inside is None) != (outside is None):
            per_bump[inside or outside] += current
    if segments == 0:
        fail(f"{path}: no segments")
    for bump, current in per_bump.items():
        if current == 0:
            fail(f"{path}: no current leaves the feed points of the bump at {bump}")
    return per_bump, largest


def worst_drop(path, kind, volts):
    worst = None
    for number, row in csv_rows(path, VOLTAGE_HEADER):
        try:
            value = float(row[5])
        except ValueError:
            fail(f"{path}:{number}: voltage is not a number")
        drop = volts - value if kind == "power" else value
        if worst is None or drop > worst[0]:
            worst = (drop, row[0].replace("\\", ""), float(row[3]), float(row[4]))
    if worst is None:
        fail(f"{path}: no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path,
                        help="sign-off output folder with report.json, ir/ and power/")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff/power_sources.toml")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/tws.limits.toml")
    args = parser.parse_args()

    points = read_sources(args.sources)

    # Rails. The ground solve runs at 0 V, so the supply is the power rails' voltage.
    supply = read_log(args.signoff / "ir" / "VDD.log")["volts"]
    rails = {}
    for rail, kind in RAILS.items():
        log = read_log(args.signoff / "ir" / f"{rail}.log")
        expected = supply if kind == "power" else 0.0
        if log["volts"] != expected:
            fail(f"{rail}: the solver ran at {log['volts']} V, {expected} V expected")
        per_bump, largest = feed_current(args.signoff / "ir" / f"{rail}.current.csv", points[rail])
        amps = sum(per_bump.values())
        # The solver's own power total must match the current that we find entering at the feeds
        if abs(amps * supply - log["watts"]) > 0.01 * log["watts"]:
            fail(f"{rail}: {amps:.4f} A at the feed points gives {amps * supply * 1e3:.2f} mW, "
                 f"and the solver took {log['watts'] * 1e3:.2f} mW")
        drop, instance, x, y = worst_drop(args.signoff / "ir" / f"{rail}.voltage.csv", kind, supply)
        rails[rail] = (supply, amps, per_bump, drop, instance, x, y, largest)

    # Groups
    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        fail(f"no report at {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    wanted = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{report_path}: no figures {', '.join(missing)}")
    total = figures["power_mw"]
    if abs(sum(figures[f"{group}_power_mw"] for group in GROUPS) - total) > 0.001 * total:
        fail(f"{report_path}: the groups do not add up to power_mw")

    # Macros: their typical views at the workload's activity, and the fixed figure per macro
    if not args.limits.is_file():
        fail(f"no limits at {args.limits}")
    fixed = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    view_mw = 0.0
    fixed_mw = 0.0
    count = 0
    for number, row in tab_rows(args.signoff / "power" / "instances.tsv"):
        if row[1] in MACROS:
            if row[1] not in fixed:
                fail(f"{args.limits}: no power.macro_mw for {row[1]}")
            view_mw += float(row[5]) * 1e3
            fixed_mw += fixed[row[1]]
            count += 1
    if count == 0:
        fail("no macro in the power table")

    print(f"Workload power by rail, from {args.signoff} (current entering at the feed points of each rail)")
    print(f"{'rail':8} {'volts':>6} {'current (A)':>12} {'power (mW)':>11} {'bumps':>6} {'per bump (mA)':>17}"
          f" {'drop (mV)':>10} {'drop (%)':>9} {'x1.25 (mV)':>11} {'x1.25 (%)':>10}  worst node")
    for rail, (volts, amps, per_bump, drop, instance, x, y, largest) in rails.items():
        bump_ma = [current * 1e3 for current in per_bump.values()]
        print(f"{rail:8} {volts:6.2f} {amps:12.4f} {amps * volts * 1e3:11.2f} {len(per_bump):6d}"
              f" {min(bump_ma):7.2f} to {max(bump_ma):6.2f} {drop * 1e3:10.2f} {drop / volts * 100:9.2f}"
              f" {drop * FACTOR * 1e3:11.2f} {drop * FACTOR / volts * 100:10.2f}  {instance} ({x:.2f}, {y:.2f})")
    print("\nBumps and their feed points on M9 (um), with the current entering there at the workload")
    print(f"{'rail':8} {'bump x':>8} {'bump y':>8} {'points':>7} {'strap x':>17} {'feed y':>17} {'current (mA)':>13}")
    for rail, (volts, amps, per_bump, drop, instance, x, y, largest) in rails.items():
        for bump, current in sorted(per_bump.items()):
            feeds = [(fx, fy) for at, fx, fy in points[rail] if at == bump]
            straps = sorted({fx for fx, _ in feeds})
            low = min(fy for _, fy in feeds)
            high = max(fy for _, fy in feeds)
            print(f"{rail:8} {bump[0]:8.2f} {bump[1]:8.2f} {len(feeds):7d} {', '.join(f'{fx:.3f}' for fx in straps):>17}"
                  f" {low:8.3f} to {high:6.3f} {current * 1e3:13.2f}")
    print("\nLargest current in one grid segment: "
          + ", ".join(f"{rail} {rails[rail][7][0] * 1e3:.2f} mA ({rails[rail][7][1]})" for rail in rails))
    print(f"Limit {LIMIT_PCT}% of the supply at {FACTOR} times the workload's power. Static drop is linear in "
          "current, so the x1.25 columns scale the drop.")

    print(f"\nWorkload power by group (estimate), sign-off report {report_path}")
    for group in GROUPS:
        print(f"  {group:14} {figures[f'{group}_power_mw']:8.2f} mW")
    print(f"  {'total':14} {total:8.2f} mW")
    print(f"  macros: {view_mw:.2f} mW from their typical views at the workload's activity and {fixed_mw:.2f} mW "
          f"from power.macro_mw for {count} macros, {view_mw + fixed_mw:.2f} mW together")
    print("\nRAIL POWER DONE")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Static IR drop map of each rail from a sign-off run's voltage files, as runs/RUN_ir_RAIL.png

import argparse
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
RAILS = {"VDD": "power", "VDD_SW": "power", "VSS": "ground"}
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
FENCE = "heap_fence"
BIN_UM = 2.0
PIXELS_PER_UM = 3.0
COLOURS = 48
FONT = "DejaVu-Sans"

# Viridis, sampled at nine points
PALETTE = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37),
], dtype=float)
EMPTY = (205, 205, 205)


def fail(message):
    print(f"ir_maps: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


def read_supply(path):
    found = [line for line in read_text(path) if line.startswith("Supply voltage")]
    match = re.fullmatch(r"Supply voltage\s*:\s*(\S+) V", found[0].strip()) if len(found) == 1 else None
    if match is None:
        fail(f"{path}: no single 'Supply voltage' line")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{path}: supply voltage '{match.group(1)}' is not a number")


def read_voltages(path):
    lines = read_text(path)
    if not lines or lines[0] != HEADER:
        fail(f"{path}: the first line is not the header '{HEADER}'")

    names, values = [], []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            value = tuple(float(field) for field in fields[3:])
        except ValueError:
            value = ()
        if not all(math.isfinite(field) for field in value) or not value:
            fail(f"{path}:{number}: a location or voltage is not a number")
        values.append(value)
        names.append(fields[0].replace("\\", ""))
    if not values:
        fail(f"{path} holds no node")
    return names, np.array(values)


def read_outline(path):
    """Die area and fence boxes in um, from the DEF header."""
    if not path.is_file():
        fail(f"no DEF at {path}")
    units = die = None
    fence = []
    with path.open() as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif fields[:2] == ["-", FENCE]:
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                corners = [float(value) for pair in pairs for value in pair]
                fence += [corners[i:i + 4] for i in range(0, len(corners), 4)]
    if units is None or die is None or not fence:
        fail(f"{path}: the header lacks the units, the die area or the region {FENCE}")
    if len(die) != 4 or any(len(box) != 4 for box in fence):
        fail(f"{path}: the die area or the region {FENCE} is not made of rectangles")
    return [value / units for value in die], [[value / units for value in box] for box in fence]


def read_sources(path):
    """Bumps of each rail, each with its feed points, from signoff/power_sources.toml."""
    rails = {}
    rail = None
    number_text = r"(-?\d+(?:\.\d+)?)"
    for number, line in enumerate(read_text(path), 1):
        start = re.fullmatch(r"(\w+) = \[", line)
        bump = re.fullmatch(rf"\s+# bump at \({number_text}, {number_text}\)", line)
        point = re.fullmatch(rf'\s+\["\w+", {number_text}, {number_text}\],', line)
        if not line.strip() or line.startswith("#") or line == "[power.sources]":
            continue
        if start and rail is None:
            rail = rails.setdefault(start.group(1), [])
        elif bump and rail is not None:
            rail.append(((float(bump.group(1)), float(bump.group(2))), []))
        elif point and rail:
            rail[-1][1].append((float(point.group(1)), float(point.group(2))))
        elif line == "]" and rail is not None:
            rail = None
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    for name in RAILS:
        if not rails.get(name) or any(not points for _, points in rails[name]):
            fail(f"{path}: {name} has no bump, or a bump without feed points")
    return rails


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.minimum(position.astype(int), len(PALETTE) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * PALETTE[low] + weight * PALETTE[low + 1]).round().astype(np.uint8)


def tick_step(top, steps):
    return next((step for step in steps if top / step <= 6), steps[-1])


def draw_map(rail, run, names, nodes, supply, reference, die, fence, bumps, out):
    # Drop per node: sag below the supply, or rise above ground
    drop_mv = 1000 * (supply - nodes[:, 2] if RAILS[rail] == "power" else nodes[:, 2] - supply)
    worst = int(np.argmax(drop_mv))
    worst_mv = drop_mv[worst]
    worst_pct = worst_mv / (10 * reference)
    worst_x, worst_y = nodes[worst, 0], nodes[worst, 1]

    # Worst drop of each bin over the die
    die_x, die_y, die_right, die_top = die
    columns = math.ceil((die_right - die_x) / BIN_UM)
    rows = math.ceil((die_top - die_y) / BIN_UM)
    column = np.floor((nodes[:, 0] - die_x) / BIN_UM).astype(int)
    row = np.floor((nodes[:, 1] - die_y) / BIN_UM).astype(int)
    outside = (nodes[:, 0] < die_x) | (nodes[:, 0] > die_right) | (nodes[:, 1] < die_y) | (nodes[:, 1] > die_top)
    if outside.any():
        fail(f"{rail}: {int(outside.sum())} nodes lie outside the die")
    bins = np.full((rows, columns), np.nan)
    np.fmax.at(bins, (np.minimum(row, rows - 1), np.minimum(column, columns - 1)), drop_mv)

    # Canvas
    map_width = round((die_right - die_x) * PIXELS_PER_UM)
    map_height = round((die_top - die_y) * PIXELS_PER_UM)
    left, top = 56, 58
    bar_left = left + map_width + 52
    width, height = bar_left + 18 + 64, top + map_height + 64
    canvas = np.full((height, width, 3), 255, dtype=np.uint8)

    # Raster, north up
    scale_top = max(1.0, math.ceil(worst_mv))
    pixel_x = (np.arange(map_width) + 0.5) / PIXELS_PER_UM
    pixel_y = (die_top - die_y) - (np.arange(map_height) + 0.5) / PIXELS_PER_UM
    pixel_row = np.minimum((pixel_y / BIN_UM).astype(int), rows - 1)
    pixel_column = np.minimum((pixel_x / BIN_UM).astype(int), columns - 1)
    grid = bins[pixel_row][:, pixel_column]
    raster = colour(np.nan_to_num(grid) / scale_top)
    raster[np.isnan(grid)] = EMPTY
    canvas[top:top + map_height, left:left + map_width] = raster

    # Colour bar
    bar_fraction = 1 - (np.arange(map_height) + 0.5) / map_height
    canvas[top:top + map_height, bar_left:bar_left + 18] = colour(bar_fraction)[:, None, :]

    def at(x, y):
        return left + (x - die_x) * PIXELS_PER_UM, top + (die_top - y) * PIXELS_PER_UM

    marks = [f"font {FONT}", "font-size 12", "stroke-width 1"]

    # Die and fence outlines
    marks += ["fill none", "stroke black",
              f"rectangle {left - 0.5},{top - 0.5} {left + map_width - 0.5},{top + map_height - 0.5}"]
    for fence_x, fence_y, fence_right, fence_top in fence:
        x0, y0 = at(fence_x, fence_top)
        x1, y1 = at(fence_right, fence_y)
        box = f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"
        marks += ["stroke white", "stroke-width 3", box, "stroke black", "stroke-width 2", "stroke-dasharray 7 4", box]
        marks += ["stroke-dasharray none", "stroke-width 1"]

    # Bumps of this rail and their feed points
    for (bump_x, bump_y), points in bumps:
        centre_x, centre_y = at(bump_x, bump_y)
        radius = max(math.hypot(x - bump_x, y - bump_y) for x, y in points) * PIXELS_PER_UM + 4
        ring = f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + radius:.1f},{centre_y:.1f}"
        outer_ring = f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + radius + 1.5:.1f},{centre_y:.1f}"
        marks += ["fill none", "stroke white", "stroke-width 2", ring, "stroke black", "stroke-width 1", outer_ring]
        marks += ["fill white", "stroke black"]
        for x, y in points:
            point_x, point_y = at(x, y)
            marks.append(f"rectangle {point_x - 1.5:.1f},{point_y - 1.5:.1f} {point_x + 1.5:.1f},{point_y + 1.5:.1f}")

    # Worst node, labelled on the side with room
    point_x, point_y = at(worst_x, worst_y)
    ring = f"circle {point_x:.1f},{point_y:.1f} {point_x + 8:.1f},{point_y:.1f}"
    marks += ["fill none", "stroke black", "stroke-width 4", ring, "stroke red", "stroke-width 2", ring]
    marks += [f"line {point_x - 13:.1f},{point_y:.1f} {point_x - 4:.1f},{point_y:.1f}",
              f"line {point_x + 4:.1f},{point_y:.1f} {point_x + 13:.1f},{point_y:.1f}"]
    label = f"{worst_mv:.2f} mV"
    east = worst_x < (die_x + die_right) / 2
    marks += ["stroke none", "fill white", "text-undercolor #000000A0", f"text-anchor {'start' if east else 'end'}"]
    marks.append(f"text {point_x + (16 if east else -16):.1f},{point_y + 4:.1f} '{label}'")
    marks += ["text-undercolor none", "fill black"]

    # Axes in um
    marks.append("text-anchor middle")
    for value in range(0, int(die_right) + 1, 50):
        x, y = at(value, die_y)
        marks += [f"line {x:.1f},{y:.1f} {x:.1f},{y + 4:.1f}", f"text {x:.1f},{y + 17:.1f} '{value}'"]
    marks.append(f"text {left + map_width / 2:.1f},{top + map_height + 31:.1f} 'x (um)'")
    bins_note = f"{BIN_UM:g} um bins, each at its worst node"
    marks += ["text-anchor end", f"text {left + map_width},{top + map_height + 31:.1f} '{bins_note}'"]
    for value in range(0, int(die_top) + 1, 50):
        x, y = at(die_x, value)
        marks += [f"line {x - 4:.1f},{y:.1f} {x:.1f},{y:.1f}", f"text {x - 7:.1f},{y + 4:.1f} '{value}'"]
    marks.append(f"text {left - 7:.1f},{top - 8:.1f} 'y (um)'")

    # Scale in mV on the left of the bar, in % of the supply on the right
    step_mv = tick_step(scale_top, (0.5, 1, 2, 5, 10, 20, 50))
    for tick in np.arange(0, scale_top + 1e-9, step_mv):
        y = top + map_height * (1 - tick / scale_top)
        marks += [f"line {bar_left},{y:.1f} {bar_left + 5},{y:.1f}", f"text {bar_left - 4},{y + 4:.1f} '{tick:g}'"]
    scale_top_pct = scale_top / (10 * reference)
    step_pct = tick_step(scale_top_pct, (0.05, 0.1, 0.2, 0.5, 1, 2, 5))
    marks.append("text-anchor start")
    for tick in np.arange(0, scale_top_pct + 1e-9, step_pct):
        y = top + map_height * (1 - tick / scale_top_pct)
        marks += [f"line {bar_left + 13},{y:.1f} {bar_left + 18},{y:.1f}",
                  f"text {bar_left + 22},{y + 4:.1f} '{tick:.2f}'"]
    marks += ["text-anchor end", f"text {bar_left - 4},{top - 8} 'mV'"]
    marks += ["text-anchor start", f"text {bar_left + 22},{top - 8} '%'"]

    # Title and legend
    title = f"{rail} static IR drop, run {run}: worst {worst_mv:.2f} mV, {worst_pct:.2f}% of {reference:g} V"
    marks += ["font-size 15", f"text {left},22 '{title}'"]
    marks += ["font-size 12", f"text {left},41 'at {names[worst]} ({worst_x:.2f}, {worst_y:.2f}) um'"]
    legend_y = top + map_height + 52
    middle = legend_y - 4
    marks += [f"text {left + 22},{legend_y} '{rail} bump, feed points'", f"text {left + 252},{legend_y} 'worst node'",
              f"text {left + 382},{legend_y} 'VDD_SW fence'", f"text {left + 520},{legend_y} 'no node in bin'"]
    marks += ["fill none", "stroke white", "stroke-width 2", f"circle {left + 9},{middle} {left + 16},{middle}"]
    marks += ["stroke black", "stroke-width 1", f"circle {left + 9},{middle} {left + 17.5},{middle}"]
    marks += ["fill white", f"rectangle {left + 7.5},{middle - 1.5} {left + 10.5},{middle + 1.5}"]
    marks += ["fill none", "stroke red", "stroke-width 2", f"circle {left + 238},{middle} {left + 244},{middle}"]
    marks += ["stroke black", "stroke-dasharray 7 4", f"line {left + 342},{middle} {left + 376},{middle}"]
    marks += ["stroke-dasharray none", "stroke-width 1", "fill #CDCDCD",
              f"rectangle {left + 502},{middle - 6} {left + 514},{middle + 6}"]

    # Write through ImageMagick, reduced to a small palette
    out.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.rgb"
        raw.write_bytes(canvas.tobytes())
        # Dates are left out of the file, so a rerun on the same run gives the same bytes
        command = ["convert", "-size", f"{width}x{height}", "-depth", "8", f"rgb:{raw}",
                   "-draw", "\n".join(marks), "-colors", str(COLOURS),
                   "-set", "comment", f"Generated by scripts/ir_maps.py from the sign-off voltage files of run {run}",
                   "-define", "png:exclude-chunks=date,time", f"PNG8:{out}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            fail(f"{rail}: convert ran past 120 s")
    if result.returncode != 0 or not out.is_file():
        fail(f"{rail}: convert failed: {result.stderr.strip()}")
    return worst_mv, worst_pct, names[worst], worst_x, worst_y


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of each rail, from a sign-off run.")
    parser.add_argument("run", help="run name, as in runs/")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/tws",
                        help="sign-off output folder, holding ir/ and layout/final.def")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff/power_sources.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "runs")
    options = parser.parse_args()

    if shutil.which("convert") is None:
        fail("ImageMagick convert is not on the PATH")
    if not options.out.is_dir():
        fail(f"no output folder {options.out}")
    die, fence = read_outline(options.signoff / "layout/final.def")
    sources = read_sources(options.sources)

    # The percentage is of the core supply, for the ground rail too
    ir = options.signoff / "ir"
    supplies = {rail: read_supply(ir / f"{rail}.log") for rail in RAILS}
    references = {supplies[rail] for rail in RAILS if RAILS[rail] == "power"}
    if len(references) != 1 or min(references) <= 0:
        fail(f"the power rails' logs give supplies {sorted(references)}, one positive voltage expected")
    if any(supplies[rail] != 0 for rail in RAILS if RAILS[rail] == "ground"):
        fail("a ground rail's log gives a supply other than 0 V")
    reference = references.pop()

    # Every rail's file is read before any picture is written, so a bad file leaves no partial set
    voltages = {rail: read_voltages(ir / f"{rail}.voltage.csv") for rail in RAILS}
    for rail, (names, nodes) in voltages.items():
        out = options.out / f"{options.run}_ir_{rail}.png"
        worst_mv, worst_pct, name, x, y = draw_map(rail, options.run, names, nodes, supplies[rail], reference,
                                                   die, fence, sources[rail], out)
        print(f"{rail}: worst {worst_mv:.3f} mV, {worst_pct:.4f}% of {reference:g} V, at {name} ({x:.3f}, {y:.3f}) um,"
              f" {len(nodes)} nodes: {out} ({out.stat().st_size} bytes)")


main()

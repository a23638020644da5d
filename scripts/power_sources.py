# Bump feed points for sign-off's drop check, from the bump plan and the M9 straps of the floorplan

import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RAILS = ("VDD", "VDD_SW", "VSS")
HEADER = ["net", "bump_x_um", "bump_y_um", "feed_layer", "feed_x_um", "feed_y_um"]
LAYER = "M9"

# Bump pad, taken as a square 16 um across. The package has not fixed the pad size, and a small pad
# feeds a short length of each strap, which errs towards more drop.
PAD_UM = 16.0


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_bumps(path):
    if not path.is_file():
        fail(f"no bump plan at {path}; the floorplan writes it with the power grid")
    lines = path.read_text().splitlines()
    if not lines or lines[0].lstrip("#").split() != HEADER:
        fail(f"{path}: the first line is not the header '# {' '.join(HEADER)}'")

    bumps = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
        net, layer = fields[0], fields[3]
        if net not in RAILS:
            fail(f"{path}:{number}: net {net} is none of {', '.join(RAILS)}")
        if layer != LAYER:
            fail(f"{path}:{number}: feed layer {layer}, {LAYER} expected")
        try:
            x, y, feed_x, feed_y = (float(fields[i]) for i in (1, 2, 4, 5))
        except ValueError:
            fail(f"{path}:{number}: a coordinate is not a number")
        bumps.append((net, x, y, feed_x, feed_y))

    for rail in RAILS:
        if not any(bump[0] == rail for bump in bumps):
            fail(f"{path}: no {rail} bump")
    return bumps


def read_straps(path):
    if not path.is_file():
        fail(f"no floorplan database at {path}")
    try:
        import odb
    except ImportError:
        fail("odb is missing: run this with openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()

    straps = {}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            fail(f"{path} has no net {rail}")
        boxes = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != LAYER:
                    continue
                boxes.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            fail(f"{path}: {rail} has no {LAYER} strap")
        straps[rail] = [tuple(value / units for value in box) for box in sorted(boxes)]
    return straps, units


def spread(low, high, step):
    """Centres of squares of side step that cover low to high."""
    count = max(1, math.ceil((high - low - step) / step - 1e-9) + 1)
    if count == 1:
        return [(low + high) / 2]
    return [low + step / 2 + (high - low - step) * i / (count - 1) for i in range(count)]


def feed_points(bump, straps, units):
    net, x, y, feed_x, feed_y = bump
    half = PAD_UM / 2
    pad = (x - half, y - half, x + half, y + half)

    points = []
    planned = False
    for left, low, right, high in straps[net]:
        if left <= feed_x <= right and low <= feed_y <= high:
            planned = True
        # Straps under the pad across their whole width, fed along the length that the pad covers
        if high - low >= right - left:
            width = right - left
            if left < pad[0] or right > pad[2] or high <= pad[1] or low >= pad[3]:
                continue
            centre = (left + right) / 2
            for along in spread(max(low, pad[1]), min(high, pad[3]), width):
                points.append((centre, along))
        else:
            width = high - low
            if low < pad[1] or high > pad[3] or right <= pad[0] or left >= pad[2]:
                continue
            centre = (low + high) / 2
            for along in spread(max(left, pad[0]), min(right, pad[2]), width):
                points.append((along, centre))

    where = f"{net} bump at ({x:.2f}, {y:.2f}) um"
    if not planned:
        fail(f"the {where} is planned on a strap at ({feed_x:.2f}, {feed_y:.2f}) um, where {net} has no {LAYER} strap")
    if not points:
        fail(f"the {where} has no {LAYER} strap of its net under its {PAD_UM:g} um pad")
    grid = 1 / units
    return sorted({(round(round(px / grid) * grid, 3), round(round(py / grid) * grid, 3)) for px, py in points})


def main():
    parser = argparse.ArgumentParser()
    results = ROOT / "build/flow/results/asap7/tws/base"
    reports = ROOT / "build/flow/reports/asap7/tws/base"
    parser.add_argument("--bumps", type=Path, default=reports / "2_4_bumps.txt")
    parser.add_argument("--odb", type=Path, default=results / "2_floorplan.odb")
    parser.add_argument("--out", type=Path, default=ROOT / "signoff/power_sources.toml")
    options = parser.parse_args(sys.argv[1:])

    bumps = read_bumps(options.bumps)
    straps, units = read_straps(options.odb)

    lines = [
        "# Generated by scripts/power_sources.py (openroad -python) from the bump plan and the floorplan's M9 straps; do not edit",
        "",
        "[power.sources]",
    ]
    counts = {}
    for rail in RAILS:
        lines.append(f"{rail} = [")
        for bump in (bump for bump in bumps if bump[0] == rail):
            points = feed_points(bump, straps, units)
            counts[rail] = counts.get(rail, 0) + len(points)
            lines.append(f"  # bump at ({bump[1]:.2f}, {bump[2]:.2f})")
            lines += [f'  ["{LAYER}", {px:.3f}, {py:.3f}],' for px, py in points]
        lines.append("]")
    options.out.write_text("\n".join(lines) + "\n")

    for rail in RAILS:
        count = sum(1 for bump in bumps if bump[0] == rail)
        print(f"{rail}: {count} bumps, {counts[rail]} feed points")
    print(f"wrote {options.out}")


main()

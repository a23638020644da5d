#!/usr/bin/env python3
# Signal pins of the abstract LEF by die edge, buses folded into one row per edge and layer

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "south", "east", "north")
BIT = re.compile(r"^(\S+)\[(\d+)\]$")

# Tolerance on the die edge, in um
TOUCH_UM = 0.001


def fail(message):
    print(f"pins_by_edge: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    if not path.is_file():
        fail(f"no LEF at {path}")

    size = None
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]

        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword not in ("LAYER", "RECT"):
                fail(f"{where}: unparsed line in OBS: {raw.strip()}")
            continue

        if pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1].lower()
            elif keyword == "PORT" and not in_port:
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if layer is None or len(words) != 6 or words[5] != ";":
                    fail(f"{where}: unparsed RECT: {raw.strip()}")
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    fail(f"{where}: RECT with a coordinate that is not a number")
                pin["shapes"].append((layer, box))
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False
                layer = None
            elif keyword == "END" and not in_port and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            else:
                fail(f"{where}: unparsed line in PIN {pin['name']}: {raw.strip()}")
            continue

        if keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
        elif keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{where}: unparsed SIZE: {raw.strip()}")
            size = (float(words[1]), float(words[3]))
        elif keyword == "OBS" and len(words) == 1:
            in_obs = True
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                         "CLASS", "END"):
            continue
        else:
            fail(f"{where}: unparsed line: {raw.strip()}")

    if pin is not None:
        fail(f"{path}: PIN {pin['name']} has no END")
    if size is None:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no PIN")
    return size, pins


def edge_of(shapes, width, height, name):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        touched = [edge for edge, hit in (("west", x0 <= TOUCH_UM), ("east", x1 >= width - TOUCH_UM),
                                          ("south", y0 <= TOUCH_UM), ("north", y1 >= height - TOUCH_UM)) if hit]
        if len(touched) != 1:
            fail(f"pin {name} touches {len(touched)} die edges with a shape")
        edges.add(touched[0])
    if len(edges) != 1:
        fail(f"pin {name} has shapes on the {' and '.join(sorted(edges))} edges")
    return edges.pop()


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous - 1:
            ranges.append((start, previous))
            start = bit
        previous = bit
    ranges.append((start, previous))
    return ",".join(str(a) if a == b else f"{a}:{b}" for a, b in ranges)


def bit_order(bits):
    if len(bits) == 1:
        return ""
    ordered = [bit for bit, _ in sorted(bits, key=lambda item: item[1])]
    if ordered == sorted(ordered):
        return "lowest bit at From"
    if ordered == sorted(ordered, reverse=True):
        return "lowest bit at To"
    return "mixed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract LEF of the block")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)

    rows = defaultdict(list)
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            supplies.append(name)
            continue
        if pin["use"] != "signal":
            fail(f"pin {name} has USE {pin['use']}")
        if pin["direction"] not in ("input", "output"):
            fail(f"signal pin {name} has direction {pin['direction']}")
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if len(layers) != 1:
            fail(f"pin {name} has shapes on {', '.join(layers)}")
        edge = edge_of(pin["shapes"], width, height, name)
        x0, y0, x1, y1 = pin["shapes"][0][1]
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        rows[(edge, layers[0], base, pin["direction"])].append((bit, position))

    table = []
    for (edge, layer, base, direction), bits in rows.items():
        if any(bit is None for bit, _ in bits) and len(bits) > 1:
            fail(f"{base} is both a single pin and a bus on the {edge} edge, {layer}")
        positions = [position for _, position in bits]
        label = base if bits[0][0] is None else f"{base}[{bit_ranges([bit for bit, _ in bits])}]"
        table.append((EDGES.index(edge), min(positions), edge, label, direction, len(bits), layer,
                      min(positions), max(positions), bit_order(bits)))
    table.sort()

    header = ("Edge", "Pins", "Direction", "Bits", "Layer", "From (um)", "To (um)", "Order")
    body = [(edge, label, direction, str(count), layer, f"{low:.3f}", f"{high:.3f}", order)
            for _, _, edge, label, direction, count, layer, low, high, order in table]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in (header, *body):
            print("   * - " + "\n     - ".join(f"``{cell}``" if row is not header and index == 1 else cell
                                                for index, cell in enumerate(row)))
    else:
        widths = [max(len(row[i]) for row in (header, *body)) for i in range(len(header))]
        for row in (header, *body):
            print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip())

    counts = {edge: sum(int(row[3]) for row in body if row[0] == edge) for edge in EDGES}
    print()
    print(f"Die {width} x {height} um, {sum(counts.values())} signal pins: "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + f"; supply pins {', '.join(sorted(supplies))}. Positions are pin centres along the edge, "
            "x for south and north, y for west and east.")


if __name__ == "__main__":
    main()

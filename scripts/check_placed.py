#!/usr/bin/env python3
"""Holds a placed tws database and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_ODB = "build/flow/results/asap7/tws/base/3_place.odb"

# Targets. Numbers that the flow sets (utilization, aspect, fence width and fill, row halo, routing layers) are
# read from flow/config.mk, and these are the tolerances around them.
TARGETS = {
    "utilization_margin_pct": (-7.0, 13.0),  # placed cells and macros over the core, around TWS_UTILIZATION
    "aspect_tolerance": 0.05,
    "fence_utilization_margin_pct": 13.0,  # heap cells over the fence area its macros leave, above TWS_FENCE_UTILIZATION
    "channel_um": (8.0, 30.0),  # shared pin channel between the banks of a pair
    "heap_macro_east_gap_um": 2.0,  # heap macro east edge to the core's east edge
    "chains": 8,
    "top_signal_layer": "M7",
}

PIN_SIDES = [
    ("ins_*", "west"),
    ("iss_*", "west"),
    ("tick_*", "south"),
    ("clk", "south"),
    ("reg_*", "north"),
    ("scan_*", "north"),
]

# Chain number: clock root and power domain of every flop on it
CHAINS = {
    0: ("clk", "always-on"),
    1: ("clk", "always-on"),
    2: ("clk", "always-on"),
    3: ("clk", "always-on"),
    4: ("clk", "heap"),
    5: ("clk", "heap"),
    6: ("clk", "heap"),
    7: ("reg_clk", "always-on"),
}

BANK_MASTER = "fakeram_256x64"
HEAP_UNIT = "u_heap/"
SCAN_CLAMP = "u_clamp/scan_clamp_"
# Names on the switched supply: the heap's own cells and the cells that the flow adds to its domain
HEAP_DOMAIN = re.compile(r"^u_heap/|(^|/)fence_[^/]*$")
FENCE_NAME = "heap_fence"


def flow_settings(path):
    """Plain assignments of the ORFS configuration; anything that make must expand is left out."""
    settings = {}
    if not os.path.exists(path):
        return settings
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def pending_items(path):
    """Rows of signoff/pending under this script's own key, check_placed.ITEM."""
    items = {}
    if not os.path.exists(path):
        return items
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith("check_placed."):
            items[fields[0][len("check_placed."):]] = fields[1].strip() if len(fields) > 1 else ""
    return items


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.waived = set()

    def item(self, name, ok, text):
        if ok:
            print(f"PASS     {name:14} {text}")
        elif name in self.pending:
            print(f"PENDING  {name:14} {text} ({self.pending[name]})")
            self.waived.add(name)
        else:
            print(f"FAIL     {name:14} {text}")
            self.failed.append(name)

    def finish(self):
        for name in sorted(set(self.pending) - self.waived):
            print(f"FAIL     {name:14} signoff/pending lists it, but it passes: remove the row")
            self.failed.append(name)
        if self.failed:
            print(f"check_placed: FAIL ({', '.join(self.failed)})")
            return 1
        print("check_placed: PASS")
        return 0


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def height(box):
    return box.yMax() - box.yMin()


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.xMax() <= outer.xMax()
            and inner.yMin() >= outer.yMin() and inner.yMax() <= outer.yMax())


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType().startswith(("CORE", "ENDCAP"))


def is_fill(inst):
    """Filler and decap cells, which the router's last step adds and utilization leaves out."""
    master = inst.getMaster()
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def is_legalized(block):
    """Every placed row cell sits on a row, as after detailed placement (global placement leaves them anywhere)."""
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst) and inst.isPlaced()]
    row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
    return bool(cells) and all(inst.getBBox().yMin() in row_bottoms for inst in cells)


def signal_pin_side(inst):
    """West or east: the side of the macro that its signal pins sit on, from their placed shapes."""
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        if (pin.xMin() + pin.xMax()) / 2 < middle:
            west += 1
        else:
            east += 1
    return "west" if west > east else "east"


# Utilization and outline
def check_outline(block, settings, report):
    core = block.getCoreArea()
    core_width = microns(block, core.dx())
    core_height = microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros += area(block, inst.getBBox())
        elif is_standard_cell(inst) and not is_fill(inst):
            cells += area(block, inst.getBBox())
    utilization = 100.0 * (cells + macros) / (core_width * core_height)
    planned = float(settings.get("TWS_UTILIZATION", 52))
    low, high = TARGETS["utilization_margin_pct"]
    report.item("utilization", planned + low <= utilization <= planned + high,
                f"{utilization:.1f}% of the {core_width:.1f} x {core_height:.1f} um core ({cells:.0f} um2 cells, "
                f"{macros:.0f} um2 macros), allowed {planned + low:.0f} to {planned + high:.0f}%")

    aspect = core_width / core_height
    planned_aspect = float(settings.get("TWS_ASPECT", 1.5))
    report.item("aspect", abs(aspect - planned_aspect) <= TARGETS["aspect_tolerance"],
                f"core width over height {aspect:.3f}, planned {planned_aspect}")


# Heap fence
def check_fence(block, settings, report):
    region = next((region for region in block.getRegions() if region.getName() == FENCE_NAME), None)
    if region is None or not region.getBoundaries():
        report.item("fence", False, f"no region {FENCE_NAME} in the database")
        return
    fence = region.getBoundaries()[0]
    core = block.getCoreArea()
    die = block.getDieArea()
    width = microns(block, die.xMax() - fence.xMin())
    least = float(settings.get("TWS_FENCE_MIN_WIDTH", 80))
    problems = []
    if width < least:
        problems.append(f"{width:.1f} um from the die's east edge, at least {least:.0f} planned")
    if fence.xMax() != core.xMax() or fence.yMin() != core.yMin() or fence.yMax() != core.yMax():
        problems.append("not the full height at the core's east edge")
    if region.getRegionType() != "EXCLUSIVE":
        problems.append(f"region type {region.getRegionType()}, not EXCLUSIVE")

    heap_cells = 0.0
    heap_macros = 0.0
    heap_count = 0
    strays = []
    outsiders = []
    intruders = []
    legalized = is_legalized(block)
    for inst in block.getInsts():
        name = inst.getName()
        box = inst.getBBox()
        if HEAP_DOMAIN.search(name):
            heap_count += 1
            if not inst.isPlaced():
                continue
            if inst.getMaster().isBlock():
                heap_macros += area(block, box)
            elif not is_fill(inst):
                heap_cells += area(block, box)
            middle_x = (box.xMin() + box.xMax()) // 2
            middle_y = (box.yMin() + box.yMax()) // 2
            if not (fence.xMin() <= middle_x <= fence.xMax() and fence.yMin() <= middle_y <= fence.yMax()):
                strays.append(name)
        elif inst.getMaster().isBlock() and overlap(box, fence):
            outsiders.append(name)
        elif legalized and not inst.isFixed() and overlap(box, fence):
            intruders.append(name)
    if heap_count == 0:
        problems.append(f"no instance under {HEAP_UNIT}")
    if strays:
        problems.append(f"{len(strays)} heap instances outside it, such as {strays[0]}")
    if outsiders:
        problems.append(f"other macros in it: {', '.join(outsiders)}")
    if intruders:
        problems.append(f"{len(intruders)} cells of other units in it, such as {intruders[0]}")
    report.item("fence", not problems,
                "; ".join(problems) if problems else
                f"{width:.1f} um from the die's east edge, {heap_count} heap instances inside")

    free = area(block, fence) - heap_macros
    utilization = 100.0 * heap_cells / free if free > 0 else float("inf")
    most = float(settings.get("TWS_FENCE_UTILIZATION", 62)) + TARGETS["fence_utilization_margin_pct"]
    report.item("fence_util", utilization <= most,
                f"{utilization:.1f}% of the {free:.0f} um2 that the heap macros leave (at most {most:.0f}%)")


# Macros: legal places and keep-outs
def check_macros(block, settings, report):
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", 0)) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", 0)) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    legalized = is_legalized(block)
    cells = [inst for inst in block.getInsts() if legalized and is_standard_cell(inst)]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if not inside(box, core):
            problems.append(f"{name} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the {grid} dbu manufacturing grid")
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            problems.append(f"{name} is turned {inst.getOrient()}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlap(first.getBBox(), second.getBBox()):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report.item("macros", not problems,
                "; ".join(problems[:5]) if problems else f"{len(macros)} macros in the core, apart and on grid")

    # Rows end at the halo, so no cell can be placed inside it once legalized
    keep_out = []
    for inst in macros:
        box = inst.getBBox()
        guard = odb.Rect(box.xMin() - halo_x + 1, box.yMin() - halo_y + 1,
                         box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in block.getRows():
            if overlap(row.getBBox(), guard):
                keep_out.append(f"row {row.getName()} within the halo of {inst.getName()}")
                break
        for other in cells:
            if overlap(other.getBBox(), guard):
                keep_out.append(f"{other.getName()} within the halo of {inst.getName()}")
                break
    report.item("keep_out", not keep_out,
                "; ".join(keep_out[:5]) if keep_out else
                f"rows{' and cells' if legalized else ''} keep {microns(block, halo_x):.2f} x "
                f"{microns(block, halo_y):.2f} um off every macro")


# Pin sides
def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def check_pins(block, report):
    wrong = []
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            continue
        checked += 1
        sides = pin_side(block, bterm)
        if sides != {wanted}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, wanted {wanted}")
    report.item("pin_sides", not wrong and checked > 0,
                "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong else
                f"{checked} ports on their edges")


# Macro orientation
def check_orientation(block, report):
    core = block.getCoreArea()
    low, high = TARGETS["channel_um"]
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    sides = {inst.getName(): signal_pin_side(inst) for inst in macros}
    problems = []
    partners = {}
    for bank in banks:
        box = bank.getBBox()
        facing = sides[bank.getName()]
        best = None
        for other in banks:
            other_box = other.getBBox()
            if other is bank or sides[other.getName()] == facing:
                continue
            shared = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
            if shared < height(box) / 2:
                continue
            if facing == "east" and other_box.xMin() >= box.xMax():
                gap = other_box.xMin() - box.xMax()
            elif facing == "west" and other_box.xMax() <= box.xMin():
                gap = box.xMin() - other_box.xMax()
            else:
                continue
            if best is None or gap < best[0]:
                best = (gap, other)
        if best is None:
            problems.append(f"{bank.getName()} faces {facing} with no bank facing back")
            continue
        gap, other = best
        channel = odb.Rect(min(box.xMax(), other.getBBox().xMax()), max(box.yMin(), other.getBBox().yMin()),
                           max(box.xMin(), other.getBBox().xMin()), min(box.yMax(), other.getBBox().yMax()))
        blockers = [inst.getName() for inst in macros
                    if inst is not bank and inst is not other and overlap(inst.getBBox(), channel)]
        if blockers:
            problems.append(f"{bank.getName()} and {other.getName()} have {blockers[0]} in their channel")
        if not low <= microns(block, gap) <= high:
            problems.append(f"{bank.getName()} channel {microns(block, gap):.1f} um, wanted {low:.0f} to {high:.0f}")
        partners[bank.getName()] = other.getName()
    for name, other in partners.items():
        if partners.get(other) != name:
            problems.append(f"{name} and {other} are not a mirrored pair")
    if len(banks) != 8:
        problems.append(f"{len(banks)} banks, planned 8")

    heap_macros = [inst for inst in macros if inst.getName().startswith(HEAP_UNIT)]
    for inst in heap_macros:
        gap = microns(block, core.xMax() - inst.getBBox().xMax())
        if sides[inst.getName()] != "west":
            problems.append(f"{inst.getName()} has its pins on the east")
        if gap > TARGETS["heap_macro_east_gap_um"]:
            problems.append(f"{inst.getName()} stands {gap:.1f} um off the east edge")
    if len(heap_macros) < 3:
        problems.append(f"{len(heap_macros)} heap macros, planned 3 or 4")
    report.item("orientation", not problems,
                "; ".join(problems[:5]) if problems else
                f"{len(partners) // 2} mirrored bank pairs, {len(heap_macros)} heap macros on the east edge facing west")


# Scan chains
def clock_root(iterm, limit=64):
    """The port that a register's clock pin traces back to, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        clock_input = inst.findITerm("CLK") or next((term for term in inst.getITerms() if term.isInputSignal()), None)
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


def next_on_chain(net, visited):
    """Scan inputs and output ports reached from a net, through buffers and inverters."""
    reached = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                reached.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                reached.append(iterm)
                continue
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
                pending.append(outputs[0].getNet())
            elif inst.getName().startswith(SCAN_CLAMP) and iterm.getMTerm().getName() == "A":
                # A heap chain's clamp: A carries the chain, B the clamps' pass enable
                pending.append(inst.findITerm("Y").getNet())
    return reached


def check_chains(block, report):
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
    if not scan_flops:
        report.item("chains", False, "no scan flop in the database")
        return
    problems = []
    on_chain = set()
    lengths = []
    for number in range(TARGETS["chains"]):
        start = block.findBTerm(f"scan_in[{number}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{number}] is missing or drives nothing")
            continue
        wanted_clock, wanted_domain = CHAINS[number]
        visited = set()
        reached = next_on_chain(start.getNet(), visited)
        flops = []
        end = None
        while reached:
            if len(reached) > 1:
                problems.append(f"chain {number} forks after {flops[-1].getName() if flops else 'scan_in'}")
                break
            step = reached[0]
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            flop = step.getInst()
            if flop.getName() in on_chain:
                problems.append(f"chain {number} meets {flop.getName()} a second time")
                break
            on_chain.add(flop.getName())
            flops.append(flop)
            reached = next_on_chain(flop.findITerm("QN").getNet() if flop.findITerm("QN") else
                                    flop.findITerm("Q").getNet(), visited)
        if not flops:
            problems.append(f"chain {number} is not stitched")
            continue
        lengths.append(len(flops))
        if end != f"scan_out[{number}]":
            problems.append(f"chain {number} ends at {end or flops[-1].getName()}, not scan_out[{number}]")
        for flop in flops:
            clock = clock_root(flop.findITerm("CLK"))
            domain = "heap" if flop.getName().startswith(HEAP_UNIT) else "always-on"
            if clock != wanted_clock or domain != wanted_domain:
                problems.append(f"chain {number} ({wanted_clock}, {wanted_domain}) holds {flop.getName()} "
                                f"({clock}, {domain})")
                break
        if "first_stage" in flops[-1].getName():
            problems.append(f"chain {number} ends on the synchronizer stage {flops[-1].getName()}")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing and lengths:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    report.item("chains", not problems,
                "; ".join(problems[:5]) if problems else
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, each in one domain")


# Supplies
def check_supplies(block, report):
    region = next((region for region in block.getRegions() if region.getName() == FENCE_NAME), None)
    fence = region.getBoundaries()[0] if region is not None and region.getBoundaries() else None
    problems = []
    for inst in block.getInsts():
        # Heap cells, the flow's cells of the heap domain (fence_), and fixed cells of no unit that stand in the
        # fence (taps), are on the switched supply
        in_fence = fence is not None and inst.isFixed() and inside(inst.getBBox(), fence)
        supply = "VDD_SW" if HEAP_DOMAIN.search(inst.getName()) or in_fence else "VDD"
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = supply if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on "
                                f"{net.getName() if net else 'nothing'}, wanted {wanted}")
                break
    for name in ("VDD", "VDD_SW", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getSWires():
            problems.append(f"{name} has no grid")
    report.item("supplies", not problems,
                "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                if problems else "every supply pin on its rail, heap cells on VDD_SW, and a grid on each rail")


# Routing layers
def wire_layers(wire):
    """Metal layer numbers of a routed net's wire segments."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(layer_number(decoder.getLayer().getName()))
        opcode = decoder.next()
    return layers


def check_layers(block, settings, report):
    top = layer_number(TARGETS["top_signal_layer"])
    low = layer_number(settings.get("MIN_ROUTING_LAYER"))
    high = layer_number(settings.get("MAX_ROUTING_LAYER"))
    problems = []
    if low is None or high is None:
        problems.append("flow/config.mk sets no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER")
    elif not 1 <= low <= high <= top:
        problems.append(f"flow routes signals on M{low} to M{high}")
    for name in ("MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        number = layer_number(settings.get(name))
        if number is not None and number > top:
            problems.append(f"{name} is M{number}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                if number is not None and number > top:
                    problems.append(f"port {bterm.getName()} on M{number}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if any(number is not None and number > top for number in wire_layers(net.getWire())):
            problems.append(f"net {net.getName()} routed above {TARGETS['top_signal_layer']}")
    report.item("layers", not problems,
                "; ".join(problems[:5]) if problems else
                f"signals on M{low} to M{high}, nothing above {TARGETS['top_signal_layer']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=os.path.join(ROOT, DEFAULT_ODB), help="placed database")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    arguments = parser.parse_args()

    if not os.path.exists(arguments.odb):
        print(f"check_placed: FAIL ({arguments.odb} does not exist)")
        return 1
    settings = flow_settings(arguments.config)
    report = Report(pending_items(arguments.pending))

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    print(f"check_placed: {arguments.odb}")

    check_outline(block, settings, report)
    check_fence(block, settings, report)
    check_macros(block, settings, report)
    check_pins(block, report)
    check_orientation(block, report)
    check_chains(block, report)
    check_supplies(block, report)
    check_layers(block, settings, report)
    return report.finish()


try:
    import odb
except ImportError:
    # Plain Python has no database access, so we run again inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

if __name__ == "__main__":
    sys.exit(main())

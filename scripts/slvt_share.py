#!/usr/bin/env python3
"""SLVT share of the standard cells in a tws database."""

import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD, so we run again inside it
    os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-exit", "-python", __file__, *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Fillers, decaps and well taps carry no logic and are left out of the count
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}


def main():
    parser = argparse.ArgumentParser(
        prog="scripts/slvt_share.py",
        description="Counts standard cells by threshold voltage and fails when SLVT exceeds its share.")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/tws/base/6_final.odb"))
    parser.add_argument("--max-pct", type=float, default=25.0, help="largest SLVT share of cells, in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        return fail(f"no database at {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return fail(f"{args.odb} holds no design")

    cells = collections.Counter()
    physical = 0
    macros = 0
    unknown = []
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros += 1
        elif kind in PHYSICAL_ONLY:
            physical += 1
        elif kind.startswith("CORE"):
            match = re.fullmatch(r".+_ASAP7_75t_(L|R|SL|SRAM)", master.getName())
            if match:
                cells[FLAVOURS[match.group(1)]] += 1
            else:
                unknown.append(master.getName())
        else:
            unknown.append(master.getName())

    total = sum(cells.values())
    print(f"Database {args.odb}")
    print(f"{total} standard cells; {physical} fillers, decaps and taps and {macros} macros left out")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        if cells[flavour] or flavour != "SRAM":
            print(f"{flavour:8} {cells[flavour]:7d} {100.0 * cells[flavour] / max(total, 1):6.1f}%")

    if unknown:
        names = sorted(set(unknown))
        return fail(f"{len(unknown)} cells of masters with no threshold flavour: {', '.join(names[:5])}")
    if total == 0:
        return fail("no standard cell in the database")
    share = 100.0 * cells["SLVT"] / total
    if share > args.max_pct:
        return fail(f"SLVT share {share:.1f}% of cells exceeds {args.max_pct:g}%")
    print(f"SLVT SHARE PASS: {share:.1f}% of cells, limit {args.max_pct:g}%")
    return 0


def fail(reason):
    print(f"SLVT SHARE FAIL: {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Worst setup and hold slack of the view timing sessions (flow/scripts/views_sta.tcl), as one table

import argparse
import math
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", type=pathlib.Path, help="MODE_CORNER.txt of each session")
    args = parser.parse_args()

    rows = []
    for path in args.results:
        if not path.is_file():
            sys.exit(f"views_summary: no result {path}, so its session failed")
        lines = path.read_text().splitlines()
        if len(lines) != 1:
            sys.exit(f"views_summary: {path} holds {len(lines)} lines, not one")
        words = lines[0].split()
        if len(words) != 4 or words[0] != path.stem or words[0].count("_") != 1:
            sys.exit(f"views_summary: unparsed line in {path}: '{lines[0]}'")
        try:
            setup, hold, unclocked = float(words[1]), float(words[2]), int(words[3])
        except ValueError:
            sys.exit(f"views_summary: unparsed figures in {path}: '{lines[0]}'")
        if not (math.isfinite(setup) and math.isfinite(hold)) or unclocked < 0:
            sys.exit(f"views_summary: no finite slack in {path}")
        mode, corner = words[0].split("_")
        rows.append((mode, corner.upper(), words[1], words[2], words[3]))

    print("# Worst slack (ns) of tws.v in OpenSTA with the views' SDC and SPEF, one session a mode and corner,")
    print("# and the register clock pins that no clock reaches")
    print(f"{'mode':<8} {'corner':<6} {'setup':>10} {'hold':>10} {'unclocked':>10}")
    for mode, corner, setup, hold, unclocked in rows:
        print(f"{mode:<8} {corner:<6} {setup:>10} {hold:>10} {unclocked:>10}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Run-time copies of the kit's sequential Liberty for the timing sessions of the views

import gzip
import sys
from pathlib import Path

# The ICG cells' timing arcs from CLK to GCLK hold when "(ENA) + (!ENA * SE)". With SE held at 1, as in shift,
# OpenSTA then passes no edge to the gated flops and leaves them untimed. Sign-off times them, so we drop that
# condition from those arcs, and from nothing else (the power groups keep theirs).
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def fail(message):
    print(f"views_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def copy_without_condition(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as stream:
        lines = stream.read().splitlines(keepends=True)

    groups = []
    dropped = 0
    kept = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        in_gate_arc = groups and groups[-1].startswith("timing") and any(g.startswith("pin (GCLK)") for g in groups)
        if text == CONDITION and in_gate_arc:
            dropped += 1
            kept.append(line[: len(line) - len(line.lstrip())] + "\n")
            continue
        kept.append(line)
        head = text.split("{")[0].strip()
        for character in text:
            if character == "{":
                groups.append(head)
            elif character == "}":
                if not groups:
                    fail(f"{source}:{number}: unbalanced braces")
                groups.pop()
    if groups:
        fail(f"{source}: {len(groups)} groups left open")
    if dropped == 0:
        fail(f"{source} holds no clock-gate arc with that condition")

    part = target.with_name(target.name + ".part")
    part.write_text("".join(kept))
    part.rename(target)
    print(f"{target}: condition dropped from {dropped} clock-gate arcs")


def main():
    if len(sys.argv) < 3:
        print("usage: scripts/views_liberty.py OUTPUT_DIR LIBERTY...", file=sys.stderr)
        sys.exit(2)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    copies = 0
    for name in sys.argv[2:]:
        source = Path(name)
        if "_SEQ_" not in source.name:
            continue
        if not source.is_file():
            fail(f"no file {source}")
        target = out / source.name.removesuffix(".gz")
        copy_without_condition(source, target)
        copies += 1
    if copies == 0:
        fail("no sequential Liberty among the files given")


if __name__ == "__main__":
    main()

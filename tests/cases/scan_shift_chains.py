"""Write the chain lengths, clocks and flop probes of the scan shift testbench from a chain list."""

import argparse
import re
import sys

CHAINS = 8
CLOCKS = {"clk": 0, "reg_clk": 1}
STORAGE = re.compile(r"^\s*((?:SDF|DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def fail(message):
    print("scan_shift_chains: " + message, file=sys.stderr)
    sys.exit(1)


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 5 or not fields[1].isdigit() or not fields[4].isdigit():
                    fail(f"{path}:{number}: expected 'chain NUMBER CLOCK DOMAIN LENGTH', found '{line.strip()}'")
                chain = int(fields[1])
                if chain in chains:
                    fail(f"{path}:{number}: chain {chain} listed twice")
                if fields[2] not in CLOCKS:
                    fail(f"{path}:{number}: chain {chain} on unknown clock {fields[2]}")
                current = {"clock": fields[2], "domain": fields[3], "length": int(fields[4]), "flops": []}
                chains[chain] = current
            elif line.startswith("  ") and current is not None:
                # The list escapes brackets in the database's own way
                current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            else:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            fail(f"{path}: chain {chain} has length {entry['length']} but lists {len(entry['flops'])} flops")
        if entry["length"] == 0:
            fail(f"{path}: chain {chain} is empty")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)

    # Every storage cell of the netlist must be a scan flop, and every scan flop on exactly one chain
    cells = {}
    with open(arguments.netlist) as netlist:
        for kind, name in STORAGE.findall(netlist.read()):
            cells[name[1:] if name.startswith("\\") else name] = kind
    if not cells:
        fail(f"no flop found in {arguments.netlist}")
    not_scan = sorted(name for name, kind in cells.items() if not SCAN_FLOP.match(kind))
    if not_scan:
        fail(f"{len(not_scan)} storage cells are not scan flops, such as {not_scan[0]} ({cells[not_scan[0]]})")
    listed = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in listed:
                fail(f"{flop} is on chains {listed[flop]} and {chain}")
            listed[flop] = chain
    missing = sorted(set(listed) - set(cells))
    if missing:
        fail(f"{len(missing)} listed flops are not in the netlist, such as {missing[0]}")
    unlisted = sorted(set(cells) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")

    lengths = ", ".join(f"32'd{chains[chain]['length']}" for chain in reversed(range(CHAINS)))
    on_reg_clk = "".join(str(CLOCKS[chains[chain]["clock"]]) for chain in reversed(range(CHAINS)))
    longest = max(entry["length"] for entry in chains.values())
    lines = [
        f"localparam [{32 * CHAINS - 1}:0] CHAIN_LENGTHS = {{{lengths}}};",
        f"localparam [{CHAINS - 1}:0] ON_REG_CLK = {CHAINS}'b{on_reg_clk};",
        f"localparam integer LONGEST = {longest};",
        f"localparam integer FLOPS = {len(listed)};",
        "",
    ]
    # Flop states in shift order, position 1 next to scan_in
    lines += ["task chain_order_check;", "  begin"]
    for chain in range(CHAINS):
        for position, flop in enumerate(chains[chain]["flops"], 1):
            lines.append(f"    flop_check({chain}, {position}, dut.{identifier(flop)}.QN);")
    lines += ["  end", "endtask", ""]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    summary = ", ".join(f"{chain}: {chains[chain]['length']}" for chain in range(CHAINS))
    print(f"{len(listed)} scan flops on {CHAINS} chains ({summary}), every flop of the netlist on a chain")


if __name__ == "__main__":
    main()

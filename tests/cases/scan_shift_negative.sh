#!/bin/bash
# The scan shift simulation must fail on a netlist whose chain is broken: NETLIST CHAINLIST [OUTPUT_FOLDER]
set -euo pipefail

fail() {
  echo "scan_shift_negative: FAIL, $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: tests/cases/scan_shift_negative.sh NETLIST CHAINLIST [OUTPUT_FOLDER]"
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "${3:-$(dirname "$0")/../../build/scan_sim/negative}")
chain=5
cd "$(dirname "$0")/../.."

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$chains" ] || fail "no chain list at $chains"
mkdir -p "$out"

# Swap the SI nets of two neighbours in the middle of one chain, so that one flop feeds itself and the
# chain is one flop shorter than listed
python3 - "$netlist" "$chains" "$chain" "$out/broken.v" <<'EOF'
import re
import sys

netlist, chain_list, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

flops = []
current = None
for line in open(chain_list):
    if line.startswith("chain "):
        current = int(line.split()[1])
    elif line.startswith("  ") and current == chain:
        flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
if len(flops) < 4:
    sys.exit(f"chain {chain} has {len(flops)} flops in {chain_list}")
middle = len(flops) // 2
pair = flops[middle - 1:middle + 1]

text = open(netlist).read()
statements = []
for name in pair:
    reference = re.escape(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " ")
    match = re.search(r"^\s*SDFH\w+\s+" + reference + r"\s*\((.*?)\);", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"{name} is not a scan flop of {netlist}")
    statements.append(match)
nets = []
for match in statements:
    pin = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if not pin:
        sys.exit(f"no SI connection in {match.group(0)[:80]}")
    nets.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))

# Replace from the end of the file so that earlier offsets hold
broken = text
for (start, end, net), (_, _, other) in sorted(zip(nets, reversed(nets)), reverse=True):
    broken = broken[:start] + other + broken[end:]
open(output, "w").write(broken)
print(f"chain {chain}: SI of positions {middle} and {middle + 1} swapped ({pair[0]}, {pair[1]})")
EOF

status=0
scripts/scan_shift_sim.sh "$out/broken.v" "$chains" "$out" | tee "$out/negative.log" || status=$?
[ "$status" -ne 0 ] || fail "the simulation passed on a broken chain"
grep -qx "SCAN SHIFT FAIL" "$out/negative.log" || fail "no SCAN SHIFT FAIL verdict"
grep -q "^chain $chain .*length.*FAIL$" "$out/negative.log" || fail "chain $chain was not reported as failing"
passing=$(grep -c '^chain [0-9]* .*length.*PASS$' "$out/negative.log" || true)
[ "$passing" -eq 7 ] || fail "$passing chains passed, expected every chain but $chain to pass"
echo "scan_shift_negative: PASS, chain $chain fails alone"

#!/bin/bash
# Scan shift simulation of a stitched tws netlist in Icarus
set -euo pipefail

fail() {
  echo "scan_shift_sim: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift_sim.sh NETLIST CHAINLIST [OUTPUT_FOLDER], with SCAN_PATTERN and SCAN_TIME_LIMIT"
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "${3:-$(dirname "$0")/../build/scan_sim}")
pattern=${SCAN_PATTERN:-512}
time_limit=${SCAN_TIME_LIMIT:-3600}
cd "$(dirname "$0")/.."

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$chains" ] || fail "no chain list at $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"
. scripts/cell_models.sh
cell_models "$netlist" "$out"

# Chain lengths, clocks and flop probes from the chain list
python3 tests/cases/scan_shift_chains.py "$netlist" "$chains" "$out/scan_shift_chains.vh" ||
  fail "the chain list $chains does not describe the netlist"

if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P "scan_shift_tb.PATTERN=$pattern" -I "$out" \
    $models $macros "$netlist" tests/cases/scan_shift_tb.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
  fail "the netlist does not compile in Icarus"
fi

started=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || status=$?
finished=$(date +%s)
grep -v -e '\$finish called' -e '^shift edge ' -e '^chain [0-9]* .*length' -e '^SCAN SHIFT ' "$out/scan_shift.log" | head -n 40 || true
grep '^chain [0-9]* .*length' "$out/scan_shift.log" || true
echo "scan_shift_sim: $netlist, $((finished - started)) s"

[ "$status" -ne 124 ] || fail "time-out after $time_limit s, see $out/scan_shift.log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $out/scan_shift.log"
verdict=$(grep '^SCAN SHIFT ' "$out/scan_shift.log" | tail -n 1 || true)
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "${verdict:-no verdict from the testbench}, see $out/scan_shift.log"
[ "$(grep -c '^chain [0-9]* .*length.*PASS$' "$out/scan_shift.log")" -eq 8 ] || fail "fewer than eight chains passed"
echo "SCAN SHIFT PASS"

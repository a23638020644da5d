#!/bin/sh
# Four-state power-cycle simulation of a tws netlist in Icarus; optional netlist, output folder and seed, from the repository root
set -eu
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/asap7/tws/base/1_2_yosys.v}
out=${2:-build/power_cycle}
seed=${3:-1}

fail() {
  echo "power_cycle_sim: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"
. scripts/cell_models.sh
cell_models "$netlist" "$out"

# Heap outputs, heap state and always-on flops by name
if ! python3 tests/cases/power_cycle_probes.py "$netlist" "$out/power_cycle_probes.vh" $models $macros > "$out/probes.log" 2>&1; then
  cat "$out/probes.log"
  fail "the netlist probes could not be written"
fi
cat "$out/probes.log"

if ! iverilog -g2012 -o "$out/power_cycle.vvp" -s power_cycle_tb -I "$out" $models $macros "$netlist" \
    tests/cases/power_cycle_tb.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
  fail "the netlist does not compile in Icarus"
fi
grep -v "sorry: ifnone" "$out/compile.log" | head -n 20

started=$(date +%s)
vvp -n "$out/power_cycle.vvp" "+seed=$seed" > "$out/power_cycle.log" 2>&1 || true
finished=$(date +%s)
grep -v '\$finish called' "$out/power_cycle.log" | tail -n 4
echo "power_cycle_sim: $netlist, seed $seed, $((finished - started)) s"

last=$(grep -v '\$finish called' "$out/power_cycle.log" | tail -n 1)
case "$last" in
  "POWER CYCLE PASS") ;;
  "POWER CYCLE FAIL"*) fail "${last#POWER CYCLE FAIL }, see $out/power_cycle.log" ;;
  *) fail "the simulation ended without a verdict, see $out/power_cycle.log" ;;
esac
echo "power_cycle_sim: PASS"

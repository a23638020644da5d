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
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no ASAP7 cell models in $cells"
mkdir -p "$out"

# The netlist carries no delays, and the clock tree and clock gates put a varying number of zero-delay steps
# ahead of each clock pin. Flop outputs get 10 ps so that every flop samples SI before its neighbour moves.
sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.01) (QN, int_fwire_IQN);/' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells_seq.v"
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$out/cells_seq.v" || fail "the flop models did not take the output delay"

# Cell models by threshold flavour. The kit ships RVT models only, so the LVT and SLVT modules are renamed copies.
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
models="$models $cells/asap7sc7p5t_OA_RVT_TT_201020.v $out/cells_seq.v"
models="$models $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
rvt_models=$models
for flavour in L SL; do
  if grep -q "_ASAP7_75t_${flavour}[ (]" "$netlist"; then
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $rvt_models > "$out/cells_$flavour.v"
    models="$models $out/cells_$flavour.v"
  fi
done
macros="rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv"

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

#!/bin/sh
# Four-state reset simulation of the RTL in Icarus; optional source root and output folder, from the repository root
set -eu
cd "$(dirname "$0")/.."

root=${1:-.}
out=${2:-build/reset_sim}
mkdir -p "$out"

files=$(python3 -c '
import json, sys
root = sys.argv[1]
design = json.load(open(root + "/design.json"))
print(" ".join(root + "/" + name for name in design["files"]))
' "$root")

if ! iverilog -g2012 -o "$out/reset4.vvp" -s reset4_tb "$root"/rtl/macros/*.sv $files tests/cases/reset4_tb.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
  echo "reset_sim: FAIL, the RTL does not compile in Icarus"
  exit 1
fi

vvp -n "$out/reset4.vvp" > "$out/reset4.log" 2>&1 || true
grep -v '\$finish called' "$out/reset4.log" | tail -n 3

if grep -q "RESET4 FAIL" "$out/reset4.log" || ! grep -qx "RESET4 PASS" "$out/reset4.log"; then
  echo "reset_sim: FAIL, see $out/reset4.log"
  exit 1
fi
echo "reset_sim: PASS"

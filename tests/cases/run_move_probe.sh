#!/usr/bin/env bash
# Block testbench with MOVE_PROBE defined, which counts the heap's moves into the wheel at its root, on the RTL
set -euo pipefail

root_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root_dir"
out_dir=${MOVE_PROBE_OUT:-build/move_probe}
mkdir -p "$out_dir"

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=(rtl/macros/*.sv "${design_files[@]}" tb/tws_tb.sv)

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DMOVE_PROBE --x-initial unique --x-assign unique --top-module tws_tb \
  --Mdir "$out_dir/obj" -o tws_tb "${sources[@]}" > "$out_dir/build.log" 2>&1 || {
    tail -30 "$out_dir/build.log"
    echo "build failed"
    exit 1
  }

# heap_move, or the tests that MOVE_PROBE_TESTS names
failed=0
for test in ${MOVE_PROBE_TESTS:-heap_move}; do
  for seed in ${MOVE_PROBE_SEEDS:-1}; do
    log="$out_dir/run_${test}_seed$seed.log"
    status=0
    "$out_dir/obj/tws_tb" +test=$test +seed=$seed +period_ns=1.1765 > "$log" 2>&1 || status=$?
    echo "$test, seed $seed:"
    grep -E "^(near events|FIGURE heap_move|BENCH FAIL)" "$log" || true
    if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "MOVE PROBE FAIL"
  exit 1
fi
echo "MOVE PROBE PASS"

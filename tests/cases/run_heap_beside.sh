#!/usr/bin/env bash
# Block testbench runs heap_tick_beside and heap_move_beside, each on its own, at both heap sizes
set -euo pipefail

root_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root_dir"
out_dir=${HEAP_BESIDE_OUT:-build/heap_beside}
mkdir -p "$out_dir"

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

failed=0
for levels in ${HEAP_LEVELS:-4 5}; do
  obj="$out_dir/obj_levels$levels"

  # The top sets the heap's flop levels in its instance, so another size builds from a copy with that value changed
  sources=(rtl/macros/*.sv)
  for file in "${design_files[@]}"; do
    if [ "$file" = rtl/tws.sv ] && [ "$levels" != 4 ]; then
      top_copy="$out_dir/tws_levels$levels.sv"
      sed "s/\.HEAP_FLOP_LEVELS (4)/.HEAP_FLOP_LEVELS ($levels)/" rtl/tws.sv > "$top_copy"
      if ! grep -q "\.HEAP_FLOP_LEVELS ($levels)" "$top_copy"; then
        echo "no heap instance with HEAP_FLOP_LEVELS 4 in rtl/tws.sv"
        exit 1
      fi
      sources+=("$top_copy")
    else
      sources+=("$file")
    fi
  done
  sources+=(tb/tws_tb.sv)

  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module tws_tb \
    --Mdir "$obj" -o tws_tb "${sources[@]}" > "$out_dir/build_levels$levels.log" 2>&1 || {
      tail -30 "$out_dir/build_levels$levels.log"
      echo "build failed at HEAP_FLOP_LEVELS=$levels"
      exit 1
    }

  for test in ${HEAP_BESIDE_TESTS:-heap_tick_beside heap_move_beside}; do
    for seed in ${HEAP_BESIDE_SEEDS:-1}; do
      log="$out_dir/run_levels${levels}_${test}_seed$seed.log"
      status=0
      "$obj/tws_tb" +test=$test +seed=$seed +period_ns=1.1765 > "$log" 2>&1 || status=$?
      echo "HEAP_FLOP_LEVELS $levels, $test, seed $seed:"
      grep -E "^(FIGURE heap_|BENCH FAIL)" "$log" || true
      if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        failed=1
      fi
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "HEAP BESIDE FAIL"
  exit 1
fi
echo "HEAP BESIDE PASS"

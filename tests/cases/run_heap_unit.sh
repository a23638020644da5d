#!/usr/bin/env bash
# Builds and runs the heap unit testbench at both heap sizes, from the repository root
set -euo pipefail

root_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root_dir"
out_dir=${HEAP_UNIT_OUT:-build/heap_unit}
mkdir -p "$out_dir"

sources=(
  rtl/macros/ICGx1_ASAP7_75t_R.sv
  rtl/macros/fakeregfile_64x64.sv
  rtl/macros/fakeregfile_128x64.sv
  rtl/tws_clock_gate.sv
  rtl/tws_rf64.sv
  rtl/tws_rf128.sv
  rtl/tws_heap_level.sv
  rtl/tws_heap.sv
  tests/cases/heap_unit_tb.sv
)

for levels in 5 4; do
  obj="$out_dir/obj_levels$levels"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module heap_unit_tb -GHEAP_FLOP_LEVELS=$levels \
    --Mdir "$obj" -o heap_unit_tb "${sources[@]}" > "$out_dir/build_levels$levels.log" 2>&1 || {
      tail -30 "$out_dir/build_levels$levels.log"
      echo "build failed at HEAP_FLOP_LEVELS=$levels"
      exit 1
    }
  for seed in 1 2 3; do
    log="$out_dir/run_levels${levels}_seed$seed.log"
    if ! "$obj/heap_unit_tb" +seed=$seed > "$log" 2>&1; then
      tail -30 "$log"
      echo "run failed at HEAP_FLOP_LEVELS=$levels, seed $seed"
      exit 1
    fi
    if ! grep -q "heap unit bench passed" "$log"; then
      tail -30 "$log"
      echo "no pass line at HEAP_FLOP_LEVELS=$levels, seed $seed"
      exit 1
    fi
    echo "seed $seed:"
    grep -E "^(mixed|capacity|replace|jumps|HEAP_FLOP)" "$log"
  done
done

echo "HEAP UNIT PASS"

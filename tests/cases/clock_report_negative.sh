#!/usr/bin/env bash
# The clock report must fail on tight limits and on a database with clock pins taken off the tree
set -uo pipefail

root_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root_dir"
odb=${1:-build/flow/results/asap7/tws/base/4_cts.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# expect_failure NAME LOG STATUS PATTERN...
expect_failure() {
  local name=$1 log=$2 status=$3
  shift 3
  if [ "$status" -eq 0 ]; then
    cat "$log"
    echo "clock_report_negative: FAIL, $name passed"
    exit 1
  fi
  for pattern in "$@"; do
    if ! grep -Eq "$pattern" "$log"; then
      cat "$log"
      echo "clock_report_negative: FAIL, $name did not report '$pattern'"
      exit 1
    fi
  done
  echo "clock_report_negative: $name fails as it should"
}

if [ ! -f "$odb" ]; then
  echo "clock_report_negative: FAIL, no database at $odb"
  exit 1
fi

# Limits far below any tree
scripts/clock_report.sh --odb "$odb" --corners SS --max-insertion 100 --max-skew 1 >"$work/limits.log" 2>&1
expect_failure "tight limits" "$work/limits.log" $? \
  '^FAIL insertion [0-9.]+ ps at \S+ exceeds 100 ps' '^FAIL skew [0-9.]+ ps exceeds 1 ps' \
  '^SS +[0-9]+ +[0-9]+ +[0-9.]+ +[0-9.]+ .* FAIL '

# A copy with a bank clock pin and a flop clock pin off the tree, and one head table removed
cat >"$work/doctor.py" <<'EOF'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
bank.findITerm("clk").disconnect()
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF")))
flop.findITerm("CLK").disconnect()
table = next(inst for inst in block.getInsts() if inst.getName().startswith("u_heads/")
             and inst.getMaster().isBlock())
odb.dbInst.destroy(table)
odb.write_db(database, sys.argv[2])
print(bank.getName(), flop.getName())
EOF
if ! openroad -no_splash -no_init -exit -python "$work/doctor.py" "$odb" "$work/doctored.odb" >"$work/doctor.log" 2>&1; then
  cat "$work/doctor.log"
  echo "clock_report_negative: FAIL, the doctored copy was not written"
  exit 1
fi
scripts/clock_report.sh --odb "$work/doctored.odb" --corners SS >"$work/pins.log" 2>&1
expect_failure "missing pins" "$work/pins.log" $? \
  '^FAIL macro clock pin u_pool/\S+/clk is reached by no clock' \
  '^FAIL flop clock pin \S+/CLK is reached by no clock' \
  '^FAIL 18 macro clock pins on 13 macros, where 20 are expected'

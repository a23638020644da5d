#!/usr/bin/env bash
# The SLVT count must fail on a tight limit and on a database with a third of its cells made SLVT
set -uo pipefail

root_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root_dir"
odb=${1:-build/flow/results/asap7/tws/base/4_cts.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# expect_failure NAME LOG STATUS PATTERN
expect_failure() {
  local name=$1 log=$2 status=$3 pattern=$4
  if [ "$status" -eq 0 ] || ! grep -Eq "$pattern" "$log"; then
    cat "$log"
    echo "slvt_share_negative: FAIL, $name did not fail with '$pattern'"
    exit 1
  fi
  echo "slvt_share_negative: $name fails as it should"
}

if [ ! -f "$odb" ]; then
  echo "slvt_share_negative: FAIL, no database at $odb"
  exit 1
fi

scripts/slvt_share.py --odb "$odb" --max-pct 0.01 >"$work/limit.log" 2>&1
expect_failure "tight limit" "$work/limit.log" $? '^SLVT SHARE FAIL: SLVT share [0-9.]+% of cells exceeds 0.01%$'

# A copy in which every third logic cell takes its SLVT twin
cat >"$work/doctor.py" <<'EOF'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
swapped = 0
for index, inst in enumerate(database.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    if index % 3 or inst.getMaster().getType() != "CORE" or name.endswith("_SL"):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(database, sys.argv[2])
print(f"{swapped} cells made SLVT")
EOF
if ! openroad -no_splash -no_init -exit -python "$work/doctor.py" "$odb" "$work/doctored.odb" >"$work/doctor.log" 2>&1; then
  cat "$work/doctor.log"
  echo "slvt_share_negative: FAIL, the doctored copy was not written"
  exit 1
fi
scripts/slvt_share.py --odb "$work/doctored.odb" >"$work/share.log" 2>&1
expect_failure "a third SLVT" "$work/share.log" $? '^SLVT SHARE FAIL: SLVT share (2[5-9]|3[0-9])\.[0-9]% of cells exceeds 25%$'

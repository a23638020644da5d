#!/bin/bash
# The project's own checks on the final layout, each held to its row in signoff/pending

set -u -o pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/tws/base
reports=build/flow/reports/asap7/tws/base
out=build/own_checks
mkdir -p "$out"

declare -A commands=(
  [clock_tree]="bash scripts/clock_report.sh --odb $results/6_final.odb --log-dir $out/clock_tree"
  [slvt_share]="python3 scripts/slvt_share.py --odb $results/6_final.odb"
  [floorplan]="python3 scripts/check_placed.py $results/6_final.odb"
  [scan_shift]="bash scripts/scan_shift_sim.sh $results/6_final.v $reports/scan_chains.txt"
  [reset_sim]="sh scripts/reset_sim.sh . $out/reset_sim"
  [power_cycle]="sh scripts/power_cycle_sim.sh $results/6_final.v $out/power_cycle"
)
order="clock_tree slvt_share floorplan scan_shift reset_sim power_cycle"

pending() {
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2); found = 1 } END { exit !found }' signoff/pending
}

status=0
summary=""
for check in $order; do
  log=$out/$check.log
  if ${commands[$check]} > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  reason=$(pending "$check") && listed=1 || listed=0
  # check_placed holds its items to their own rows (check_placed.ITEM)
  if [ "$check" = floorplan ]; then
    listed=0
  fi
  if [ $result = fail ] && [ $listed = 1 ]; then
    verdict="OPEN     $reason"
  elif [ $result = fail ]; then
    verdict="FAIL     see $log"
    status=1
  elif [ $listed = 1 ]; then
    verdict="FAIL     passes, but signoff/pending lists it: remove the row"
    status=1
  else
    verdict="PASS"
  fi
  summary+=$(printf '%-12s %s' "$check" "$verdict")$'\n'
  tail -n 15 "$log" | sed "s/^/  $check: /"
done

echo
echo "Own checks on $results/6_final.odb"
printf '%s' "$summary"
if [ $status = 0 ]; then
  echo "OWN CHECKS DONE: every check passes or is listed in signoff/pending"
else
  echo "OWN CHECKS FAIL"
fi
exit $status

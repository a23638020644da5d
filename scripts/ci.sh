#!/usr/bin/env bash
# Landing checks: make ci-checks and make ci-placed at once, from the repository root
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
minutes=${CI_TIMEOUT_MINUTES:-90}
logs=build/ci

for tool in "$make" timeout tee nice; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: FAIL, $tool is not installed"
    exit 1
  fi
done
rm -rf "$logs"
mkdir -p "$logs"

# One part under the time limit, with its exit status and wall time
run_part() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" timeout --kill-after=60 "${minutes}m" "$make" --no-print-directory "$name" &
  echo $! > "$logs/$name.pid"
  wait $!
  local status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.status"
}

# timeout runs each part in a process group of its own, so an interrupt is passed on by hand. Both parts
# run in the background, as bash takes a signal only between commands or in wait.
stop_parts() {
  for pid_file in "$logs"/*.pid; do
    kill -TERM "$(cat "$pid_file")" 2>/dev/null
  done
  exit 130
}
trap stop_parts INT TERM

# Quick checks into their log, the flow to the console and its log. The checks run at a lower priority,
# since they finish far ahead of the flow, whose stages would otherwise wait for cores on a busy machine.
run_part ci-checks nice -n 10 > "$logs/ci-checks.log" 2>&1 &
checks=$!
run_part ci-placed 2>&1 | tee "$logs/ci-placed.log" &
wait $!
wait "$checks"

echo
echo "== make ci-checks ($logs/ci-checks.log)"
cat "$logs/ci-checks.log"

# Summary
echo
failed=0
for name in ci-checks ci-placed; do
  if ! read -r status seconds < "$logs/$name.status"; then
    echo "ci: $name FAIL, it left no exit status"
    failed=1
    continue
  fi
  time=$(printf '%d min %02d s' $((seconds / 60)) $((seconds % 60)))
  if [ "$status" = 0 ]; then
    echo "ci: $name PASS ($time)"
  elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "ci: $name FAIL, timed out after $minutes min"
    failed=1
  else
    echo "ci: $name FAIL, exit status $status ($time, log in $logs/$name.log)"
    failed=1
  fi
done
exit $failed

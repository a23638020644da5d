#!/bin/bash
# Worst setup and hold slack of each risk path group, at SS and FF in func and heapoff, one OpenROAD session each

usage="usage: scripts/path_groups.sh [ODB [SPEF_FOLDER [OUTPUT]]]"

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

case ${1:-} in
  -h|--help) echo "$usage"; exit 0 ;;
esac
if [ $# -gt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
odb=${1:-$root/build/flow/results/asap7/tws/base/6_final.odb}
spef_folder=${2:-$root/build/signoff/tws/parasitics}
output=${3:-$root/build/path_groups.txt}
modes="func heapoff"
corners="SS FF"
session_limit=1800

fail() {
  echo "PATH GROUPS FAIL: $*"
  exit 1
}

for tool in openroad make timeout column; do
  command -v $tool >/dev/null || fail "no $tool on the PATH"
done
[ -f "$odb" ] || fail "no database at $odb"
for corner in $corners; do
  [ -f "$spef_folder/$corner.spef" ] || fail "no SPEF at $spef_folder/$corner.spef"
done

# Session logs stay beside the table
log_dir=${output%.txt}_logs
rm -rf "$log_dir"
mkdir -p "$log_dir" || fail "cannot write $log_dir"

# Libraries exactly as the flow lists them for its slow and fast corners
settings=$(make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
  DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$log_dir/flow" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR 2>/dev/null)
slow_libs=$(sed -n 's/^SLOW_LIB_FILES: //p' <<<"$settings")
fast_libs=$(sed -n 's/^FAST_LIB_FILES: //p' <<<"$settings")
platform_dir=$(sed -n 's/^PLATFORM_DIR: //p' <<<"$settings")
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ] || [ ! -d "$platform_dir" ]; then
  fail "the flow gave no library lists"
fi

# One session at a time, each with one corner and one mode
times=""
for mode in $modes; do
  for corner in $corners; do
    libs=$slow_libs
    if [ "$corner" = FF ]; then
      libs=$fast_libs
    fi
    log=$log_dir/${mode}_$corner.log
    start=$(date +%s)
    TWS_ROOT=$root TWS_MODE=$mode TWS_CORNER=$corner TWS_LIB_FILES=$libs TWS_ODB=$odb \
      TWS_SPEF=$spef_folder/$corner.spef PLATFORM_DIR=$platform_dir \
      timeout $session_limit openroad -no_splash -no_init -threads 4 -exit "$root/scripts/path_groups.tcl" \
      >"$log" 2>&1
    status=$?
    times+="$mode $corner $(( $(date +%s) - start )) s, "
    echo "$mode $corner: $(( $(date +%s) - start )) s"
    if [ $status -eq 124 ]; then
      fail "$mode $corner session ran past $session_limit s"
    fi
    # A SPEF name that the database lacks leaves its net without parasitics
    problems=$(grep -E '^PATHS FAIL|^\[ERROR|^Error|STA-1648|STA-1650' "$log" | head -5)
    if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -qx "DONE $mode $corner" "$log"; then
      echo "$problems"
      tail -5 "$log"
      fail "$mode $corner session ended with status $status"
    fi
    grep -E '^(RESULT|DEFINITION|DONE)' "$log" >>"$log_dir/results"
  done
done

# Table. Every RESULT and DEFINITION line must parse, and each group defined in a session needs
# its setup and hold result there.
table=$(awk -v modes="$modes" -v corners="$corners" '
  function bad(text) { print "PATH GROUPS FAIL: " text > "/dev/stderr"; failed = 1; exit 1 }
  /^DEFINITION / {
    if (!match($0, /^DEFINITION [a-z0-9_-]+ /)) bad("unparsed line: " $0)
    name = $2
    text = substr($0, RLENGTH + 1)
    if (name in definition && definition[name] != text) bad("group " name " is defined two ways")
    if (!(name in definition)) order[++groups] = name
    definition[name] = text
    next
  }
  /^DONE / { next }
  /^RESULT / {
    if (NF != 7 || $5 !~ /^(max|min)$/ || $6 !~ /^-?[0-9]+\.[0-9]+$/) bad("unparsed line: " $0)
    key = $2 SUBSEP $3 SUBSEP $4 SUBSEP $5
    if (key in slack) bad("two results for " $2 " " $3 " " $4 " " $5)
    slack[key] = $6
    endpoint[key] = $7
    seen[$2, $4] = 1
    next
  }
  /^(RESULT|DEFINITION|DONE)/ { bad("unparsed line: " $0) }
  END {
    if (failed) exit 1
    if (groups == 0) bad("no group was reported")
    split(modes, mode_list, " ")
    split(corners, corner_list, " ")
    printf "mode\tgroup\tSS setup\tSS hold\tFF setup\tFF hold\tSS setup endpoint\tSS hold endpoint\tFF setup endpoint\tFF hold endpoint\tdefinition\n"
    for (m = 1; m in mode_list; m++) {
      for (g = 1; g <= groups; g++) {
        mode = mode_list[m]
        name = order[g]
        if (!((mode, name) in seen)) continue
        line = mode "\t" name
        ends = ""
        for (c = 1; c in corner_list; c++) {
          for (s = 1; s <= 2; s++) {
            side = s == 1 ? "max" : "min"
            key = mode SUBSEP corner_list[c] SUBSEP name SUBSEP side
            if (!(key in slack)) bad("no " side " result for " name " in " mode " at " corner_list[c])
            line = line "\t" sprintf("%+.1f", slack[key])
            ends = ends "\t" endpoint[key]
          }
        }
        print line ends "\t" definition[name]
      }
    }
  }' "$log_dir/results") || fail "the session reports could not be read"

mkdir -p "$(dirname "$output")"
{
  echo "Worst setup and hold slack (ps) of each path group"
  echo "Database: $odb"
  echo "Parasitics: $spef_folder/{SS,FF}.spef"
  echo "Sessions: ${times%, } (logs in $log_dir)"
  echo
  column -t -s $'\t' <<<"$table"
} >"$output"
cat "$output"
echo "PATH GROUPS DONE: $output"

#!/bin/bash
# Insertion delay of clk and reg_clk at SS, TT and FF for the integration notes

usage="usage: scripts/clock_insertion.sh --odb FILE --spef FILE [--corners 'SS TT FF'] [--out FILE] [--log-dir DIR]"

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

odb=""
spef=""
corners="SS TT FF"
out=""
log_dir=""
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --log-dir) log_dir=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$odb" ] || [ -z "$spef" ] || [ -z "$corners" ]; then
  echo "$usage" >&2
  exit 2
fi
for file in "$odb" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "CLOCK INSERTION FAIL: no file $file"
    exit 1
  fi
done
if ! command -v openroad >/dev/null; then
  echo "CLOCK INSERTION FAIL: openroad is not on the path"
  exit 1
fi

if [ -z "$log_dir" ]; then
  log_dir=$(mktemp -d)
  trap 'rm -rf "$log_dir"' EXIT
fi
mkdir -p "$log_dir"

# Library lists as the flow gives them. TT has no list of its own in the flow, so it takes the kit's
# typical NLDM files and the macros' single view.
settings=$(make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
  DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$log_dir/flow" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-PLATFORM_DIR 2>/dev/null)
slow_libs=$(sed -n 's/^SLOW_LIB_FILES: //p' <<<"$settings")
fast_libs=$(sed -n 's/^FAST_LIB_FILES: //p' <<<"$settings")
typical_libs="$(sed -n 's/^TC_NLDM_LIB_FILES: //p' <<<"$settings") $(sed -n 's/^ADDITIONAL_LIBS: //p' <<<"$settings")"
platform_dir=$(sed -n 's/^PLATFORM_DIR: //p' <<<"$settings")
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ] || [ -z "${typical_libs// /}" ] || [ ! -d "$platform_dir" ]; then
  echo "CLOCK INSERTION FAIL: the flow gave no library lists"
  exit 1
fi

# One session a corner, one after the other
failed=0
results=()
for corner in $corners; do
  case $corner in
    SS) libs=$slow_libs; role=slow ;;
    TT) libs=$typical_libs; role=typical ;;
    FF) libs=$fast_libs; role=fast ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  log=$log_dir/clock_insertion_$corner.log
  TWS_ROOT=$root TWS_CORNER=$corner TWS_ROLE=$role TWS_LIB_FILES=$libs TWS_ODB=$odb TWS_SPEF=$spef \
    PLATFORM_DIR=$platform_dir \
    timeout 3600 openroad -no_splash -no_init -threads 4 -exit "$root/scripts/clock_insertion.tcl" >"$log" 2>&1
  status=$?
  grep -E '^(PARASITICS|ANNOTATION|SINKS|FAIL) |^\[ERROR' "$log" | sed "s/^/$corner: /"
  lines=$(grep -c '^RESULT ' "$log")
  if [ $status -ne 0 ] || [ "$lines" -ne 6 ] || ! grep -q "^DONE corner=$corner$" "$log"; then
    echo "CLOCK INSERTION FAIL: corner $corner ended with status $status and $lines result lines, see $log"
    tail -5 "$log"
    failed=1
    continue
  fi
  while read -r line; do
    results+=("$line")
  done < <(grep '^RESULT ' "$log")
done

# Table
pattern='^RESULT corner=(\S+) clock=(\S+) group=(\S+) pins=([0-9]+) min_ps=([0-9.]+) mean_ps=([0-9.]+) max_ps=([0-9.]+) skew_ps=([0-9.]+) earliest=(\S+) latest=(\S+)$'
table=$(printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s' corner clock group pins min_ps mean_ps max_ps skew_ps earliest latest)
for line in "${results[@]}"; do
  if ! [[ $line =~ $pattern ]]; then
    echo "CLOCK INSERTION FAIL: unparsed result line '$line'"
    failed=1
    continue
  fi
  table+=$'\n'$(IFS=$'\t'; echo "${BASH_REMATCH[*]:1}")
done
echo
echo "Database $odb, parasitics $spef, late arrival of the rising edge without OCV derates (ps)"
column -t -s $'\t' <<<"$table"
if [ -n "$out" ]; then
  printf '%s\n' "$table" >"$out"
fi
if [ $failed -ne 0 ]; then
  echo "CLOCK INSERTION FAIL"
  exit 1
fi
echo "CLOCK INSERTION DONE"

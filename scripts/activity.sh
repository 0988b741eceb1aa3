#!/usr/bin/env bash
set -u -o pipefail

fail() {
  echo "FAIL activity: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: activity.sh RUN VCD[.gz] SOURCE|+PLUSARG..."
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
run=$1
vcd=$2
shift 2
for source in "$@"; do
  case $source in
    +*) ;;
    *) [ -f "$source" ] || fail "missing source $source" ;;
  esac
done
folder=$(dirname "$vcd")/$run
mkdir -p "$folder" || fail "cannot write $folder"
window_module=$(dirname "$0")/activity_window.sv

# one run of the bench, which must end on its own pass line
simulate() {
  local log=$1
  shift
  timeout "${TIMEOUT_S:-900}" $SIM_RUN ${SIM_FLAGS:-} "$@" +test="$run" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "the $run run ran past ${TIMEOUT_S:-900} s, see $log"
  if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$log" || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
    tail -20 "$log"
    fail "the $run run did not pass, see $log"
  fi
}

window_of() {
  awk '$1 == "FIGURE" && $2 == "load_start_ns" { from = $3 }
    $1 == "FIGURE" && $2 == "load_end_ns" { to = $3 }
    END { if (from != "" && to != "") print from, to }' "$1"
}

# The load window is printed only at the end of a run, so a first run finds it and a second run dumps it.
simulate "$folder/bench.log" "$@"
read -r from_ns to_ns <<< "$(window_of "$folder/bench.log")"
[ -n "${to_ns:-}" ] || fail "the $run run printed no load window, see $folder/bench.log"

raw=$folder/dump.vcd
rm -f "$raw"
simulate "$folder/dump.log" "$window_module" "$@" +activity_file="$raw" +activity_from_ns="$from_ns" \
  +activity_to_ns="$to_ns"
[ "$(window_of "$folder/dump.log")" = "$from_ns $to_ns" ] \
  || fail "the dumping run moved the load window from $from_ns to $to_ns ns, see $folder/dump.log"

# $dumpoff marks every signal unknown and the dump then runs on to the end of the run, so both are cut off.
first=$(grep -m1 '^#' "$raw")
last=$(grep -m1 -B1 '^\$dumpoff' "$raw" | head -1)
from_ps=$(awk -v ns="$from_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
to_ps=$(awk -v ns="$to_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
if [ "$first" != "#$from_ps" ] || [ "$last" != "#$to_ps" ]; then
  fail "the dump $raw runs from ${first:-nothing} to ${last:-nothing}, not over the window from #$from_ps to #$to_ps ps"
fi
case $vcd in
  *.gz) sed '/^\$dumpoff/,$d' "$raw" | gzip -1 > "$vcd.new" || fail "cannot write $vcd.new" ;;
  *) sed '/^\$dumpoff/,$d' "$raw" > "$vcd.new" || fail "cannot write $vcd.new" ;;
esac
rm -f "$raw"
mv "$vcd.new" "$vcd"
echo "FIGURE ${run}_window_ns $from_ns $to_ns"
echo "PASS activity: the $run run passed, and $vcd holds its load window"

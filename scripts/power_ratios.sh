#!/usr/bin/env bash
# usage: power_ratios.sh --out DIR --top TOP --netlist FILE... --spef FILE[@INSTANCE]... --sdc FILE --scope SCOPE
#   --idle ACTIVITY --partial ACTIVITY --full ACTIVITY --idle-max PCT --partial-max PCT --min-annotated PCT
#   [--corner TT] [--full-max MW] [--leakage-max MW]
# ACTIVITY is a VCD or SAIF file, or FILE:BEGIN:END for a window of a VCD. PNR_RUN names the router.
# OUT/report.txt gets each run's window and power by part and group, and the ratios.
set -u

fail() {
  echo "FAIL power_ratios: $*"
  exit 1
}

netlists=()
spefs=()
corner=TT
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --out) out=$2 ;;
    --top) top=$2 ;;
    --netlist) netlists+=("$2") ;;
    --spef) spefs+=("$2") ;;
    --sdc) sdc=$2 ;;
    --scope) scope=$2 ;;
    --idle) idle=$2 ;;
    --partial) partial=$2 ;;
    --full) full=$2 ;;
    --idle-max) idle_max=$2 ;;
    --partial-max) partial_max=$2 ;;
    --min-annotated) min_annotated=$2 ;;
    --corner) corner=$2 ;;
    --full-max) full_max=$2 ;;
    --leakage-max) leakage_max=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done
for name in out top sdc scope idle partial full idle_max partial_max min_annotated; do
  [ -n "${!name:-}" ] || fail "--${name//_/-} is missing"
done
[ ${#netlists[@]} -gt 0 ] || fail "no --netlist given"
[ ${#spefs[@]} -gt 0 ] || fail "no --spef given"
[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN is not set"
script=$(cd "$(dirname "$0")" && pwd)/power_ratios.tcl

# the stretch of the bench run that an activity covers
window_of() {
  local file=${1%%:*} reader=(cat) scale first last
  case $1 in
    *:*:*) echo "$file, dump steps ${1#*:}" | sed 's/:/ to /'; return ;;
    *.saif) echo "$file, the whole SAIF"; return ;;
  esac
  case $file in *.gz) reader=(gzip -dc) ;; esac
  scale=$("${reader[@]}" "$file" | awk '/\$timescale/ { text = $0
      while (text !~ /\$end/ && (getline line) > 0) text = text " " line
      gsub(/\$timescale|\$end| /, "", text); print text; exit }')
  first=$("${reader[@]}" "$file" | grep -m1 '^#')
  case $file in
    *.gz) last=$(gzip -dc "$file" | grep '^#' | tail -1) ;;
    *) last=$(tail -c 1000000 "$file" | grep '^#' | tail -1) ;;
  esac
  awk -v file="$file" -v scale="$scale" -v first="${first#\#}" -v last="${last#\#}" 'BEGIN {
    unit["fs"] = 1e-6; unit["ps"] = 1e-3; unit["ns"] = 1; unit["us"] = 1e3
    if (!match(scale, /^[0-9]+/) || !(substr(scale, RLENGTH + 1) in unit) || first !~ /^[0-9]+$/ || last !~ /^[0-9]+$/)
      exit 1
    step = substr(scale, 1, RLENGTH) * unit[substr(scale, RLENGTH + 1)]
    printf "%s, from %.3f to %.3f ns (%.3f ns)\n", file, first * step, last * step, (last - first) * step }'
}

# one router session a workload, so that no activity carries over
declare -A power leakage window
for workload in idle partial full; do
  folder=$out/$workload
  mkdir -p "$folder" || fail "cannot write $folder"
  window[$workload]=$(window_of "${!workload}") || fail "cannot read the window of ${!workload}"
  POWER_OUT=$folder POWER_TOP=$top POWER_NETLISTS="${netlists[*]}" POWER_SPEF="${spefs[*]}" POWER_SDC=$sdc \
    POWER_SCOPE=$scope POWER_ACTIVITY=${!workload} POWER_CORNER=$corner POWER_MIN_ANNOTATED_PCT=$min_annotated \
    timeout "${TIMEOUT_S:-1800}" $PNR_RUN "$script" > "$folder/power.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "the $workload power run ran past ${TIMEOUT_S:-1800} s, see $folder/power.log"
  grep -E '^(FIGURE|FAIL)' "$folder/power.log" | grep -Ev '^FIGURE (lanes|spine|cluster)_' \
    | sed "s/^FIGURE /FIGURE ${workload}_/"
  if [ $status -ne 0 ]; then
    grep -q '^FAIL ' "$folder/power.log" || tail -3 "$folder/power.log"
    fail "the $workload power run exited with $status"
  fi
  power[$workload]=$(awk '$1 == "FIGURE" && $2 == "cell_power_mw" { print $3 }' "$folder/power.log")
  leakage[$workload]=$(awk '$1 == "FIGURE" && $2 == "cluster_leakage_mw" { print $3 }' "$folder/power.log")
  [[ ${power[$workload]} =~ ^[0-9.]+$ ]] || fail "no standard-cell power in $folder/power.log"
  if [ -n "${leakage_max:-}" ]; then
    [[ ${leakage[$workload]} =~ ^[0-9.]+$ ]] || fail "no leakage in $folder/power.log"
  fi
  [ -s "$folder/breakdown.txt" ] || fail "no power by part in $folder/breakdown.txt"
done

# report of the three runs
report=$out/report.txt
{
  echo "Power at $corner of the final netlists with their parasitics, in mW."
  echo "Clock, registers and combinational hold dynamic power, leakage is the standard cells', and SRAMs hold the"
  echo "macros' whole power. The ratios at the end compare standard-cell power, without the SRAMs."
  if [ "$corner" != TT ]; then
    echo "The SRAM has a typical view only, so the SRAM column and every total that includes it are estimates here."
  fi
  for workload in idle partial full; do
    echo
    echo "$workload: ${window[$workload]}"
    cat "$out/$workload/breakdown.txt"
  done
  echo
} > "$report" || fail "cannot write $report"

verdict=$(awk -v idle="${power[idle]}" -v partial="${power[partial]}" -v full="${power[full]}" \
  -v leakage="${leakage[full]}" -v full_max="${full_max:-}" -v leakage_max="${leakage_max:-}" \
  -v idle_max="$idle_max" -v partial_max="$partial_max" -v corner="$corner" '
BEGIN {
  if (full <= 0) {
    print "FAIL power_ratios: the full-load power is zero"
    exit 1
  }
  printf "FIGURE full_power_mw %.4f\n", full
  if (leakage != "")
    printf "FIGURE full_leakage_mw %.4f\n", leakage
  if (full_max != "" && full > full_max) {
    printf "FAIL power_ratios: full-load standard-cell power %.4f mW over %s mW at %s\n", full, full_max, corner
    exit 1
  }
  if (leakage_max != "" && leakage >= leakage_max) {
    printf "FAIL power_ratios: standard-cell leakage %.4f mW not under %s mW at %s\n", leakage, leakage_max, corner
    exit 1
  }
  idle_pct = 100 * idle / full
  partial_pct = 100 * partial / full
  printf "FIGURE idle_power_pct %.2f\n", idle_pct
  printf "FIGURE partial_power_pct %.2f\n", partial_pct
  if (idle_pct > idle_max || partial_pct > partial_max) {
    printf "FAIL power_ratios: idle %.2f%% (at most %s%%) and partial load %.2f%% (at most %s%%) of full load", \
      idle_pct, idle_max, partial_pct, partial_max
    printf " at %s\n", corner
    exit 1
  }
  printf "PASS power_ratios: idle %.2f%% and partial load %.2f%% of full load (%.4f mW)", idle_pct, partial_pct, full
  printf " at %s\n", corner
}')
status=$?
echo "$verdict"
echo "$verdict" >> "$report"
exit $status

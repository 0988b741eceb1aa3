#!/usr/bin/env bash
# usage: bench_runs.sh OUT_DIR RUNS SOURCE|+PLUSARG...
# SIM_RUN names the simulator, SIM_FLAGS adds its options, TIMEOUT_S bounds each run.
set -u

fail() {
  echo "FAIL bench_runs: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: bench_runs.sh OUT_DIR RUNS SOURCE|+PLUSARG..."
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
out=$1
runs=$2
shift 2
[ -n "$runs" ] || fail "no run is named"
for source in "$@"; do
  case $source in
    +*) ;;
    *) [ -f "$source" ] || fail "missing source $source" ;;
  esac
done
mkdir -p "$out" || fail "cannot write $out"

# a run passes on its last line, BENCH PASS, with no BENCH FAIL and a clean exit
for run in $runs; do
  log=$out/$run.log
  timeout "${TIMEOUT_S:-300}" $SIM_RUN ${SIM_FLAGS:-} "$@" +test="$run" > "$log" 2>&1
  status=$?
  grep '^FIGURE ' "$log"
  [ $status -eq 124 ] && fail "the $run run ran past ${TIMEOUT_S:-300} s, see $log"
  if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$log" || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
    grep -v "^FIGURE " "$log" | tail -20
    fail "the $run run did not pass, see $log"
  fi
  echo "PASS $run"
done
echo "PASS bench_runs: $(wc -w <<< "$runs") runs in $out"

#!/usr/bin/env bash
# usage: control_drift.sh OUT_DIR "PERIOD..." [+PLUSARG...] SOURCE...
# SIM_RUN names the simulator, SIM_FLAGS adds its options, TIMEOUT_S bounds each run.
set -u

fail() {
  echo "FAIL control_drift: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: control_drift.sh OUT_DIR \"PERIOD...\" [+PLUSARG...] SOURCE..."
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
out=$1
periods=$2
shift 2
for source in "$@"; do
  case $source in
    +*) ;;
    *) [ -f "$source" ] || fail "missing source $source" ;;
  esac
done
mkdir -p "$out" || fail "cannot write $out"

# the bench's control run with the core period a little off ten to one, so that the two clocks drift
status=0
passed=0
for period in $periods; do
  log=$out/control_$period.log
  timeout "${TIMEOUT_S:-900}" $SIM_RUN ${SIM_FLAGS:-} "$@" +test=control +period_ns="$period" > "$log" 2>&1
  code=$?
  [ $code -eq 124 ] && fail "the run at $period ns ran past ${TIMEOUT_S:-900} s, see $log"
  if [ $code -eq 0 ] && ! grep -q '^BENCH FAIL' "$log" && grep -qx 'BENCH PASS' "$log"; then
    echo "passed: control at a core period of $period ns"
    passed=$((passed + 1))
  else
    grep -m 1 'BENCH FAIL\|Error' "$log"
    echo "failed: control at a core period of $period ns, see $log"
    status=1
  fi
done

echo "FIGURE control_drift_runs_passed $passed"
[ $status -eq 0 ] || fail "the control run failed at a drifting core period"
echo "PASS control_drift: the control run passes at core periods of $periods ns"

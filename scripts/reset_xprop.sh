#!/usr/bin/env bash
# usage: reset_xprop.sh OUT_DIR SOURCE...
# SIM_RUN names the simulator, SIM_FLAGS adds its options, TIMEOUT_S bounds the run.
set -u

fail() {
  echo "FAIL reset_xprop: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: reset_xprop.sh OUT_DIR SOURCE..."
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
out=$1
shift
for source in "$@"; do
  [ -f "$source" ] || fail "missing source $source"
done
mkdir -p "$out" || fail "cannot write $out"
log=$out/reset_xprop.log
bench=$(dirname "$0")/reset_xprop.sv

timeout "${TIMEOUT_S:-900}" $SIM_RUN ${SIM_FLAGS:-} "$bench" "$@" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past ${TIMEOUT_S:-900} s, see $log"
[ $status -eq 0 ] || { tail -20 "$log"; fail "the simulator exited with $status, see $log"; }

summary=$(grep -E '^xprop core_samples [0-9]+ ctrl_samples [0-9]+ unknown_samples [0-9]+$' "$log")
[ -n "$summary" ] || { tail -20 "$log"; fail "the bench did not finish, see $log"; }
read -r _ _ core_samples _ ctrl_samples _ unknown_samples <<< "$summary"
[ "$core_samples" -gt 0 ] && [ "$ctrl_samples" -gt 0 ] || fail "no samples were taken"

grep '^unknown ' "$log"
echo "FIGURE reset_control_samples $((core_samples + ctrl_samples))"
echo "FIGURE reset_unknown_samples $unknown_samples"
if [ "$unknown_samples" -eq 0 ]; then
  echo "PASS reset_xprop: no control output is unknown in the $core_samples core and $ctrl_samples control" \
    "cycles after reset"
  exit 0
fi
echo "FAIL reset_xprop: $unknown_samples samples of control outputs were unknown after reset"
exit 1

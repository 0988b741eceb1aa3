#!/usr/bin/env bash
# usage: reset_order.sh OUT_DIR ORDER [DESIGN_ROOT]
# ORDER is as_built, columns_late or columns_early. SIM_RUN names the simulator, SIM_FLAGS adds its options,
# TIMEOUT_S bounds the run. DESIGN_ROOT is a checkout whose RTL and cell models the bench runs on, by default this one.
set -u

fail() {
  echo "FAIL reset_order: $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: reset_order.sh OUT_DIR ORDER [DESIGN_ROOT]"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
order=$2
case "$order" in
  as_built|columns_late|columns_early) ;;
  *) fail "unknown order $order" ;;
esac
bench=$(cd "$(dirname "$0")/../tests/unit/reset_order" && pwd) || fail "no reset order bench beside the script"
root=$(cd "${3:-$bench/../../..}" && pwd) || fail "no design root ${3:-}"
out=$1
mkdir -p "$out" || fail "cannot write $out"
out=$(cd "$out" && pwd)

# The bench comes from this checkout and the design files from the design root.
: > "$out/files.f"
while read -r line; do
  case "$line" in
    '') ;;
    ../../../*) echo "$root/${line#../../../}" >> "$out/files.f" ;;
    *) echo "$bench/$line" >> "$out/files.f" ;;
  esac
done < "$bench/files.f"
while read -r source; do
  [ -f "$source" ] || fail "missing source $source"
done < "$out/files.f"

log=$out/sim_$order.log
timeout "${TIMEOUT_S:-300}" $SIM_RUN ${SIM_FLAGS:-} -f "$out/files.f" --top vfma_reset_order_tb \
  +order="$order" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past ${TIMEOUT_S:-300} s, see $log"

summary=$(grep -E "^reset_order $order: [0-9]+ writes, [0-9]+ resets, [0-9]+ resets met a result entering RR, [0-9]+ faults$" "$log")
verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1)
[ -n "$summary" ] && [ -n "$verdict" ] || { tail -20 "$log"; fail "the bench did not finish (exit $status), see $log"; }
read -r _ _ writes _ resets _ met _ _ _ _ _ _ faults _ <<< "$summary"

grep -E ': lane [0-9]+ | differ from the prediction$| left their word unchanged$|did not reach the case|after the last reset' \
  "$log" | head -20
echo "$summary"
[ $status -eq 0 ] && [ "$verdict" = PASS ] && [ "$faults" -eq 0 ] && [ "$writes" -gt 0 ] && [ "$met" -gt 0 ] \
  || fail "$order: $faults faults, $writes writes, $met of $resets resets met the case, simulator exit $status, see $log"
echo "PASS reset_order: $order: every accumulator write was of a result shown and taken"

#!/usr/bin/env bash
# usage: unit_lane.sh OUT_DIR [DESIGN_ROOT]
# SIM_RUN names the simulator, SIM_FLAGS adds its options, TIMEOUT_S bounds the run. DESIGN_ROOT is a checkout
# whose RTL and cell models the bench runs on, by default this one.
set -u

fail() {
  echo "FAIL unit_lane: $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: unit_lane.sh OUT_DIR [DESIGN_ROOT]"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
bench=$(cd "$(dirname "$0")/../tests/unit/lane" && pwd) || fail "no lane bench beside the script"
root=$(cd "${2:-$bench/../../..}" && pwd) || fail "no design root ${2:-}"
out=$1
mkdir -p "$out" || fail "cannot write $out"
out=$(cd "$out" && pwd)

# vectors
python3 "$bench/make_vectors.py" --out "$out" > "$out/vectors.log" 2>&1 \
  || { tail -5 "$out/vectors.log"; fail "the vector generator failed, see $out/vectors.log"; }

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

log=$out/sim.log
timeout "${TIMEOUT_S:-900}" $SIM_RUN ${SIM_FLAGS:-} -f "$out/files.f" --top vfma_lane_tb \
  +stim="$out/lane.stim.hex" +expect="$out/lane.expect.hex" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past ${TIMEOUT_S:-900} s, see $log"

summary=$(grep -E '^lane: [0-9]+ operations, [0-9]+ lost to resets, [0-9]+ mismatches$' "$log")
counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
[ -n "$summary" ] && [ -n "$counts" ] || { tail -20 "$log"; fail "the bench did not finish (exit $status), see $log"; }
read -r _ operations _ lost _ _ _ _ <<< "$summary"
read -r passed _ failed _ <<< "$counts"

grep -E 'slot [0-9]+ \(control|without out_valid|beyond the|results seen' "$log" | head -20
echo "unit-lane: $passed passed, $failed failed, $lost of $operations lost to resets"
[ $status -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] \
  || fail "$failed mismatches, simulator exit $status, see $log"
echo "PASS unit_lane: every result and flag matches the reference model"

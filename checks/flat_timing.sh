#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FLAT_BUILD:-$root/build/checks/flat}
threads=${CHECK_THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SDC=${SDC:-constraints/snoop_filter.sdc}
mkdir -p "$build"

source checks/inputs.sh

fail() {
  echo "flat: FAIL $*"
  exit 1
}

# Pick the netlists and parasitics, unless given
top_stage=given
slice_stage=given
if [ -z "${TOP_NETLIST:-}" ]; then
  read -r TOP_NETLIST TOP_SPEF top_stage <<< "$(level_inputs top)"
  read -r SLICE_NETLIST SLICE_SPEF slice_stage <<< "$(level_inputs slice)"
fi
[ -n "${TOP_NETLIST:-}" ] && [ -f "$TOP_NETLIST" ] || fail "no top netlist"
[ -n "${SLICE_NETLIST:-}" ] && [ -f "$SLICE_NETLIST" ] || fail "no slice netlist"
TOP_SPEF=${TOP_SPEF:--}
SLICE_SPEF=${SLICE_SPEF:--}
if [ "$TOP_SPEF" = - ] || [ "$SLICE_SPEF" = - ]; then
  [ "${CHECK_STAGE:-latest}" = final ] && fail "final parasitics missing"
  echo "flat: top at $top_stage, slice at $slice_stage: not the final databases, timed without parasitics"
  TOP_SPEF=""
  SLICE_SPEF=""
else
  echo "flat: top at $top_stage, slice at $slice_stage, with extracted parasitics"
fi
export TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF

# Time each corner in a session of its own
verdicts=()
failed=0
for corner in slow fast; do
  start=$(date +%s)
  echo "flat: $corner corner, log in $build/$corner.log"
  CORNER=$corner sta -no_init -no_splash -exit -threads "$threads" checks/flat_timing.tcl > "$build/$corner.log" 2>&1
  status=$?
  grep -E '^flat: ' "$build/$corner.log"
  verdict=$(grep -E '^flat: (PASS|FAIL)' "$build/$corner.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    grep -m 5 -E '^(Error|\[ERROR)' "$build/$corner.log"
    verdict="flat: FAIL $corner stopped with exit code $status"
  fi
  if [ $status -ne 0 ] || [[ $verdict != "flat: PASS"* ]]; then
    failed=1
  fi
  verdicts+=("${verdict#flat: * }")
  echo "flat: $corner done in $(( $(date +%s) - start )) s"
done

summary=$(printf '%s; ' "${verdicts[@]}" | sed 's/; $//')
if [ $failed -ne 0 ]; then
  fail "$summary"
fi
echo "flat: PASS $summary"

#!/usr/bin/env bash
# Held-net ECO run
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
for name in ECO_START_ODB ECO_NETS ECO_LEFS ECO_WORK ECO_RESULT_ODB; do
  if [ -z "${!name:-}" ]; then
    echo "held_route: $name is not set"
    exit 1
  fi
done
export ECO_THREADS=${ECO_THREADS:-4}
mkdir -p "$ECO_WORK"
rm -f "$ECO_WORK"/held_cut.def "$ECO_WORK"/held_wires.tcl "$ECO_WORK"/held_drc.rpt "$ECO_RESULT_ODB"

# Run each step in a session of its own
for step in cut route splice check; do
  log=$ECO_WORK/$step.log
  script=$here/held_route.tcl
  if [ "$step" = check ]; then
    script=$here/held_check.tcl
  fi
  echo "held_route: $step, log in $log"
  began=$(date +%s.%N)
  status=0
  ECO_STEP=$step openroad -threads "$ECO_THREADS" -no_init -exit "$script" > "$log" 2>&1 || status=$?
  grep -E '^held_(route|check):|^\[(WARNING|ERROR)' "$log" || true
  printf "held_route: %s took %.1f s\n" "$step" "$(echo "$(date +%s.%N) - $began" | bc)"
  if [ "$status" -ne 0 ]; then
    echo "held_route: $step failed (exit $status)"
    tail -5 "$log"
    exit 1
  fi
done
echo "held_route: $ECO_RESULT_ODB is ready"

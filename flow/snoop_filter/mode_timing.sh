#!/usr/bin/env bash
# Timing in the sign-off modes
set -euo pipefail

odb=$1
spef=$2
sdc=$3
folder=$4
label=$5
script=${MODE_TIMING_TCL:-$(cd "$(dirname "$0")" && pwd)/mode_timing.tcl}
mkdir -p "$folder"

# Time each mode and corner in a session of its own, side by side
pids=()
for mode in func shift; do
  for corner in slow fast; do
    prefix=$folder/${label}_${mode}_$corner
    rm -f "$prefix.txt"
    TIMING_ODB=$odb TIMING_SPEF=$spef TIMING_SDC=$sdc TIMING_CORNER=$corner SIGNOFF_MODE=$mode \
      TIMING_PREFIX=$prefix openroad -no_init -exit -threads 2 "$script" > "$prefix.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# Collect the figures
# A session that failed or wrote no totals fails the whole timing.
for mode in func shift; do
  for corner in slow fast; do
    prefix=$folder/${label}_${mode}_$corner
    if ! grep -q "^total $mode $corner " "$prefix.txt" 2>/dev/null; then
      echo "mode_timing: no totals for $mode at $corner, see $prefix.log"
      status=1
      continue
    fi
    cat "$prefix.txt"
  done
done > "$folder/$label.txt"
cat "$folder/$label.txt"
exit $status

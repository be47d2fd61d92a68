#!/bin/sh
# Stage stamps by content
set -eu

work=$1
shift
results=$work/results/asap7/sf_slice/base
logs=$work/logs/asap7/sf_slice/base
reports=$work/reports/asap7/sf_slice/base
objects=$work/objects/asap7/sf_slice/base
stamps=$work/stamps
mkdir -p "$stamps" "$results" "$logs" "$reports" "$objects"

# Name the files that each stage writes
stage_files() {
  case $1 in
    synth) echo "$results/1_* $results/mem*.json $results/clock_period.txt $logs/1_* $reports/synth_* $objects/*" ;;
    floorplan) echo "$results/2_* $logs/2_* $reports/2_*" ;;
    place) echo "$results/3_* $logs/3_* $reports/3_*" ;;
    cts) echo "$results/4_* $logs/4_* $reports/4_*" ;;
    grt) echo "$results/5_1_* $results/route.guide $results/updated_clks.sdc $logs/5_1_* $reports/5_1_* $reports/congestion* $reports/grt_*" ;;
    route) echo "$results/5_2_* $results/5_3_* $results/5_route* $results/maze.log $logs/5_2_* $logs/5_3_* $reports/5_route* $reports/drt_*" ;;
    finish) echo "$results/6_* $logs/6_* $reports/6_*" ;;
    views) echo "$work/views" ;;
    *) echo "stamps: unknown stage $1" >&2; exit 1 ;;
  esac
}

# Keep a stage whose inputs are unchanged, and clear it and all later ones otherwise
# Kept files all take the same new date, so that a fresh checkout looks older
# than them and the flow's own date rules rerun nothing.
now=$(date +%s)
stale=0
for entry in "$@"; do
  stage=${entry%%=*}
  digest=${entry#*=}
  files=$(stage_files "$stage")
  if [ $stale -eq 0 ] && [ "$(cat "$stamps/$stage" 2>/dev/null)" = "$digest" ]; then
    # shellcheck disable=SC2086
    touch -c -d "@$now" $files
    echo "stamps: $stage unchanged"
  else
    # shellcheck disable=SC2086
    rm -rf $files
    echo "$digest" > "$stamps/$stage"
    if [ $stale -eq 0 ]; then
      echo "stamps: $stage changed, cleared with every later stage"
    fi
    stale=1
  fi
done

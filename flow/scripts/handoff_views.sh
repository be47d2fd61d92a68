#!/usr/bin/env bash
# Hand-off views of both levels and both steppings
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/build/views
slice_views=$root/build/sf_slice/views
top=$root/build/snoop_filter/results/asap7/snoop_filter
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SLICE_VIEWS=$slice_views

# Run one view in a session of its own
run_view() {
  local name=$1 log=$2
  shift 2
  if ! env "$@" openroad -no_init -no_splash -exit -threads 1 flow/scripts/handoff_views.tcl > "$out/$name/$log.log" 2>&1; then
    tail -20 "$out/$name/$log.log"
    echo "views: FAIL $name $log"
    exit 1
  fi
  grep '^views: wrote' "$out/$name/$log.log"
}

# Write the SDC of each mode, and for a top its abstract and timing models
write_level() {
  local level=$1 name=$2 results=$3 sdc=$4
  for file in "$results/6_final.odb" "$results/6_final.spef" "$results/6_final.v" "$results/6_final.gds" "$sdc"; do
    if [ ! -f "$file" ]; then
      echo "views: FAIL $name has no $file"
      exit 1
    fi
  done
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  common=(LEVEL="$level" VIEW_NAME="$name" VIEW_DIR="$out/$name" ODB="$results/6_final.odb" SDC="$sdc"
    SPEF="$results/6_final.spef")
  for mode in func shift; do
    run_view "$name" "sdc_$mode" "${common[@]}" VIEW=sdc MODE=$mode
  done
  if [ "$level" = top ]; then
    run_view "$name" lef "${common[@]}" VIEW=lef
    for corner in slow typical fast; do
      run_view "$name" "lib_$corner" "${common[@]}" VIEW=lib CORNER=$corner
    done
  else
    cp "$slice_views/$name.lef" "$slice_views/${name}"_{slow,typical,fast}.lib "$out/$name/"
  fi
  cp "$results/6_final.gds" "$out/$name/$name.gds"
  cp "$results/6_final.v" "$out/$name/$name.v"
  cp "$results/6_final.spef" "$out/$name/$name.spef"
  echo "views: $name done"
}

write_level slice sf_slice build/sf_slice/results/asap7/sf_slice/base constraints/sf_slice.sdc
write_level top snoop_filter "$top/base" constraints/snoop_filter.sdc
write_level top snoop_filter_b "$top/stepping_b" build/snoop_filter_b/constraints/snoop_filter.sdc
ls -l "$out"/*

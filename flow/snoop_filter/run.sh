#!/usr/bin/env bash
# Top flow run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
target=${1:-3_3_place_gp}
shift || true
cd "$root"
mkdir -p build/snoop_filter

# Find the slice's latest database
slice_results=$root/build/sf_slice/results/asap7/sf_slice/base
slice_odb=""
for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
  if [ -f "$slice_results/$stage.odb" ]; then
    slice_odb=$slice_results/$stage.odb
    break
  fi
done

# Refresh the slice views, one corner a session
views=$root/build/snoop_filter/slice
if [ -n "$slice_odb" ] && { [ ! -f "$views/sf_slice.lef" ] || [ "$slice_odb" -nt "$views/sf_slice.lef" ]; }; then
  mkdir -p "$views"
  for corner in slow typical fast; do
    echo "snoop_filter: writing the $corner slice view from $slice_odb"
    SLICE_ODB=$slice_odb SLICE_CORNER=$corner SLICE_VIEWS=$views \
      openroad -no_init -exit -threads 1 flow/snoop_filter/slice_views.tcl > "$views/views_$corner.log" 2>&1
  done
elif [ ! -f "$views/sf_slice.lef" ]; then
  echo "snoop_filter: no placed slice under $slice_results and no views in $views"
  exit 1
else
  echo "snoop_filter: using the slice views in $views"
fi

# Run ORFS into build/snoop_filter
echo "snoop_filter: running ORFS to $target with ${NUM_CORES:-8} threads"
start=$(date +%s)
make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/snoop_filter/config.mk" \
  WORK_HOME="$root/build/snoop_filter" \
  NUM_CORES="${NUM_CORES:-8}" \
  OPENROAD_EXE="$(command -v openroad)" \
  YOSYS_EXE="$(command -v yosys)" \
  "$@" "$target"
echo "snoop_filter: $target done in $(( $(date +%s) - start )) s"

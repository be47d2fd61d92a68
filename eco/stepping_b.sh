#!/usr/bin/env bash
# Second stepping build
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export NUM_CORES=${NUM_CORES:-8}
route_cores=${ROUTE_CORES:-$NUM_CORES}
work=$root/build/snoop_filter
start=$work/results/asap7/snoop_filter/base/6_final.odb
variant=stepping_b
results=$work/results/asap7/snoop_filter/$variant
copy=$root/build/snoop_filter_b

if [ ! -f "$start" ]; then
  echo "stepping_b: the first stepping is not finished ($start is missing)"
  exit 1
fi

# Apply the stepping's patch to a copy of the constraints
rm -rf "$copy"
mkdir -p "$copy/constraints"
cp constraints/snoop_filter.sdc "$copy/constraints/"
patch --quiet --no-backup-if-mismatch -p1 -d "$copy" < eco/stepping_b.sdc.patch
sdc=$copy/constraints/snoop_filter.sdc
echo "stepping_b: constraints patched in $sdc"

# Skip the run when its inputs are unchanged
tools="$(openroad -version 2>/dev/null | head -1) $(klayout -v 2>/dev/null || true)"
key=$(cat "$start" "$sdc" eco/stepping_b.tcl eco/stepping_b.sh flow/snoop_filter/config.mk \
  flow/snoop_filter/final_corners.tcl | sha256sum | cut -d' ' -f1)
key="$key $tools cores $route_cores"
stamp=$work/stamps/$variant.sha256
if [ -f "$results/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$key" ]; then
  echo "stepping_b: unchanged, reused"
  exit 0
fi
rm -f "$stamp"

# Start the variant from the first stepping's objects
rm -rf "$results" "$work/objects/asap7/snoop_filter/$variant" "$work/logs/asap7/snoop_filter/$variant" \
  "$work/reports/asap7/snoop_filter/$variant"
mkdir -p "$results"
cp -r "$work/objects/asap7/snoop_filter/base" "$work/objects/asap7/snoop_filter/$variant"

orfs=(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C "$FLOW_HOME"
  DESIGN_CONFIG="$root/flow/snoop_filter/config.mk"
  WORK_HOME="$work"
  FLOW_VARIANT="$variant"
  SLICE_VIEWS="$work/slice_views"
  OPENROAD_EXE="$(command -v openroad)"
  YOSYS_EXE="$(command -v yosys)")

# Time the start, move the pins and route their nets
echo "stepping_b: ECO on $start with $route_cores threads"
began=$(date +%s)
eco=(env STEPPING_SDC="$sdc" HA_SHIFT_UM=69.984 ECO_ROUTE_CORES="$route_cores" REPAIR_HOLD_MARGIN=5
  REPAIR_SETUP_ROOM=40 "${orfs[@]}" RUN_SCRIPT="$root/eco/stepping_b.tcl")
ECO_STEP=start ECO_ODB=$start "${eco[@]}" NUM_CORES="$NUM_CORES" RUN_LOG_NAME_STEM=5_4_stepping_b_start run
ECO_STEP=move ECO_ODB=$start "${eco[@]}" NUM_CORES="$route_cores" RUN_LOG_NAME_STEM=5_4_stepping_b_move run

# Report, repair by threshold-voltage swaps where the new routing calls for it,
# time the result, and stream out as the first stepping does
"${orfs[@]}" NUM_CORES="$NUM_CORES" do-6_final.sdc do-6_report
ECO_STEP=repair ECO_ODB=$results/6_final.odb "${eco[@]}" NUM_CORES="$NUM_CORES" RUN_LOG_NAME_STEM=6_stepping_b_repair run
if [ -f "$results/stepping_b_repaired" ]; then
  "${orfs[@]}" NUM_CORES="$NUM_CORES" do-6_report
fi
ECO_STEP=final ECO_ODB=$results/6_final.odb "${eco[@]}" NUM_CORES="$NUM_CORES" RUN_LOG_NAME_STEM=6_stepping_b_final run
"${orfs[@]}" NUM_CORES="$NUM_CORES" do-gds
for product in 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds; do
  if [ ! -f "$results/$product" ]; then
    echo "stepping_b: no $product"
    exit 1
  fi
done
echo "$key" > "$stamp"
echo "stepping_b: done in $(( $(date +%s) - began )) s"

#!/usr/bin/env bash
# Top flow run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Read the options
views_kind=final
if [ "${1:-}" = "--early-views" ]; then
  views_kind=early
  shift
fi
target=${1:-gds}
shift || true
export NUM_CORES=${NUM_CORES:-8}
# Detailed routing may take more threads than the other stages (ROUTE_CORES).
route_cores=${ROUTE_CORES:-$NUM_CORES}
# TOP_WORK moves the build folder, for a development run beside the main one.
work=${TOP_WORK:-$root/build/snoop_filter}

# Name the stages in flow order
stages=(synth floorplan place_gp place cts grt route eco reroute final gds)
declare -A aliases=(
  [1_synth]=synth [2_floorplan]=floorplan [3_3_place_gp]=place_gp [3_place]=place
  [4_cts]=cts [5_1_grt]=grt [5_route]=route [5_4_eco]=eco [5_5_reroute]=reroute [6_final]=final [finish]=gds
)
declare -A steps=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [place_gp]="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
  [place]="do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
  [cts]="do-cts"
  [grt]="do-5_1_grt"
  [route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
  [eco]="run"
  [reroute]="held_route"
  [final]="do-6_1_fill.sdc do-6_final.sdc do-6_report"
  [gds]="do-gds"
)
declare -A products=(
  [synth]="1_synth.odb 1_synth.sdc"
  [floorplan]="2_floorplan.odb 2_floorplan.sdc"
  [place_gp]="3_3_place_gp.odb"
  [place]="3_place.odb 3_place.sdc"
  [cts]="4_cts.odb 4_cts.sdc"
  [grt]="5_1_grt.odb 5_1_grt.sdc"
  [route]="5_route.odb 5_route.sdc"
  [eco]="5_4_eco.odb"
  [reroute]="6_1_fill.odb"
  [final]="6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef"
  [gds]="6_final.gds"
)
declare -A settings_stage=(
  [synth]=synth [floorplan]=floorplan [place_gp]=place [place]=place
  [cts]=cts [grt]=grt [route]=route [eco]="route final eco" [reroute]=reroute [final]=final [gds]=final
)
target=${aliases[$target]:-$target}
if [ -z "${steps[$target]:-}" ]; then
  echo "snoop_filter: unknown target '$target'; stages are ${stages[*]}"
  exit 1
fi

# Find the slice views
# The routed slice's views are the default. With --early-views the top runs on views
# written here from the slice's latest database, or from SLICE_EARLY_ODB, for
# development before the slice is routed.
slice_results=$root/build/sf_slice/results/asap7/sf_slice/base
if [ "$views_kind" = final ]; then
  views=$root/build/sf_slice/views
  if [ ! -f "$slice_results/6_final.odb" ]; then
    echo "snoop_filter: sf_slice is not routed ($slice_results/6_final.odb is missing)."
    echo "snoop_filter: route it first, or run on views of its latest database with --early-views."
    exit 1
  fi

  # Ask the slice flow for the views only when one that this flow reads is missing
  # Its views target reruns every slice stage whose inputs changed, so it is not
  # called while a complete set stands.
  needed="sf_slice.lef sf_slice_slow.lib sf_slice_fast.lib sf_slice.gds"
  for view in $needed; do
    if [ ! -f "$views/$view" ]; then
      echo "snoop_filter: $views/$view is missing, so the slice flow writes its views"
      make --no-print-directory -f flow/sf_slice/Makefile views
      break
    fi
  done
  for view in $needed; do
    if [ ! -f "$views/$view" ]; then
      echo "snoop_filter: the slice flow wrote no $views/$view"
      exit 1
    fi
  done
  for view in sf_slice_typical.lib sf_slice.v sf_slice.spef; do
    if [ ! -f "$views/$view" ]; then
      echo "snoop_filter: warning, no $views/$view, which sign-off reads"
    fi
  done

  # Copy the views for this run
  # The slice flow clears its views whenever it reruns a stage, so the top works on
  # a copy that stays put until the next run.
  copy=$work/slice_views
  rm -rf "$copy"
  mkdir -p "$copy"
  for view in $needed; do
    cp "$views/$view" "$copy/$view"
  done
  echo "snoop_filter: using a copy of the routed slice views in $views"
  views=$copy
else
  views=$work/early_views
  slice_odb=${SLICE_EARLY_ODB:-}
  for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
    if [ -z "$slice_odb" ] && [ -f "$slice_results/$stage.odb" ]; then
      slice_odb=$slice_results/$stage.odb
    fi
  done
  if [ -z "$slice_odb" ]; then
    echo "snoop_filter: no slice database under $slice_results for the early views"
    exit 1
  fi

  # Write the early views again when their sources change
  source_key=$(cat "$slice_odb" flow/snoop_filter/slice_views.tcl constraints/sf_slice.sdc | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$views/source.sha256" 2>/dev/null)" != "$source_key $slice_odb" ]; then
    mkdir -p "$views"
    rm -f "$views/source.sha256"
    for corner in slow typical fast; do
      echo "snoop_filter: writing the early $corner slice view from $slice_odb"
      SLICE_ODB=$slice_odb SLICE_CORNER=$corner SLICE_VIEWS=$views \
        openroad -no_init -exit -threads 1 flow/snoop_filter/slice_views.tcl > "$views/views_$corner.log" 2>&1
    done
    echo "$source_key $slice_odb" > "$views/source.sha256"
  else
    echo "snoop_filter: using the early slice views in $views"
  fi
  if [ "$target" = gds ]; then
    echo "snoop_filter: early views have no slice GDS, so the top GDS needs the routed slice"
    exit 1
  fi
fi

# Collect the flow settings
# The flow runs without the caller's make flags. Under make -j2 the steps of a
# stage, which name no products of each other, ran side by side, and the fill
# step failed before detailed routing had written its database.
results=$work/results/asap7/snoop_filter/base
objects=$work/objects/asap7/snoop_filter/base
stamps=$work/stamps
mkdir -p "$stamps"
orfs=(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C "$FLOW_HOME"
  DESIGN_CONFIG="$root/flow/snoop_filter/config.mk"
  WORK_HOME="$work"
  SLICE_VIEWS="$views"
  NUM_CORES="$NUM_CORES"
  OPENROAD_EXE="$(command -v openroad)"
  YOSYS_EXE="$(command -v yosys)"
  "$@")
"${orfs[@]}" vars > /dev/null
tools="$(openroad -version 2>/dev/null | head -1) $(yosys -V) $(klayout -v 2>/dev/null || true)"

# Run each stage whose inputs changed
# A stage's key covers the settings that it reads, the content of every file that they
# name, the tools, and the key and results of the stage before it. Dates play no part,
# so a fresh checkout over an existing build folder keeps the stages that still match.
previous_key=none
previous_products=()
echo "snoop_filter: flow to $target with $NUM_CORES threads ($route_cores in detailed routing) on the $views_kind slice views"
for stage in "${stages[@]}"; do
  key=$(python3 flow/snoop_filter/stage_key.py --vars "$objects/vars.sh" \
    --stage "${settings_stage[$stage]}" --root "$root" --work "$work" --flow-home "$FLOW_HOME" \
    --file /opt/signoff/sdc.tcl "${previous_products[@]/#/--file=}" \
    --text "previous $previous_key" --text "tools $tools" --text "views $views_kind")
  complete=1
  for product in ${products[$stage]}; do
    [ -f "$results/$product" ] || complete=0
  done
  if [ "$complete" = 1 ] && [ "$(cat "$stamps/$stage.sha256" 2>/dev/null)" = "$key" ]; then
    echo "snoop_filter: $stage unchanged, reused"
  else
    echo "snoop_filter: $stage running"
    rm -f "$stamps/$stage.sha256"
    start=$(date +%s)
    cores=$NUM_CORES
    if [ "$stage" = route ] || [ "$stage" = eco ] || [ "$stage" = reroute ]; then
      cores=$route_cores
    fi
    # Run the ECO's two scripts in the flow's setting, then the reroute
    # The ECO's database goes to the reroute, which writes the database that the
    # final stage reads in place of the fill step.
    if [ "$stage" = eco ]; then
      rm -f "$results/6_1_fill.odb" "$results/5_4_eco.odb"
      "${orfs[@]}" NUM_CORES="$cores" RUN_SCRIPT="$root/flow/snoop_filter/eco_extract.tcl" \
        RUN_LOG_NAME_STEM=5_4_eco_extract run
      "${orfs[@]}" NUM_CORES="$cores" RUN_SCRIPT="$root/flow/snoop_filter/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE_CORES="$cores" run
      mv "$results/6_1_fill.odb" "$results/5_4_eco.odb"
    elif [ "$stage" = reroute ]; then
      rm -f "$results/6_1_fill.odb"
      ROUTE_CORES=$cores bash flow/snoop_filter/reroute.sh "$results/5_4_eco.odb" "$results/6_1_fill.odb" "$objects" \
        > "$work/logs/asap7/snoop_filter/base/5_5_reroute.log" 2>&1 || {
        tail -20 "$work/logs/asap7/snoop_filter/base/5_5_reroute.log"; exit 1; }
      grep -E "^(reroute|held_route|held_check):" "$work/logs/asap7/snoop_filter/base/5_5_reroute.log"
    else
      # shellcheck disable=SC2086
      "${orfs[@]}" NUM_CORES="$cores" ${steps[$stage]}
    fi
    for product in ${products[$stage]}; do
      if [ ! -f "$results/$product" ]; then
        echo "snoop_filter: $stage wrote no $product"
        exit 1
      fi
    done
    echo "$key" > "$stamps/$stage.sha256"
    echo "snoop_filter: $stage done in $(( $(date +%s) - start )) s"
  fi

  # Judge the global route before detailed routing
  # Detailed routing starts only from a route without overflow and with setup
  # within 20 ps of met, in the flow's own mode.
  if [ "$stage" = grt ] && [ "$target" != grt ] && ! python3 - "$work/logs/asap7/snoop_filter/base/5_1_grt.json" \
      "$work/logs/asap7/snoop_filter/base/5_1_grt.log" <<'EOF'
import json, re, sys
metrics = json.load(open(sys.argv[1]))
setup = metrics["globalroute__timing__setup__ws"]
totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)", open(sys.argv[2]).read(), re.M)
overflow = int(totals[-1][2]) if totals else -1
print(f"snoop_filter: global route judged: overflow {overflow}, setup WNS {setup:.1f} ps")
sys.exit(0 if overflow == 0 and setup >= -20.0 else 1)
EOF
  then
    echo "snoop_filter: global route not good enough to route"
    exit 1
  fi
  previous_key=$key
  previous_products=()
  for product in ${products[$stage]}; do
    previous_products+=("$results/$product")
  done
  if [ "$stage" = "$target" ]; then
    break
  fi
done
echo "snoop_filter: $target reached"

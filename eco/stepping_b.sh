#!/usr/bin/env bash
# Second stepping build
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export NUM_CORES=${NUM_CORES:-8}
route_cores=${ROUTE_CORES:-$NUM_CORES}
work=$root/build/snoop_filter
base=$work/results/asap7/snoop_filter/base
start=$base/6_final.odb
variant=stepping_b
results=$work/results/asap7/snoop_filter/$variant
objects=$work/objects/asap7/snoop_filter/$variant
reports=$work/reports/asap7/snoop_filter/$variant
copy=$root/build/snoop_filter_b
ports="ha_valid ha_credit ha_flit*"

for product in 6_final.odb 6_final.sdc 6_final.spef; do
  if [ ! -f "$base/$product" ]; then
    echo "stepping_b: the first stepping is not finished ($base/$product is missing)"
    exit 1
  fi
done

# Apply the stepping's patch to a copy of the constraints
rm -rf "$copy"
mkdir -p "$copy/constraints"
cp constraints/snoop_filter.sdc "$copy/constraints/"
patch --quiet --no-backup-if-mismatch -p1 -d "$copy" < eco/stepping_b.sdc.patch
sdc=$copy/constraints/snoop_filter.sdc
echo "stepping_b: constraints patched in $sdc"

# Skip the run when its inputs are unchanged
tools="$(openroad -version 2>/dev/null | head -1) $(klayout -v 2>/dev/null || true)"
key=$(cat "$start" "$base/6_final.spef" "$sdc" eco/stepping_b.tcl eco/stepping_b.sh eco/held_route.sh \
  eco/held_route.tcl eco/held_check.tcl flow/snoop_filter/config.mk flow/snoop_filter/final_corners.tcl \
  flow/snoop_filter/mode_timing.sh flow/snoop_filter/mode_timing.tcl | sha256sum | cut -d' ' -f1)
key="$key $tools cores $route_cores"
stamp=$work/stamps/$variant.sha256
if [ -f "$results/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$key" ]; then
  echo "stepping_b: unchanged, reused"
  exit 0
fi
rm -f "$stamp"

# Start the variant from the first stepping's objects
rm -rf "$results" "$objects" "$work/logs/asap7/snoop_filter/$variant" "$reports"
mkdir -p "$results" "$reports"
cp -r "$work/objects/asap7/snoop_filter/base" "$objects"

orfs=(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C "$FLOW_HOME"
  DESIGN_CONFIG="$root/flow/snoop_filter/config.mk"
  WORK_HOME="$work"
  FLOW_VARIANT="$variant"
  SLICE_VIEWS="$work/slice_views"
  OPENROAD_EXE="$(command -v openroad)"
  YOSYS_EXE="$(command -v yosys)")
"${orfs[@]}" vars > /dev/null
set -a
# shellcheck disable=SC1091
source "$objects/vars.sh"
set +a
began=$(date +%s)

# Time the start in the sign-off modes
echo "stepping_b: timing the start, $start"
TIMING_PORTS=$ports bash flow/snoop_filter/mode_timing.sh "$start" "$base/6_final.spef" "$sdc" \
  "$reports/timing" start > /dev/null

# List the pins that move and their nets
ECO_ODB=$start ECO_PINS=$objects/pins.txt ECO_NETS=$objects/nets.txt HA_SHIFT_UM=69.984 \
  openroad -no_init -exit -threads 1 eco/stepping_b.tcl > "$reports/stepping_b_pins.log" 2>&1
grep "^stepping_b:" "$reports/stepping_b_pins.log"

# Route only the moved nets, holding every other wire
# Each remedy for a miss on a moved net routes only the missing nets again,
# from the last result, with the passing nets held.
route_held() {
  local label=$1 from=$2 nets=$3 pins=$4
  shift 4
  echo "stepping_b: held route, $label"
  env "$@" ECO_START_ODB="$from" ECO_NETS="$nets" ECO_PINS="$pins" \
    ECO_LEFS="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS" ECO_WORK="$objects/held_$label" \
    ECO_RESULT_ODB="$results/6_1_fill.odb" ECO_THREADS="$route_cores" bash eco/held_route.sh \
    | tee "$reports/held_$label.log"
}

# Report and time the result as the first stepping's final report does
final_report() {
  cp "$base/6_final.sdc" "$results/5_route.sdc"
  cp "$base/6_final.sdc" "$results/6_1_fill.sdc"
  rm -f "$results/6_final.odb" "$results/6_final.spef"
  FINAL_SDC=$sdc TIMING_PORTS=$ports "${orfs[@]}" NUM_CORES="$NUM_CORES" do-6_final.sdc do-6_report
}

# List the moved nets that miss at any mode or corner
missing_nets() {
  python3 - "$reports/final_timing/final.txt" "$objects/nets.txt" "$reports"/final_timing/final_*_slew.rpt <<'EOF'
import re, sys
summary, nets_file, slew_reports = sys.argv[1], sys.argv[2], sys.argv[3:]
nets = set(open(nets_file).read().split())
missing = set()
for line in open(summary):
    words = line.split()
    if words[0] == "net" and any(word != "none" and float(word) < 0 for word in words[6:8]):
        missing.add(words[3])
for report in slew_reports:
    for line in open(report):
        match = re.match(r"^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)", line)
        if match and match.group(1) in nets:
            missing.add(match.group(1))
for name in sorted(missing):
    print(name)
EOF
}

route_held plain "$start" "$objects/nets.txt" "$objects/pins.txt"
final_report
remedy=1
for settings in "ECO_LAYERS=M4-M7" "ECO_LAYERS=M4-M7 ECO_NDR_SPACING=*2"; do
  missing_nets > "$objects/missing.txt"
  if [ ! -s "$objects/missing.txt" ]; then
    break
  fi
  echo "stepping_b: $(wc -l < "$objects/missing.txt") moved nets miss: $(tr '\n' ' ' < "$objects/missing.txt")"
  cp "$results/6_1_fill.odb" "$objects/remedy_${remedy}_start.odb"
  # shellcheck disable=SC2086
  route_held "remedy_$remedy" "$objects/remedy_${remedy}_start.odb" "$objects/missing.txt" "" $settings
  final_report
  remedy=$((remedy + 1))
done
missing_nets > "$objects/missing.txt"
if [ -s "$objects/missing.txt" ]; then
  echo "stepping_b: moved nets that metal did not mend, left to sign-off: $(tr '\n' ' ' < "$objects/missing.txt")"
fi

# Stream out as the first stepping does
"${orfs[@]}" NUM_CORES="$NUM_CORES" do-gds
for product in 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds; do
  if [ ! -f "$results/$product" ]; then
    echo "stepping_b: no $product"
    exit 1
  fi
done
echo "$key" > "$stamp"
echo "stepping_b: done in $(( $(date +%s) - began )) s"

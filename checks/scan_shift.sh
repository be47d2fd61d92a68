#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
levels=${*:-slice top}
build=${SCAN_BUILD:-$root/build/checks/scan}
cells=$root/build/checks/cells.v
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${CHECK_THREADS:-2}
mkdir -p "$build"

source checks/inputs.sh

fail() {
  echo "scan: FAIL $*"
  exit 1
}

# Collect the kit's Liberty, one corner, every threshold voltage
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    file=$(ls "$libs"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group $flavour Liberty in $libs"
    liberty+=("$file")
  done
done

# Write cell models from the Liberty functions
# read_liberty gives no model for a cell described by a state table, which is
# the clock gate; the trace writes that one.
if [ ! -s "$cells" ]; then
  echo "scan: writing cell models from ${#liberty[@]} Liberty files"
  commands=""
  for file in "${liberty[@]}"; do
    commands+="read_liberty -ignore_miss_func $file; "
  done
  yosys -q -p "${commands}write_verilog -noattr $cells.partial" > "$build/cells.log" 2>&1 \
    || fail "yosys could not write the cell models ($build/cells.log)"
  mv "$cells.partial" "$cells"
fi

slice_netlist=${SLICE_NETLIST:-$(level_inputs slice | cut -d ' ' -f 1)}
summary=()
for level in $levels; do
  start=$(date +%s)
  work=$build/$level
  mkdir -p "$work"

  # Pick the netlists and the top module
  case $level in
    slice)
      [ -n "$slice_netlist" ] && [ -f "$slice_netlist" ] || fail "slice: no netlist"
      netlists=("$slice_netlist")
      top=sf_slice
      defines=()
      ;;
    top)
      top_netlist=${TOP_NETLIST:-$(level_inputs top | cut -d ' ' -f 1)}
      [ -n "$top_netlist" ] && [ -f "$top_netlist" ] || fail "top: no netlist"
      [ -n "$slice_netlist" ] && [ -f "$slice_netlist" ] || fail "top: no slice netlist"
      netlists=("$slice_netlist" "$top_netlist")
      top=snoop_filter
      defines=(+define+SCAN_TOP_LEVEL)
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  echo "scan: $level, $top from ${netlists[*]}"

  # Trace the chains through the netlist, with the slices in at the top
  commands=""
  for file in "${liberty[@]}" "$libs/fakeram_256x64.lib" "$libs/fakeregfile_64x64.lib"; do
    commands+="read_liberty -lib -ignore_miss_func $file; "
  done
  yosys -q -p "${commands}read_verilog ${netlists[*]}; hierarchy -top $top; write_json $work/netlist.json" \
    > "$work/yosys.log" 2>&1 || fail "$level: yosys could not read the netlist ($work/yosys.log)"
  python3 checks/scan_trace.py "$work/netlist.json" "$top" --plusargs "$work/plusargs" \
    --icg-models "$work/icg.v" || fail "$level: the chains could not be traced"
  chains=$(sed -n 's/^+chains=//p' "$work/plusargs")

  # Build the netlist with the cell models under Verilator
  echo "scan: $level, building with Verilator ($threads jobs)"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
      -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
      +define+SCAN_DUT="$top" +define+SCAN_CHAINS="$chains" "${defines[@]}" \
      "$cells" "$work/icg.v" models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
      "${netlists[@]}" checks/scan_shift_tb.sv > "$work/build.log" 2>&1; then
    grep -m 10 '%Error' "$work/build.log"
    fail "$level: Verilator could not build the netlist ($work/build.log)"
  fi

  # Shift a pattern through every chain
  "$work/obj/scan_shift_tb" $(cat "$work/plusargs") 2>&1 | tee "$work/run.log"
  verdict=$(grep -E '^shift: (PASS|FAIL)' "$work/run.log" | tail -n 1)
  if [[ $verdict != "shift: PASS"* ]]; then
    fail "$level: ${verdict:-the simulation ended without a verdict}"
  fi
  echo "scan: $level done in $(( $(date +%s) - start )) s"
  summary+=("$level ${verdict#shift: PASS }")
done

echo "scan: PASS $(printf '%s; ' "${summary[@]}" | sed 's/; $//')"

#!/usr/bin/env bash
# Cells per unit of the top

set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
config=$project/flow/snoop_filter/config.mk
build=${UNIT_CELLS_DIR:-$project/build/unit_cells}
rtl=${RTL_DIR:-$project/rtl}
slice_views=${SLICE_VIEWS:-$project/build/sf_slice/views}
flow_netlist=${FLOW_NETLIST:-$project/build/snoop_filter/results/asap7/snoop_filter/base/1_2_yosys.v}
start=$SECONDS

fail() {
  echo "FAIL unit_cells: $*"
  exit 1
}

progress() {
  printf 'unit_cells: %s (%d s)\n' "$*" $((SECONDS - start))
}

[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7 ]] || fail "FLOW_HOME does not hold the ASAP7 platform"
command -v yosys > /dev/null || fail "yosys not found"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Read the top's settings from the flow
flow_setting() {
  printf 'print:\n\t@printf "%%s\\n" "$(%s)"\n' "$1" |
    make --no-print-directory -s -f "$config" -f - DESIGN_CONFIG="$config" SLICE_VIEWS="$slice_views" print
}

progress "reading $config"
top=$(flow_setting DESIGN_NAME)
modules=$(flow_setting TOP_MODULES)
vt_list=$(flow_setting ASAP7_USE_VT)
dont_use=$(flow_setting DONT_USE_CELLS)
clock_period=$(flow_setting ABC_CLOCK_PERIOD_IN_PS)
abc_load=$(sed -nE 's/^export +ABC_LOAD_IN_FF *\??= *([0-9.]+).*/\1/p' "$FLOW_HOME/platforms/asap7/config.mk")
[[ -n $top && -n $modules && -n $vt_list && -n $clock_period && -n $abc_load ]] ||
  fail "could not read the top's settings"
vt_tag=$(awk '{ sub(/VT$/, "", $1); print $1 }' <<< "$vt_list")

# Collect the RTL, as TOP_MODULES lists it
verilog_files=()
for module in $modules; do
  [[ -f $rtl/$module.sv ]] || fail "missing RTL file $rtl/$module.sv"
  verilog_files+=("$rtl/$module.sv")
done

# Collect the SS Liberty files, with the queue macro and the slice
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_files=()
for vt in $vt_list; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib_files+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
  done
done
lib_files+=("$lib_dir/fakeregfile_64x64.lib" "$slice_views/sf_slice_slow.lib")
for lib in "${lib_files[@]}"; do
  [[ -f $lib ]] || fail "missing Liberty file $lib"
done

# Synthesize
progress "synthesizing $top from ${#verilog_files[@]} files, VT $vt_list, log in $build/yosys.log"
export UNIT_TOP=$top UNIT_CELLS_DIR=$build UNIT_VT_TAG=$vt_tag
export UNIT_CLOCK_PERIOD=$clock_period UNIT_ABC_LOAD=$abc_load UNIT_DONT_USE_CELLS=$dont_use
export UNIT_VERILOG_FILES="${verilog_files[*]}" UNIT_LIB_FILES="${lib_files[*]}"
rm -f "$build/${top}_units.v"
if ! yosys -q -l "$build/yosys.log" -c "$project/flow/scripts/unit_cells.tcl" 2>&1 |
  tee "$build/yosys.out" | awk '/^unit_cells:/ { print; fflush() }'; then
  tail -n 20 "$build/yosys.log"
  fail "yosys failed, see $build/yosys.log"
fi
[[ -s $build/${top}_units.v ]] || fail "yosys wrote no netlist"
progress "synthesis done"

# Units of the top, with the instance names they must match
cat > "$build/units.txt" << 'EOF'
queues                  2  ^g_pair\[[0-9]+\]\.u_biq$
victim_copies           2  ^g_pair\[[0-9]+\]\.u_victim_copy$
collect                 4  ^g_slice\[[0-9]+\]\.u_collect$
steer                   4  ^g_slice\[[0-9]+\]\.u_steer$
ingress                 2  ^u_ingress[0-9]+$
probe_arbiters          2  ^u_probe_arb[0-9]+$
home_agent_arbiter      1  ^u_ha_arb$
apb_registers           1  ^u_regs$
config_status_sync      2  ^u_(config|status)_sync$
error_counters          1  ^u_error_counters$
reset_synchronizers     3  ^u_(core_reset|apb_reset|apb_reset_clk)$
slices                  4  ^u_slice[0-9]+$
EOF

# Count cells per unit
# Clock gates are counted as a unit of their own, wherever they sit, and the
# top module's own cells as the rest.
progress "counting cells per unit"
awk -v top="$top" -v netlist="$build/${top}_units.v" -v units="$build/units.txt" \
  -v unit_table="$build/unit_cells.txt" -v instance_table="$build/instance_cells.txt" \
  -v unit_flops_file="$build/unit_flops.txt" -v unit_totals_file="$build/unit_totals.txt" '
  function clean(name) {
    sub(/^\\/, "", name)
    return name
  }

  function walk(module, instance, path,    i, child) {
    cells[instance] += own_cells[module]
    flops[instance] += own_flops[module]
    area[instance] += own_area[module]
    gates[instance] += own_gates[module]
    gate_area[instance] += own_gate_area[module]
    macros[instance] += own_macros[module]
    for (i = 1; i <= children[module]; i++) {
      child = child_type[module, i]
      if (child in own_cells) {
        walk(child, instance, path "." child_name[module, i])
      } else if (child != "sf_slice") {
        unknown[path "." child_name[module, i] " (" child ")"] = 1
      }
    }
  }

  FILENAME == units {
    order[++groups] = $1
    expected[$1] = $2
    pattern[$1] = $3
    next
  }

  FILENAME == ARGV[1] {
    cell_area[$1] = $2
    next
  }

  /^module / {
    module = clean($2)
    sub(/\(.*/, "", module)
    own_cells[module] += 0
    next
  }

  /^  [^ ]/ && NF == 3 && $3 == "(" {
    type = clean($1)
    if (type ~ /^(fakeregfile_64x64|sf_slice)$/) {
      own_macros[module]++
      if (type == "sf_slice") {
        children[module]++
        child_type[module, children[module]] = type
        child_name[module, children[module]] = clean($2)
      }
    } else if (type in cell_area) {
      if (type ~ /^ICG/) {
        own_gates[module]++
        own_gate_area[module] += cell_area[type]
      } else {
        own_cells[module]++
        own_area[module] += cell_area[type]
        if (type ~ /^(DFF|SDF)/) {
          own_flops[module]++
        }
      }
    } else {
      children[module]++
      child_type[module, children[module]] = type
      child_name[module, children[module]] = clean($2)
    }
  }

  END {
    if (!(top in own_cells)) {
      print "FAIL unit_cells: no module " top " in " netlist
      exit 1
    }

    # Sum each instance of the top with everything below it
    cells["(top module)"] = own_cells[top]
    flops["(top module)"] = own_flops[top]
    area["(top module)"] = own_area[top]
    gates["(top module)"] = own_gates[top]
    gate_area["(top module)"] = own_gate_area[top]
    for (i = 1; i <= children[top]; i++) {
      name = child_name[top, i]
      instance_module[name] = child_type[top, i]
      if (child_type[top, i] in own_cells) {
        walk(child_type[top, i], name, name)
      } else {
        macros[name] = 1
      }
    }

    # Sort the instances into units
    printf "%-26s %-18s %7s %6s %6s %9s %6s\n", "Instance", "Module", "Cells", "Flops", "Gates", "Area um2", "Macros" > instance_table
    for (i = 1; i <= children[top]; i++) {
      name = child_name[top, i]
      matched = ""
      for (g = 1; g <= groups; g++) {
        if (name ~ pattern[order[g]]) {
          matched = order[g]
        }
      }
      if (matched == "") {
        print "FAIL unit_cells: instance " name " belongs to no unit"
        failed = 1
        continue
      }
      found[matched]++
      unit_instances[matched] = unit_instances[matched] (unit_instances[matched] == "" ? "" : " ") name
      unit_cells[matched] += cells[name]
      unit_flops[matched] += flops[name]
      unit_area[matched] += area[name]
      unit_macros[matched] += macros[name]
      all_gates += gates[name]
      all_gate_area += gate_area[name]
      module_name = instance_module[name]
      sub(/\$.*/, "", module_name)
      printf "%-26s %-18s %7d %6d %6d %9.1f %6d\n", name, module_name, cells[name], flops[name], gates[name], area[name], macros[name] > instance_table
    }
    all_gates += gates["(top module)"]
    all_gate_area += gate_area["(top module)"]
    for (g = 1; g <= groups; g++) {
      if (found[order[g]] != expected[order[g]]) {
        printf "FAIL unit_cells: unit %s has %d instances, %d expected (%s)\n", order[g], found[order[g]], expected[order[g]], pattern[order[g]]
        failed = 1
      }
    }
    for (path in unknown) {
      print "FAIL unit_cells: unmapped instance " path
      failed = 1
    }
    if (failed) {
      exit 1
    }

    # Print the units with their share of the standard cells
    unit_cells["clock_gates"] = all_gates
    unit_area["clock_gates"] = all_gate_area
    unit_instances["clock_gates"] = "every sf_clock_gate"
    unit_cells["rest"] = cells["(top module)"]
    unit_flops["rest"] = flops["(top module)"]
    unit_area["rest"] = area["(top module)"]
    unit_instances["rest"] = "own cells of " top
    order[++groups] = "clock_gates"
    order[++groups] = "rest"
    for (g = 1; g <= groups; g++) {
      if (order[g] != "slices") {
        total_cells += unit_cells[order[g]]
        total_flops += unit_flops[order[g]]
        total_area += unit_area[order[g]]
        total_macros += unit_macros[order[g]]
      }
    }
    printf "%-20s %7s %6s %6s %9s %6s  %s\n", "Unit", "Cells", "Share", "Flops", "Area um2", "Macros", "Instances" > unit_table
    for (g = 1; g <= groups; g++) {
      unit = order[g]
      if (unit == "slices") {
        continue
      }
      print unit, unit_flops[unit] > unit_flops_file
      printf "%-20s %7d %5.1f%% %6d %9.1f %6d  %s\n", unit, unit_cells[unit], 100 * unit_cells[unit] / total_cells, unit_flops[unit], unit_area[unit], unit_macros[unit], unit_instances[unit] > unit_table
    }
    printf "%-20s %7d %5.1f%% %6d %9.1f %6d  %s\n", "total", total_cells, 100, total_flops, total_area, total_macros, "standard cells, slices excluded" > unit_table
    printf "%-20s %7s %6s %6s %9s %6d  %s\n", "slices", "-", "-", "-", "-", unit_macros["slices"], unit_instances["slices"] " (black boxes)" > unit_table
    printf "%d %d %.1f\n", total_cells, total_flops, total_area > unit_totals_file
  }
' "$build/cell_area.txt" "$build/units.txt" "$build/${top}_units.v" || fail "cell count per unit"

echo
cat "$build/instance_cells.txt"
echo
cat "$build/unit_cells.txt"
read -r total_cells total_flops total_area < "$build/unit_totals.txt"

# Check the sum against yosys
yosys_cells=$(awk -v top="$top" '/=== design hierarchy ===/ { hierarchy = 1 } hierarchy && $NF == top { print $1; exit }' "$build/stat.txt")
macro_count=$(grep -cE '^  \\?(fakeregfile_64x64|sf_slice) ' "$build/${top}_units.v" || true)
echo
echo "yosys stat over the hierarchy: $yosys_cells cells, $macro_count of them macros and slices"
[[ $((yosys_cells - macro_count)) -eq $total_cells ]] || fail "the unit sum of $total_cells cells differs from yosys stat"

# Compare with the flow's flat netlist
if [[ -f $flow_netlist ]]; then
  progress "reading the flow netlist $flow_netlist"
  read -r flow_cells flow_flops < <(awk '
    $1 ~ /_ASAP7_75t_/ && $NF == "(" { cells++; if ($1 ~ /^(DFF|SDF)/) flops++ }
    END { print cells + 0, flops + 0 }' "$flow_netlist")
  awk -v hierarchical="$total_cells" -v flat="$flow_cells" -v hierarchical_flops="$total_flops" -v flat_flops="$flow_flops" 'BEGIN {
    printf "%-28s %8s %8s\n", "", "Cells", "Flops"
    printf "%-28s %8d %8d\n", "hierarchical, this script", hierarchical, hierarchical_flops
    printf "%-28s %8d %8d\n", "flat, flow netlist", flat, flat_flops
    printf "%-28s %+7.1f%% %+7.1f%%\n", "difference", 100 * (hierarchical - flat) / flat, 100 * (hierarchical_flops - flat_flops) / flat_flops
  }' | tee "$build/flow_compare.txt"

  # Match the flow's flops to the units by their register names
  echo
  awk -v units="$build/units.txt" '
    FILENAME == units {
      order[++groups] = $1
      prefix[$1] = $3
      sub(/\$$/, "\\.", prefix[$1])
      next
    }

    FILENAME == ARGV[1] {
      here[$1] = $2
      next
    }

    $1 ~ /^(DFF|SDF)/ && $NF == "(" {
      name = $2
      sub(/^\\/, "", name)
      unit = "rest"
      for (g = 1; g <= groups; g++) {
        if (name ~ prefix[order[g]]) {
          unit = order[g]
        }
      }
      flow[unit]++
    }

    END {
      order[++groups] = "rest"
      printf "%-20s %8s %8s\n", "Unit", "Flops", "Flow"
      for (g = 1; g <= groups; g++) {
        unit = order[g]
        if (unit in here) {
          printf "%-20s %8d %8d%s\n", unit, here[unit], flow[unit], here[unit] == flow[unit] ? "" : "  differs"
        }
      }
    }
  ' "$build/unit_flops.txt" "$build/units.txt" "$flow_netlist" | tee -a "$build/flow_compare.txt"
else
  echo "unit_cells: no flow netlist at $flow_netlist, comparison skipped"
fi

progress "PASS, tables in $build"

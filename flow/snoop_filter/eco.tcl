# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set margin_slew $::env(ECO_SLEW_MARGIN)
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Time the routed top in the sign-off modes
note [exec bash $::env(MODE_TIMING_SH) $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.spef \
  $::env(TOP_SDC_FILE) $::env(REPORTS_DIR)/eco_timing before 2>@1]

# Read the routed wires' parasitics into both corners
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Read the constraints after the wires
# The port budgets count from the register whose clock arrives nearest the
# mean when the constraints are read. 5_route.sdc fixed that register before
# routing, and on the extracted tree it lay a few picoseconds off the mean, so
# the ECO repaired hold to 10 ps on one reading and sign-off found +1.3 to
# +2.2 ps on another. The flow's own mode holds the second stepping's budgets
# and leaves the test controls free, so its hold checks cover both sign-off
# modes.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Report the misses that this stage repairs
proc report_misses {label} {
  foreach corner [get_scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    note [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  note "$label: [sta::max_slew_violation_count] pins over their slew limit"
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  note [sta::redirect_string_end]
}

report_misses before

# Decide whether anything needs repair
set needed 0
foreach corner [get_scenes] {
  if {[sta::time_sta_ui [sta::worst_slack_scene $corner max]] < $margin_setup} {
    set needed 1
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $corner min]] < $margin_hold} {
    set needed 1
  }
}
if {[sta::max_slew_violation_count] > 0} {
  set needed 1
}
if {!$needed} {
  note "nothing to repair: the routed database is kept as it is"
  close $report
  exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Keep the clock tree out of every edit
# Clock nets and the tree's buffers are marked don't-touch. The clock gates stay
# free for a buffer on their enable, and no other clock gate can replace them,
# since the flow bars ICG cells from repair. The slices and the queue SRAMs are
# not marked: they have no other master and their placement is FIRM, and a mark
# on them stops repair_design with RSZ-3006 wherever it buffers a net into
# their pins (seen on inject_mask[10] at a slew margin of 20%).
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr kept
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}
note "kept $kept clock nets and their drivers out of the repair"

# Keep every placed cell where it stands
# Only the cells that the repair adds or resizes are legalized; they are
# unlocked again afterwards.
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Repair slew, then setup, then hold
repair_design -slew_margin $margin_slew -verbose
repair_timing -setup -setup_margin $margin_setup -verbose
repair_timing -hold -hold_margin $margin_hold -setup_margin 0 -verbose

# Lock the untouched cells around legalization
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Count what changed
set added 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $before_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr shifted
  }
}
note "repair added $added cells, resized $resized and moved $shifted"

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove every wire and route the top again in detail
# Detailed routing over the kept wires of the routed top stopped in its third
# pass with a pin without access point (DRT-1231) on a net that the repair had
# not touched (run 014). Routing again from the kept global routes is as
# reliable as the route stage, and takes about as long.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
note "removed the wires of $removed nets"
set_thread_count $::env(ECO_ROUTE_CORES)
set route_args "-verbose 1"
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
set markers [detailed_route_num_drvs]
note "detailed routing left $markers markers"
if {$markers > 0} {
  error "eco: detailed routing left $markers markers"
}

# Fill the rows again and join every cell to the supplies
# The don't-touch marks are stored in the database, and global_connect skips
# marked cells: in run 014 the tree's 1,455 buffers were left on no supply net.
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
check_placement

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Second stepping ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(ECO_STEP)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/stepping_b_$step.rpt w]

proc note {text} {
  puts "stepping_b: $text"
  puts $::report $text
  flush $::report
}

# Read the stepping's constraints in the flow's own mode
# That mode holds both the functional budgets of the stepping and the shift
# paths' hold checks. The port budgets count from the register whose clock
# arrives nearest the mean when the constraints are read, so the steps that time
# read them after the extracted wires: read before, they took a register that
# lies 16 ps early on the extracted tree, and the request inputs read -13.9 ps
# of hold at FF where sign-off read +2.0 ps (run 018); read after, +2.3 ps.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(STEPPING_SDC)
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
if {$step eq "move"} {
  read_constraints
}

# Report the worst slack of each port group
set groups {
  request_inputs {req0_valid req0_flit* req1_valid req1_flit*}
  request_outputs {req0_credit req0_rsp_credit req1_credit req1_rsp_credit}
  probe_outputs {probe0_valid probe0_flit* probe1_valid probe1_flit*}
  probe_inputs {probe0_credit probe1_credit}
  home_agent_outputs {ha_valid ha_flit*}
  home_agent_input {ha_credit}
}
proc port_slack {label} {
  set worst {}
  foreach {group patterns} $::groups {
    set ports [get_ports $patterns]
    foreach corner [get_scenes] {
      foreach {side check} {max setup min hold} {
        if {[string match *inputs $group] || [string match *input $group]} {
          set paths [find_timing_paths -from $ports -path_delay $side -scenes $corner]
        } else {
          set paths [find_timing_paths -to $ports -path_delay $side -scenes $corner]
        }
        set slack 1e9
        foreach path $paths {
          set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
        }
        note [format "%s: %-20s %s %-5s %7.1f ps" $label $group $corner $check $slack]
        dict set worst $group $corner $check $slack
      }
    }
  }
  foreach corner [get_scenes] {
    note [format "%s: %s worst setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::max_slew_violation_count]]
  }
  return $worst
}

# Repair the rerouted top by threshold-voltage swaps
# Routing the whole top again moves slack by a few ps: on run 019's top it left
# -0.9 ps of hold at FF from test_mode into core_reset_east_n and one pin 9 ps
# over the slew limit. The kit's SLVT, LVT and RVT flavours of a cell share
# its footprint and pins, so a swap keeps every placement and wire; it counts
# as a resize. Only data-path cells are swapped: no register, clock-gate,
# clock-tree cell, slice or SRAM. Hold is mended by slower flavours on the
# path nearest its end, where the slow corner's setup through the cell has room;
# slew by a faster flavour of the driver. The step writes the database for the
# final report again only where it swapped a cell.
set flavours {SL L R}
proc flavour {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc swap {inst name} {
  set from [[$inst getMaster] getName]
  replace_cell [$inst getName] $name
  dict set ::swapped [$inst getName] [list $from $name]
}
proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
}

if {$step eq "repair"} {
  foreach corner [get_scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  read_constraints
  set hold_margin $::env(REPAIR_HOLD_MARGIN)
  set setup_room $::env(REPAIR_SETUP_ROOM)
  set ::swapped {}
  foreach corner [get_scenes] {
    note [format "repair: before: %s setup %.1f ps, hold %.1f ps" $corner [worst $corner max] [worst $corner min]]
  }

  # Pins over the slew limit: a faster flavour of their driver
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend over $pin
    }
  }
  if {[llength $over] != [sta::max_slew_violation_count]} {
    error "stepping_b: read [llength $over] slew violators in the report, the timer counts [sta::max_slew_violation_count]"
  }
  foreach name $over {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![swappable $inst]} {
      error "stepping_b: $name is over its slew limit, and its cell may not be swapped"
    }
    while {[set faster [flavour $inst -1]] ne ""} {
      swap $inst $faster
      if {[sta::max_slew_violation_count] < [llength $over]} {
        break
      }
    }
    note "repair: $name over its slew limit, driver [$inst getName] now [[$inst getMaster] getName]"
  }

  # Endpoints under the hold margin at the fast corner: slower flavours on the path
  foreach corner [get_scenes] {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1]
    note "repair: $corner: [llength $paths] endpoints under $hold_margin ps of hold"
    # Timing objects do not outlive a swap, so each endpoint's path is found again
    set ends {}
    foreach path_end $paths {
      lappend ends [get_full_name [$path_end pin]]
    }
    foreach end $ends {
      set to [get_ports -quiet $end]
      if {[llength $to] == 0} {
        set to [get_pins $end]
      }
      set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $to] 0]
      set slack [sta::time_sta_ui [$path_end slack]]
      set cells {}
      foreach pin [lreverse [[$path_end path] pins]] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[swappable $inst] && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      foreach inst $cells {
        if {$slack >= $hold_margin} {
          break
        }
        set out {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend out [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
        while {[set slower [flavour $inst 1]] ne ""} {
          set room 1e9
          foreach pin $out {
            set room [expr {min($room, [get_property $pin slack_max])}]
          }
          if {$room < $setup_room} {
            break
          }
          swap $inst $slower
          set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes $corner -to $to] 0] slack]]
        }
      }
      note [format "repair: %s hold %.1f ps after swaps" $end $slack]
    }
  }

  # Judge the result on the same parasitics
  foreach corner [get_scenes] {
    note [format "repair: after: %s setup %.1f ps, hold %.1f ps" $corner [worst $corner max] [worst $corner min]]
    foreach side {max min} {
      if {[worst $corner $side] < 0} {
        error "stepping_b: negative slack at $corner after the swaps"
      }
    }
  }
  if {[sta::max_slew_violation_count] > 0} {
    error "stepping_b: [sta::max_slew_violation_count] pins over their slew limit after the swaps"
  }
  dict for {name change} $::swapped {
    note "repair: swapped $name [lindex $change 0] to [lindex $change 1]"
  }
  note "repair: [dict size $::swapped] cells swapped"
  if {[dict size $::swapped] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    set marker [open $::env(RESULTS_DIR)/stepping_b_repaired w]
    puts $marker [dict size $::swapped]
    close $marker
  }
  close $report
  exit
}

# Time the start or the result on its own extraction
# Detailed routing runs in a session that has not run the extractor, so the
# start is timed in a session of its own, and the result on the final report's
# parasitics.
if {$step ne "move"} {
  if {$step eq "start"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/stepping_b_start.spef
    set spef $::env(RESULTS_DIR)/stepping_b_start.spef
  } else {
    set spef $::env(RESULTS_DIR)/6_final.spef
  }
  foreach corner [get_scenes] {
    read_spef -corner $corner $spef
  }
  read_constraints
  port_slack $step
  foreach corner [get_scenes] {
    foreach side {max min} {
      if {$step eq "final" && [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] < 0} {
        close $report
        error "stepping_b: negative slack at $corner after the move; the stepping needs a repair that this script does not make"
      }
    }
  }
  close $report
  exit
}

# Find the home-agent ports
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "ha_valid" || $name eq "ha_credit" || [string match {ha_flit*} $name]} {
    lappend moved $bterm
  }
}
if {[llength $moved] != 66} {
  error "stepping_b: found [llength $moved] home-agent ports, expected 66"
}

# Check that they lie on the east edge and that the stretch south of them is free
set die [$block getDieArea]
set shift [expr {int(round($::env(HA_SHIFT_UM) * $dbu))}]
set low 1e12
set high -1e12
foreach bterm $moved {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] != [$die xMax]} {
    error "stepping_b: [$bterm getName] is not on the east edge"
  }
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $moved $bterm] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] >= $low - $shift && [$box yMin] <= $high} {
      error "stepping_b: [$bterm getName] lies in the stretch that the home-agent pins move into"
    }
  }
}

# Move each pin south by the shift
# The shift is a whole number of M4 tracks, so each pin stays on its track.
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]
if {$shift % $pitch != 0} {
  error "stepping_b: a shift of $shift is no whole number of M4 tracks ($pitch)"
}
foreach bterm $moved {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set y1 [expr {[$box yMin] - $shift}]
  set x2 [$box xMax]
  set y2 [expr {[$box yMax] - $shift}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
}
note [format "moved %d home-agent pins %.3f um south (%d M4 tracks)" [llength $moved] [expr {$shift / double($dbu)}] \
  [expr {$shift / $pitch}]]

# Remove the wires of their nets
set touched {}
foreach bterm $moved {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend touched [$net getName]
  }
}
note "removed the wires of [llength $touched] nets"

# Route them again globally
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_stepping_b.rpt

# Remove every wire and route the top again in detail
# Detailed routing over the kept wires of the first stepping's routed top stopped
# with a pin without access point (DRT-1231) on an untouched net (run 014), so
# the top is routed again in detail from its kept global routes.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count $::env(ECO_ROUTE_CORES)
set route_args "-verbose 1"
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/stepping_b_drc.rpt {*}$route_args
set markers [detailed_route_num_drvs]
note "detailed routing left $markers markers"
if {$markers > 0} {
  error "stepping_b: detailed routing left $markers markers"
}

# Hand the database to the final report
# The first stepping's database may carry don't-touch marks, and global_connect
# skips marked cells.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $report

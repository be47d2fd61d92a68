# Timing in one mode at one corner

set corner $::env(TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
set prefix $::env(TIMING_PREFIX)
puts "mode_timing: $mode at the $corner corner on $::env(TIMING_ODB)"

# Read the corner's Liberty, the database and its extraction
suppress_msg 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

# Read the constraints after the parasitics
# The port budgets count from the register whose clock arrives nearest the
# mean when the constraints are read. Sign-off reads them on the extracted
# tree with one corner loaded, and so does this session.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of each port group
set groups {
  request_inputs {req0_valid req0_flit* req1_valid req1_flit*}
  request_outputs {req0_credit req0_rsp_credit req1_credit req1_rsp_credit}
  probe_inputs {probe0_credit probe1_credit}
  probe_outputs {probe0_valid probe0_flit* probe1_valid probe1_flit*}
  home_agent_input {ha_credit}
  home_agent_outputs {ha_valid ha_flit*}
}
set summary [open $prefix.txt w]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  foreach {side check} {max setup min hold} {
    if {[string match *input* $group]} {
      set paths [find_timing_paths -from $ports -path_delay $side]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side]
    }
    set slack ""
    foreach path $paths {
      set value [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      set slack none
    } else {
      set slack [format %.2f $slack]
    }
    puts $summary "port $mode $corner $group $check $slack"
  }
}

# Report the named ports one by one
# Each line gives the port's routed wire, its slew and the slack of its worst
# path at this corner, in um and ps. A port without a constrained path reads
# its slack as none.
if {[info exists ::env(TIMING_PORTS)]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port [get_ports $::env(TIMING_PORTS)] {
    set name [get_full_name $port]
    set wire [[[[ord::get_db_block] findBTerm $name] getNet] getWire]
    set length 0.0
    if {$wire ne "NULL"} {
      set paths [odb::new_dbWirePathItr]
      set path [odb::new_dbWirePath]
      set piece [odb::new_dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {![$shape isVia]} {
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set length [expr {$length + ($long - min([$shape getDX], [$shape getDY])) / double($dbu)}]
          }
        }
      }
    }
    set figures [list [format %.1f $length] \
      [format %.1f [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]]]
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend figures [format %.2f $slack]
      } else {
        lappend figures none
      }
    }
    puts $summary "net $mode $corner $name [join $figures]"
  }
}

# Report the totals
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set line [format "total %s %s setup %.2f %.2f hold %.2f %.2f slew %d" $mode $corner $setup $setup_total \
  $hold $hold_total $slew]
puts $summary $line
close $summary
puts "mode_timing: $line"

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> ${prefix}_hold.rpt
report_check_types -max_slew -violators -digits 1 > ${prefix}_slew.rpt

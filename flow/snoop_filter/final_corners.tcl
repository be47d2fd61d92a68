# Final timing at each corner

# Annotate every corner with the extracted parasitics
# The stock report reads the SPEF once, which leaves the fast corner's hold a few
# picoseconds away from sign-off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner [get_scenes] {
  read_spef -corner $corner $spef
}

# Report slack at each corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set stream [open $report w]
foreach corner [get_scenes] {
  foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack_scene $corner $side]
    set total [sta::total_negative_slack_scene_cmd $corner $side]
    set line [format "final: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $label \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    puts $line
    puts $stream $line
  }
}

# Count the standard cells by threshold voltage
# Taps, fillers and decaps are left out.
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    continue
  }
  dict incr counts $flavour
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set line [format "final: %d standard cells, %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
puts $line
puts $stream $line
close $stream

# Keep the worst paths of each corner
foreach name [get_scenes] {
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_final_${name}_setup.rpt
  report_checks -scenes $name -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_${name}_setup.rpt
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_final_${name}_hold.rpt
  report_checks -scenes $name -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_${name}_hold.rpt
}
puts "final: corner reports in $::env(REPORTS_DIR)"

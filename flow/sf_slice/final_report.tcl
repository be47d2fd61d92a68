# Final timing by corner

# Read the extracted parasitics for each corner
# The stock report reads the SPEF once for both corners, which left fast-corner
# hold a few picoseconds off the sign-off figure.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report slack at each corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set summary [open $report w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set line [format "final_report: %s %s WNS %.1f ps, TNS %.1f ps" $corner $check $wns $tns]
    puts $line
    puts $summary $line
  }
}

# Count cells by threshold voltage
# Taps, fill and decap are left out.
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
set line [format "final_report: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
puts $line
puts $summary $line
close $summary

# Report utilization without fill
# The final stage clears the floorplan settings, so the halo is read from the
# configuration.
set config [open $::env(DESIGN_CONFIG)]
regexp -line {^export MACRO_PLACE_HALO = (.*)$} [read $config] -> ::env(MACRO_PLACE_HALO)
close $config
source $::env(FLOW_SCRIPTS)/utilization.tcl

# Report the worst paths
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout slew cap} \
  -digits 1 >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report

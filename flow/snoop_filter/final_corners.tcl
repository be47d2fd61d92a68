# Final timing in each mode

# Time the result in the sign-off modes
# Each mode and corner is timed in a session of its own, with the constraints
# read after the extracted wires, as sign-off reads them. The flow's own mode
# and its session, which read the constraints before the wires, reported hold
# misses that sign-off did not see (-12.3 ps at FF from test_mode).
set sdc $::env(TOP_SDC_FILE)
if {[info exists ::env(FINAL_SDC)]} {
  set sdc $::env(FINAL_SDC)
}
if {![info exists ::env(TIMING_PORTS)]} {
  set ::env(TIMING_PORTS) {ha_valid ha_credit ha_flit*}
}
set timing [exec bash $::env(MODE_TIMING_SH) $::env(RESULTS_DIR)/6_final.odb \
  $::env(RESULTS_DIR)/6_final.spef $sdc $::env(REPORTS_DIR)/final_timing final 2>@1]
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set stream [open $report w]
foreach entry [split $timing "\n"] {
  if {[regexp {^total (\S+) (\S+) setup (\S+) (\S+) hold (\S+) (\S+) slew (\d+)$} $entry -> mode corner \
      setup setup_total hold hold_total slew]} {
    set line [format "final: %s %s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps), %d pins over the slew limit" \
      $mode $corner $setup $setup_total $hold $hold_total $slew]
  } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+) (\S+)$} $entry -> mode corner group check slack]} {
    set line [format "final: %s %s %-18s %-5s %s ps" $mode $corner $group $check $slack]
  } elseif {[regexp {^net (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $entry -> mode corner port length slew setup hold]} {
    set line [format "final: %s %s %-12s %6.1f um, slew %5.1f ps, setup %s ps, hold %s ps" $mode $corner $port \
      $length $slew $setup $hold]
  } else {
    error "final: unread line from the mode timing: $entry"
  }
  puts $line
  puts $stream $line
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

puts "final: timing reports in $::env(REPORTS_DIR)/final_timing"

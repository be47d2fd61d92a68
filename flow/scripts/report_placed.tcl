# Placed design report for the run records

# Load the flow settings, the slow corner and the placed database
# The kit's SIMPLE libraries carry timing groups on output ports, which the timer skips.
suppress_message STA 1212
source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::SIGNOFF_MODE $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && [file exists $::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts $flavour
    incr cells
  }
}
puts [format "report: %d standard cells (taps aside), LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]

# Report slack in the chosen mode at the slow corner
puts "report: mode $::env(REPORT_MODE), slow corner, placement parasitics, ideal clocks"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 1

# Slice pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the logic band under the SRAM row
set sram [[ord::get_db] findMaster fakeram_256x64]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set band_top [expr {$core_uy - [$sram getHeight] / double($dbu) - $halo}]
set band_bottom [expr {$core_ly + 0.5}]

# Collect port names by pattern, in bus order
proc slice_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set requests [slice_ports $block {req_*}]
set configuration [slice_ports $block {cfg_*}]
set control [slice_ports $block {clk rst_n scan_* init_done scrub_hold err_*}]
set lookups [slice_ports $block {out_* probe_* result_* victim_* error_*}]

# Split the west edge
# Requests enter at the north end of the band, next to the SRAM address path,
# the configuration at the south end, and clock, reset, scan and status between.
set west_count [expr {[llength $requests] + [llength $configuration] + [llength $control]}]
set step [expr {($band_top - $band_bottom) / $west_count}]
set config_top [expr {$band_bottom + $step * [llength $configuration]}]
set control_top [expr {$config_top + $step * [llength $control]}]

set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_bottom $config_top] \
  -pin_names $configuration
set_io_pin_constraint -region [format "left:%.3f-%.3f" $config_top $control_top] \
  -pin_names $control
set_io_pin_constraint -region [format "left:%.3f-%.3f" $control_top $band_top] \
  -pin_names $requests

# Put every lookup output on the east edge
set_io_pin_constraint -region [format "right:%.3f-%.3f" $band_bottom $band_top] \
  -pin_names $lookups

# Check that every port has a side
set sided [llength [concat $requests $configuration $control $lookups]]
if {$sided != [llength [$block getBTerms]]} {
  error "pins: $sided of [llength [$block getBTerms]] ports have a side"
}
puts [format "pins: west %d ports, east %d ports, band %.3f to %.3f um" \
  $west_count [llength $lookups] $band_bottom $band_top]

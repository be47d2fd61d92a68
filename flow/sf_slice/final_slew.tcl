# Slew repair on the routed slice

# Extract the routed wires
# Sign-off found eleven pins of one 58-load net 0.2 to 2.3 ps over the
# library's 320 ps at the slow corner, after the repair's 20% margin at global
# route. Each driver that still comes within FINAL_SLEW_MARGIN percent of the
# limit on the extracted wires takes its SLVT flavour, which has the same
# footprint and pins, so no wire changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/final_slew.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# Find the drivers of the slow nets
set limit [expr {320.0 * (1.0 - $::env(FINAL_SLEW_MARGIN) / 100.0)}]
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[$driver is_top_level_port]} continue
    set inst [get_full_name [$driver instance]]
    if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
      dict set drivers $inst $slew
    }
  }
}

# Swap each to its SLVT flavour
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set twin_name [regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL}]
  set twin [$db findMaster $twin_name]
  if {$twin_name eq [$master getName] || $twin eq "NULL"} {
    puts [format "final_slew: %s (%s) drives %.1f ps and has no SLVT flavour to take" $name [$master getName] $slew]
    continue
  }
  if {[$twin getWidth] != [$master getWidth]} {
    error "final_slew: $twin_name is not as wide as [$master getName]"
  }
  $inst swapMaster $twin
  incr swapped
  puts [format "final_slew: %s from %s to %s, %.1f ps" $name [$master getName] $twin_name $slew]
}
puts [format "final_slew: %d drivers over %.0f ps, %d swapped" [dict size $drivers] $limit $swapped]

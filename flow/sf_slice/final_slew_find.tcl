# Drivers of slow nets on the routed slice

# Read the slow corner and the routed database
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/final_slew.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# List each driver with its worst load pin over the limit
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
dict for {inst slew} $drivers {
  puts [format "slow_driver %s %.1f" $inst $slew]
}
puts [format "final_slew: %d drivers over %.0f ps" [dict size $drivers] $limit]

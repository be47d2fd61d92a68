# Slew repair on the routed slice

# Find the drivers of slow nets
# Sign-off found eleven pins of one 58-load net 0.2 to 2.3 ps over the
# library's 320 ps at the slow corner, after the repair's 20% margin at global
# route. The wires are extracted in a process of its own, because extraction
# drops the router's patches from the database that this stage then writes.
set ::env(SLEW_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(SLEW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
set found [exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 $::env(SLICE_SCRIPTS)/final_slew_find.tcl \
  2> $::env(LOG_DIR)/6_final_slew.log]
set drivers {}
foreach line [split $found "\n"] {
  if {[regexp {^slow_driver (\S+) (\S+)$} $line -> name slew]} {
    dict set drivers $name $slew
  }
}
if {![regexp {final_slew: (\d+) drivers} $found -> count] || $count != [dict size $drivers]} {
  error "final_slew: the slew search gave no complete list\n$found"
}

# Swap each to its SLVT flavour
# It has the same footprint and pins, so no wire changes.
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
puts [format "final_slew: %d drivers within %s%% of 320 ps, %d swapped" [dict size $drivers] \
  $::env(FINAL_SLEW_MARGIN) $swapped]

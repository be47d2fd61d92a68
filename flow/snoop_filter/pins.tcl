# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Expand port patterns into bits in order
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place a group centred on a point of one edge, four routing tracks apart
proc place_group {names edge centre} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set pitch 0.192
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      west {
        set location [list 0 $offset]
      }
      east {
        set location [list $die_width $offset]
      }
      north {
        set location [list $offset $die_height]
      }
    }
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.24} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location $location -pin_size {0.24 0.024} -force_to_die_boundary
    }
    incr index
  }
  puts "Placed [llength $names] pins on the $edge edge around [format %.1f $centre] um"
}

# Put the request links in the middle of the west edge
set link0 [port_bits {req0_valid req0_flit* req0_credit req0_rsp_credit}]
set link1 [port_bits {req1_valid req1_flit* req1_credit req1_rsp_credit}]
place_group [concat $link0 $link1] west [expr {$die_height / 2.0}]

# Put the probe channels in the south and north quarters of the east edge
place_group [port_bits {probe0_valid probe0_flit* probe0_credit}] east [expr {$die_height / 8.0}]
place_group [port_bits {probe1_valid probe1_flit* probe1_credit}] east [expr {$die_height * 7.0 / 8.0}]

# Put the home-agent port in the middle of the east edge
# The 70 um south of it stay free of pins, because the second stepping moves the port there.
place_group [port_bits {ha_valid ha_flit* ha_credit}] east [expr {$die_height / 2.0}]

# Put APB, clocks, resets and test on the north edge
set apb [port_bits {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
set clocks [port_bits {pclk presetn clk rst_n}]
set test [port_bits {test_mode scan_en scan_in* scan_out*}]
place_group [concat $apb $clocks $test] north [expr {$die_width / 2.0}]

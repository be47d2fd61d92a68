# Supply feed points under the chip's pads

# Read the routed top
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Collect the M9 straps of each supply net
# Each strap is kept as its centre line and its extent along the die.
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
        [expr {[$shape yMin] / $dbu}] [expr {[$shape yMax] / $dbu}]]
    }
  }
  if {[llength $straps($net_name)] == 0} {
    error "power_sources: no M9 straps on $net_name"
  }
}

# Lay the pads on a 50 um grid for each rail
# The VDD pads start centred on the first VDD strap and the VSS pads sit 25 um
# to the east and north of them. Each pad is 16 um square and feeds the strap
# area under it at points 3 um apart.
set pitch 50.0
set half 8.0
set first_vdd [lindex [lsort -real -index 0 $straps(VDD)] 0 0]
set origin(VDD) [list $first_vdd [expr {$pitch / 2.0}]]
set origin(VSS) [list [expr {$first_vdd + $pitch / 2.0}] $pitch]
set output [open $::env(SOURCES) w]
foreach net_name {VDD VSS} {
  set lines {}
  set pads 0
  lassign $origin($net_name) x0 y0
  for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $pitch}]} {
      set points {}
      foreach strap $straps($net_name) {
        lassign $strap centre low high
        if {abs($centre - $x) > $half} {
          continue
        }
        for {set offset -6.0} {$offset <= 6.0} {set offset [expr {$offset + 3.0}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $low && $point_y <= $high} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
      if {[llength $points] > 0} {
        lappend lines "  [join $points {, }],"
        incr pads
      }
    }
  }
  puts "power_sources: $net_name fed at $pads pads"
  puts $output "sources.$net_name = \["
  puts $output [join $lines "\n"]
  puts $output "\]"
}
close $output
puts "power_sources: wrote $::env(SOURCES)"

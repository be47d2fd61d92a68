# Slice utilization

source [file join [file dirname [info script]] database.tcl]
set stage [open_database slice]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# The macro halo is not stored in the database, so it comes from the floorplan (2 um).
set halo 2.0
if {[info exists ::env(HALO)]} {
  set halo $::env(HALO)
}

# Sum the cell area by kind
# Cells with a signal pin count. Tap, fill and decap cells have supply pins only
# and are left out.
set counted_area 0.0
set counted 0
set left_out 0
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend boxes [list \
      [expr {max([$core xMin], [$box xMin] - $halo * $dbu)}] \
      [expr {max([$core yMin], [$box yMin] - $halo * $dbu)}] \
      [expr {min([$core xMax], [$box xMax] + $halo * $dbu)}] \
      [expr {min([$core yMax], [$box yMax] + $halo * $dbu)}]]
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    set counted_area [expr {$counted_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr counted
  } else {
    incr left_out
  }
}
puts [format "utilization: %d cells with a signal pin, %.1f um2; %d tap, fill and decap cells left out" \
  $counted $counted_area $left_out]
puts "utilization: [llength $boxes] macros, each with a $halo um halo"

# Measure the union of the keep-outs on the grid of their own edges
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set kept_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        set kept_out [expr {$kept_out + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        break
      }
    }
  }
}

# Give the verdict
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $kept_out}]
puts [format "utilization: core %.1f um2, macros with halos %.1f um2, free %.1f um2" $core_area $kept_out $free_area]
if {$free_area <= 0.0 || $counted == 0} {
  puts "utilization: FAIL, no free area or no cells to measure"
  exit 1
}
set percent [expr {100.0 * $counted_area / $free_area}]
set target 53.0
set tolerance 3.0
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set figure [format "%.1f%% of the free area at stage %s, limit %.0f to %.0f%%" $percent $stage $low $high]
if {$percent < $low || $percent > $high} {
  puts "utilization: FAIL $figure"
  exit 1
}
puts "utilization: PASS $figure"

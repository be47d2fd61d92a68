# Utilization of the area left after macros and halos

# Load the placed database unless one is open
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set core [$block getCoreArea]

# Sum the standard cells and collect the macro keep-outs
# Taps and end caps count as cells, filler and decap cells do not. Each
# macro's outline grows by the halo and is clipped to the core.
set cell_area 0.0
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
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# Measure the union of the keep-outs on the grid of their own edges
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set kept_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        set width [expr {[lindex $xs [expr {$i + 1}]] - [lindex $xs $i]}]
        set height [expr {[lindex $ys [expr {$j + 1}]] - [lindex $ys $j]}]
        set kept_out [expr {$kept_out + $width * $height / $dbu / $dbu}]
        break
      }
    }
  }
}

# Report the figure
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $kept_out}]
set utilization_pct [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: core %.1f um2, macros with %.1f um halos %.1f um2, free %.1f um2" \
  $core_area $halo $kept_out $free_area]
puts [format "utilization: standard cells %.1f um2, %.1f%% of the free area" \
  $cell_area $utilization_pct]

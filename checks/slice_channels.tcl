# Channels between the slices

source [file join [file dirname [info script]] database.tcl]
set stage [open_database top]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit 12.0

# Collect the slice instances, south to north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getPlacementStatus]]
  }
}
set slices [lsort -real -index 2 $slices]
foreach slice $slices {
  lassign $slice name x0 y0 x1 y1 status
  puts [format "channels: %s at (%.3f, %.3f) to (%.3f, %.3f) um, %s" $name $x0 $y0 $x1 $y1 $status]
}
if {[llength $slices] != 4} {
  puts "channels: FAIL, [llength $slices] sf_slice instances at stage $stage, 4 expected"
  exit 1
}

# Measure each gap between neighbours
# Neighbours must overlap in x, or the gap is no channel of the column.
set widest 0.0
set problems 0
for {set index 1} {$index < 4} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] below bx0 by0 bx1 by1
  lassign [lindex $slices $index] above ax0 ay0 ax1 ay1
  set gap [expr {$ay0 - $by1}]
  set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  puts [format "channels: %s to %s, %.3f um high, %.3f um of common width" $below $above $gap $overlap]
  if {$gap < 0.0 || $overlap <= 0.0} {
    puts "channels: $below and $above do not stand one above the other"
    incr problems
  }
  set widest [expr {max($widest, $gap)}]
}

# Give the verdict
set figure [format "widest channel %.3f um at stage %s, limit %.1f um" $widest $stage $limit]
if {$problems > 0 || $widest > $limit} {
  puts "channels: FAIL $figure"
  exit 1
}
puts "channels: PASS $figure"

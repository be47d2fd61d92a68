# Slice column and queue memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the macros by master
set slices {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sf_slice"} {
    lappend slices [list [$inst getName] $inst]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend queues [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
set queues [lsort -dictionary -index 0 $queues]
if {[llength $slices] != 4 || [llength $queues] != 2} {
  error "expected 4 sf_slice and 2 fakeregfile_64x64 instances, found [llength $slices] and [llength $queues]"
}

# Measure the slice
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Stack the slices in the middle, u_slice0 at the south
set channel $::env(SLICE_CHANNEL)
set column_left [expr {($core_left + $core_right - $slice_width) / 2.0}]
set index 0
foreach entry $slices {
  set name [lindex $entry 0]
  set y [expr {$core_bottom + $index * ($slice_height + $channel)}]
  puts "Slice $name at ([format %.3f $column_left], [format %.3f $y]) R0"
  place_macro -macro_name $name -location [list $column_left $y] -orientation R0
  incr index
}

# Put each queue beside its slice pair, pins facing the T2 registers
set queue_master [[lindex $queues 0 1] getMaster]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_left [expr {$column_left + $slice_width + $::env(QUEUE_OFFSET)}]
set pair 0
foreach entry $queues {
  set name [lindex $entry 0]
  set gap_middle [expr {$core_bottom + (2 * $pair + 1) * $slice_height + (2 * $pair + 0.5) * $channel}]
  set y [expr {$gap_middle - $queue_height / 2.0}]
  puts "Queue $name at ([format %.3f $queue_left], [format %.3f $y]) R0"
  place_macro -macro_name $name -location [list $queue_left $y] -orientation R0
  incr pair
}

# Lock the floorplan
foreach entry [concat $slices $queues] {
  [lindex $entry 1] setPlacementStatus FIRM
}

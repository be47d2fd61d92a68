# Slice SRAM row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs in name order
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] == 0} {
  error "macro_place: no fakeram_256x64 instance"
}
puts "macro_place: [llength $names] SRAMs"

set master [[$block findInst [lindex $names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Size the pin channels
# All SRAM pins sit on the left edge, so each pair is placed MY then R0 and its
# pins face one channel. The core width left over goes to the channels in steps
# of 0.144 um, the common pitch of the M3 and M5 tracks.
set pairs [expr {([llength $names] + 1) / 2}]
set spare [expr {$core_ux - $core_lx - [llength $names] * $width}]
set channel [expr {floor($spare / $pairs / 0.144) * 0.144}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
if {$channel < 2 * $halo} {
  error "macro_place: pin channels of $channel um are narrower than both halos"
}
puts [format "macro_place: pin channels %.3f um" $channel]

# Place the row along the north edge of the core
# The row's lower edge stays on the 0.048 um M4 pitch, which puts every SRAM pin
# on an M4 track.
set y [expr {floor(($core_uy - $height) / 0.048) * 0.048}]
set x $core_lx
set channels {}
foreach {west east} $names {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $width}]
  lappend channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  if {$east ne ""} {
    place_macro -macro_name $east -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
}

# Keep standard cells out of the pin channels
# Rows in a channel would be too short for taps, and the channel carries the
# SRAM pin escapes on M3 and M5.
foreach span $channels {
  lassign $span left right
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($right * $dbu)}] [$core yMax]
  puts [format "macro_place: channel blockage %.3f to %.3f um" $left $right]
}

# Report the result
foreach name $names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro_place: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

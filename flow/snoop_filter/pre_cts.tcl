# Macros off the clock tree

# Let legalization reach past the slice column
source $::env(LEGALIZE_TCL)

# Block the channels between the slices
# The channels hold no rows. Without a blockage the tree builder puts buffers in
# them, and legalization then drags those up to 80 um away from their sinks.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_slice"} {
    lappend slice_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set slice_boxes [lsort -integer -index 1 $slice_boxes]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  lassign [lindex $slice_boxes [expr {$index - 1}]] x0 y0 x1 y1
  lassign [lindex $slice_boxes $index] upper_x0 upper_y0
  odb::dbBlockage_create $block $x0 $y1 $x1 $upper_y0
}
puts "pre_cts: [expr {[llength $slice_boxes] - 1}] slice channels blocked"

# Disconnect the macros' clock pins
# The tree builder puts every macro on one tree apart from the registers. It clocks
# the queue memories well ahead of the registers around them, and it balances the
# slices by their views' insertion with a chain of delay buffers in front of every
# register, which made the tree twice as long. The queue memories go onto the
# register tree once it is built, and each slice gets a branch of its own.
set ::queue_clock_pins {}
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_64x64 sf_slice}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set entry [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      if {$master eq "sf_slice"} {
        lappend ::slice_clock_pins $entry
      } else {
        lappend ::queue_clock_pins $entry
      }
      $iterm disconnect
    }
  }
}
if {[llength $::queue_clock_pins] == 0 || [llength $::slice_clock_pins] == 0} {
  error "pre_cts: no macro clock pins found"
}
puts "pre_cts: [llength $::queue_clock_pins] queue memory and [llength $::slice_clock_pins] slice clock pins taken off the clock net"

# Cells over placement blockages

# Move cells off the hard blockages
# Timing-driven placement buffers the SRAM nets at the SRAM pins, inside the pin
# channels, and its last iterations leave some of those buffers there. Each is
# moved straight down to the mouth of its channel, where detailed placement
# finds rows.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      $inst setLocation [$box xMin] [expr {[$area yMin] - [$box getDY]}]
      incr moved
    }
  }
}
puts "clear_blockages: $moved cells moved off placement blockages"

# Join the placer's new buffers to the supply nets
# The flow runs global_connect only in its final report, so cells added by
# timing-driven placement would otherwise stay unpowered until then.
global_connect

# Second stepping pin positions

# Open both steppings' final databases
proc open_block {path} {
  if {![file exists $path]} {
    puts "pin-offset: FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set first [open_block $::env(FIRST_ODB)]
set second [open_block $::env(SECOND_ODB)]
puts "pin-offset: first stepping $::env(FIRST_ODB)"
puts "pin-offset: second stepping $::env(SECOND_ODB)"
set dbu [$first getDbUnitsPerMicron]
set tolerance [expr {round(0.024 * $dbu)}]

# Compare every pin
# The home-agent pins must lie 70 um further south within half an M4 track, on
# the east edge, with the same layer, size and x position. Every other pin must
# stay exactly where it was.
set failures 0
set moved 0
set kept 0
set east [[$second getDieArea] xMax]
foreach bterm [$first getBTerms] {
  set name [$bterm getName]
  set other [$second findBTerm $name]
  if {$other eq "NULL"} {
    puts "pin-offset: $name is missing in the second stepping"
    incr failures
    continue
  }
  set old [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set new [lindex [[lindex [$other getBPins] 0] getBoxes] 0]
  set same_shape [expr {[$old xMin] == [$new xMin] && [$old xMax] == [$new xMax]
    && [$old getDY] == [$new getDY] && [[$old getTechLayer] getName] eq [[$new getTechLayer] getName]}]
  set offset [expr {[$old yMin] - [$new yMin]}]
  if {$name eq "ha_valid" || $name eq "ha_credit" || [string match {ha_flit*} $name]} {
    incr moved
    set measured $offset
    if {!$same_shape || [$new xMax] != $east || abs($offset - 70 * $dbu) > $tolerance} {
      puts [format "pin-offset: %s moved %.3f um, expected 70 um south on the east edge" $name \
        [expr {$offset / double($dbu)}]]
      incr failures
    }
  } else {
    incr kept
    if {!$same_shape || $offset != 0} {
      puts [format "pin-offset: %s moved %.3f um, expected to stay" $name [expr {$offset / double($dbu)}]]
      incr failures
    }
  }
}
if {[llength [$second getBTerms]] != [llength [$first getBTerms]]} {
  puts "pin-offset: the second stepping has [llength [$second getBTerms]] pins, the first [llength [$first getBTerms]]"
  incr failures
}
if {$moved != 66} {
  puts "pin-offset: found $moved home-agent pins, expected 66"
  incr failures
}
if {$failures > 0} {
  puts "pin-offset: FAIL $failures pins out of place ($moved home-agent pins, $kept others)"
  exit 1
}
puts [format "pin-offset: PASS %d home-agent pins %.3f um south, %d other pins unchanged" $moved \
  [expr {$measured / double($dbu)}] $kept]

# Second stepping pin list

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the home-agent ports
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "ha_valid" || $name eq "ha_credit" || [string match {ha_flit*} $name]} {
    lappend moved $bterm
  }
}
if {[llength $moved] != 66} {
  error "stepping_b: found [llength $moved] home-agent ports, expected 66"
}

# Check that they lie on the east edge and that the stretch south of them is free
set die [$block getDieArea]
set shift [expr {int(round($::env(HA_SHIFT_UM) * $dbu))}]
set low 1e12
set high -1e12
foreach bterm $moved {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] != [$die xMax]} {
    error "stepping_b: [$bterm getName] is not on the east edge"
  }
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $moved $bterm] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] >= $low - $shift && [$box yMin] <= $high} {
      error "stepping_b: [$bterm getName] lies in the stretch that the home-agent pins move into"
    }
  }
}

# Check that the shift is a whole number of M4 tracks
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]
if {$shift % $pitch != 0} {
  error "stepping_b: a shift of $shift is no whole number of M4 tracks ($pitch)"
}

# Write the pin moves and their nets for the held-net route
set pins [open $::env(ECO_PINS) w]
set nets [open $::env(ECO_NETS) w]
# The timing reports name the ports, so each port's net must carry its name.
foreach bterm $moved {
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    error "stepping_b: port [$bterm getName] is on net [[$bterm getNet] getName]"
  }
  puts $pins [format "%s -%.3f" [$bterm getName] [expr {$shift / double($dbu)}]]
  puts $nets [[$bterm getNet] getName]
}
close $pins
close $nets
puts [format "stepping_b: %d home-agent pins move %.3f um south (%d M4 tracks)" [llength $moved] \
  [expr {$shift / double($dbu)}] [expr {$shift / $pitch}]]

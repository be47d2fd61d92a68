# SLVT share

source [file join [file dirname [info script]] database.tcl]
set level $::env(LEVEL)
set stage [open_database $level]
set block [ord::get_db_block]
set limit 25.0

# Count the cells by threshold voltage
# Cells with a signal pin count. Tap, fill and decap cells have supply pins only
# and are left out, and so are macros.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flavours {L LVT R RVT SL SLVT}
set cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr left_out
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts [dict get $flavours $flavour]
  } else {
    dict incr counts other
  }
}
puts "slvt: $level, $cells cells with a signal pin ($left_out tap, fill and decap cells left out)"
dict for {name count} $counts {
  puts [format "slvt: %-5s %6d" $name $count]
}
if {$cells == 0} {
  puts "slvt: FAIL, no standard cells in the $level database"
  exit 1
}

# Give the verdict
set percent [expr {100.0 * [dict get $counts SLVT] / $cells}]
set figure [format "%s %.1f%% SLVT (%d of %d) at stage %s, limit %.0f%%" \
  $level $percent [dict get $counts SLVT] $cells $stage $limit]
if {$percent > $limit} {
  puts "slvt: FAIL $figure"
  exit 1
}
puts "slvt: PASS $figure"

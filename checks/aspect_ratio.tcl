# Outline aspect ratio

source [file join [file dirname [info script]] database.tcl]
set level $::env(LEVEL)
set stage [open_database $level]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Bands: the top about square (long side at most 10% over the short one), the slice about 2:1
set bands {top {1.0 1.1} slice {1.8 2.2}}
lassign [dict get $bands $level] low high

# Measure the die
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
puts [format "aspect: %s die %.3f x %.3f um" $level $width $height]
if {$width <= 0.0 || $height <= 0.0} {
  puts "aspect: FAIL, $level has no die area"
  exit 1
}
set ratio [expr {max($width, $height) / min($width, $height)}]

# Give the verdict
set figure [format "%s %.2f:1 at stage %s, limit %.1f:1 to %.1f:1" $level $ratio $stage $low $high]
if {$ratio < $low || $ratio > $high} {
  puts "aspect: FAIL $figure"
  exit 1
}
puts "aspect: PASS $figure"

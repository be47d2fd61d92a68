# Top floorplan check

set root [file normalize [file dirname [info script]]/../..]
set odb $root/build/snoop_filter/results/asap7/snoop_filter/base/3_3_place_gp.odb
if {[info exists ::env(PLACED_ODB)]} {
  set odb $::env(PLACED_ODB)
}
puts "check_floorplan: reading $odb"
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0

# Report one rule
proc rule {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Convert a box to um
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Check the outline
puts "Outline"
set ratio [expr {$die_width / $die_height}]
rule [expr {$ratio >= 0.85 && $ratio <= 1.15}] \
  [format "die %.1f x %.1f um, aspect ratio %.2f within 0.85 to 1.15" $die_width $die_height $ratio]

# Check the slice column
puts "Slice column"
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
rule [expr {[llength $slices] == 4}] "[llength $slices] sf_slice instances, 4 expected"
set boxes {}
foreach entry $slices {
  lassign $entry name inst
  set orient [$inst getOrient]
  rule [expr {$orient in {R0 MX}}] "$name placed $orient, R0 or MX"
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  lappend boxes [box_um [$inst getBBox]]
}
if {[llength $boxes] == 4} {
  set left [lindex $boxes 0 0]
  set right [lindex $boxes 0 2]
  for {set index 1} {$index < 4} {incr index} {
    set below [lindex $boxes [expr {$index - 1}]]
    set above [lindex $boxes $index]
    set channel [expr {[lindex $above 1] - [lindex $below 3]}]
    rule [expr {$channel >= 0 && $channel <= 12.0}] \
      [format "channel under [lindex $slices $index 0] %.2f um, at most 12" $channel]
    rule [expr {abs([lindex $above 0] - $left) < 0.01}] "[lindex $slices $index 0] in line with the column"
  }
  set west [expr {$left - [$die xMin] / $dbu}]
  set east [expr {[$die xMax] / $dbu - $right}]
  rule [expr {abs($west - $east) <= 5.0}] [format "column centred, west strip %.1f um, east strip %.1f um" $west $east]
  rule [expr {$west >= 80.0 && $east >= 80.0}] "both strips at least 80 um wide"

  # Check that the channels hold no rows, so that no cell can go there
  set rows {}
  for {set index 1} {$index < 4} {incr index} {
    set bottom [lindex $boxes [expr {$index - 1}] 3]
    set top [lindex $boxes $index 1]
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x0 y0 x1 y1
      if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
        lappend rows [$row getName]
      }
    }
  }
  rule [expr {[llength $rows] == 0}] "[llength $rows] placement rows inside the slice channels"

  # Check the queue memories beside their slice pairs
  puts "Queue memories"
  rule [expr {[llength $queues] == 2}] "[llength $queues] fakeregfile_64x64 instances, 2 expected"
  set pair 0
  foreach entry $queues {
    lassign $entry name inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set low [lindex $boxes [expr {2 * $pair}] 1]
    set high [lindex $boxes [expr {2 * $pair + 1}] 3]
    rule [expr {$x0 >= $right && $y0 >= $low && $y1 <= $high}] \
      [format "$name in the east strip beside slices %d and %d (%.1f, %.1f)" [expr {2 * $pair}] [expr {2 * $pair + 1}] $x0 $y0]
    incr pair
  }
}

# Find each pin's edge
puts "Pins"
set edges {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    rule 0 "$name is placed"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$x0 <= 0.001} {
    set edge west
  } elseif {$x1 >= $die_width - 0.001} {
    set edge east
  } elseif {$y1 >= $die_height - 0.001} {
    set edge north
  } else {
    set edge south
  }
  dict set edges $name [list $edge [expr {($y0 + $y1) / 2.0}] [expr {($x0 + $x1) / 2.0}] $layer]
}

# Check a group of ports against an edge and a range along it
proc group_rule {patterns edge low high text} {
  global edges
  set count 0
  set wrong {}
  dict for {name place} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        lassign $place side y x
        set along [expr {$edge eq "north" ? $x : $y}]
        if {$side ne $edge || $along < $low || $along > $high} {
          lappend wrong $name
        }
        break
      }
    }
  }
  rule [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports $text ([llength $wrong] outside[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}])"
}

# Check that every signal port is in the pin plan
set groups {req0_* req1_* probe0_* probe1_* ha_* apb_* pclk presetn clk rst_n scan_* test_mode}
set strays {}
foreach name [dict keys $edges] {
  set known 0
  foreach pattern $groups {
    if {[string match $pattern $name]} {
      set known 1
    }
  }
  if {!$known} {
    lappend strays $name
  }
}
rule [expr {[llength $strays] == 0}] "[dict size $edges] ports, [llength $strays] outside the pin plan"

set quarter [expr {$die_height / 4.0}]
group_rule {req0_* req1_*} west [expr {$die_height * 0.35}] [expr {$die_height * 0.65}] \
  "of the request links in the middle of the west edge"
group_rule {probe0_*} east 0 $quarter "of probe channel 0 in the south quarter of the east edge"
group_rule {probe1_*} east [expr {3 * $quarter}] $die_height "of probe channel 1 in the north quarter of the east edge"
group_rule {ha_*} east [expr {$die_height * 0.35}] [expr {$die_height * 0.65}] \
  "of the home-agent port in the middle of the east edge"
group_rule {apb_* pclk presetn clk rst_n scan_* test_mode} north 0 $die_width \
  "of APB, clocks, resets and test on the north edge"

# Check the 70 um south of the home-agent port
set ha_low $die_height
set ha_high 0
dict for {name place} $edges {
  if {[string match ha_* $name]} {
    set ha_low [expr {min($ha_low, [lindex $place 1])}]
    set ha_high [expr {max($ha_high, [lindex $place 1])}]
  }
}
set intruders {}
dict for {name place} $edges {
  lassign $place side y
  if {$side eq "east" && ![string match ha_* $name] && $y >= $ha_low - 70.0 && $y <= $ha_high} {
    lappend intruders $name
  }
}
rule [expr {[llength $intruders] == 0}] \
  [format "no other pin from %.1f to %.1f um on the east edge (%d found)" [expr {$ha_low - 70.0}] $ha_high [llength $intruders]]

# Check the layers
puts "Layers"
set pin_layers {}
dict for {name place} $edges {
  dict set pin_layers [lindex $place 3] 1
}
set high_pins [lsearch -all -inline -regexp [dict keys $pin_layers] {^M(8|9)$|^Pad$}]
rule [expr {[llength $high_pins] == 0}] "pins on [lsort [dict keys $pin_layers]], none above M7"
set config [open $root/flow/snoop_filter/config.mk]
set settings [read $config]
close $config
rule [regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings] "flow routes signals up to M7"
set signal_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      dict set signal_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set high_signals [lsearch -all -inline -regexp [dict keys $signal_layers] {^M(8|9)$|^Pad$}]
rule [expr {[llength $high_signals] == 0}] "no signal wire above M7 ([llength [dict keys $signal_layers]] layers routed)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
rule [expr {[dict exists $supply_layers M9] && [dict exists $supply_layers M6]}] \
  "supply straps on [lsort [dict keys $supply_layers]], up to M9"

# Check the scan chains
puts "Scan"
set plain {}
set open {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }
}
rule [expr {[llength $plain] == 0}] "[llength $plain] flops without scan, $scan_flops scan flops"
rule [expr {[llength $open] == 0}] "[llength $open] scan flops off the chains"

# Find the cell that drives a chain end, through repair buffers
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ends {}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    lappend ends [list [$port getName] [$port getNet]]
  }
}
foreach entry $slices {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend ends [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
    }
  }
}
set bad_ends {}
foreach entry $ends {
  lassign $entry name net
  set driver [chain_driver $net]
  if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]] || [string match {*.first$*} [$driver getName]]} {
    lappend bad_ends $name
  }
}
rule [expr {[llength $bad_ends] == 0}] \
  "[llength $ends] chain ends driven by a chain, none tied or on a synchronizer's first stage ([llength $bad_ends] bad[expr {[llength $bad_ends] ? ": [lrange $bad_ends 0 3]" : ""}])"

# Give the verdict
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures rules)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0

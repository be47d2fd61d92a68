# Held-net ECO check

set failures 0

proc note {text} {
  puts "held_check: $text"
  flush stdout
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

proc read_entries {path} {
  set entries {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend entries $line
    }
  }
  close $file
  return $entries
}

# Decode a wire into steps with names in place of database ids
# Junction numbers become the order of the step they point at, so two wires
# with the same geometry and topology read the same whatever their encoding.
proc wire_steps {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set order {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $op {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [dict get $order [$decoder getJunctionValue]] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      2 {
        lappend steps [list short [dict get $order [$decoder getJunctionValue]] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend steps [list vwire [dict get $order [$decoder getJunctionValue]] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        dict set order $id [llength $steps]
        lappend steps [list point {*}[$decoder getPoint]]
      }
      5 {
        dict set order $id [llength $steps]
        lappend steps [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        dict set order $id [llength $steps]
        lappend steps [list via [[$decoder getVia] getName]]
      }
      7 {
        dict set order $id [llength $steps]
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lset steps end [linsert [lindex $steps end] end [[$rule getNonDefaultRule] getName]]
      }
      default {
        error "held_check: unknown wire step $op"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

# Number the dump's junctions the same way
proc dump_steps {steps} {
  set order {}
  set out {}
  foreach item $steps {
    set kind [lindex $item 0]
    if {$kind in {point via tech_via}} {
      dict set order [lindex $item 1] [llength $out]
      lappend out [lreplace $item 1 1]
    } elseif {$kind eq "rect"} {
      lappend out [lreplace $item 1 1]
    } elseif {$kind in {junction short vwire}} {
      lappend out [lreplace $item 1 1 [dict get $order [lindex $item 1]]]
    } else {
      lappend out $item
    }
  }
  return $out
}

# Read a wire word by word
proc raw_wire {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# List a net's special boxes
proc swire_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes [list via [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType]]
      }
    }
    lappend boxes [list swire [$swire getWireType]]
  }
  return $boxes
}

proc term_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc ndr_name {net} {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    return ""
  }
  return [$ndr getName]
}

# List a pin's boxes and access points
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach point [$bpin getAccessPoints] {
      lappend boxes [list access [[$point getLayer] getName] {*}[$point getPoint]]
    }
    lappend boxes [$bpin getPlacementStatus]
  }
  return $boxes
}

# List a wire's metal pieces, a via's enclosures as one
proc wire_metal {wire} {
  set metal {}
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set piece {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend piece [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
        lappend metal $piece
      } else {
        lappend metal [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]]
      }
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in {0 1 2 3}} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == 6} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == 7} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == 8} {
      set id [$decoder getJunctionId]
      lappend metal [list [list $layer [expr {$x + [$wire getData $id]}] \
        [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
        [expr {$y + [$wire getData [expr {$id + 3}]]}]]]
    }
  }
  return $metal
}

# Sum a wire's centre-line length by layer
proc steps_length {block steps} {
  set lengths {}
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path - short - vwire - junction {
        set layer [lindex $step [expr {[lindex $step 0] eq "path" ? 1 : 2}]]
        set last {}
      }
      point {
        lassign $step - x y
        if {$last ne ""} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
      via - tech_via {
        set via [[ord::get_db_tech] findVia [lindex $step 1]]
        if {$via eq "NULL"} {
          set via [$block findVia [lindex $step 1]]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  return $lengths
}

proc touch {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc find_root {name} {
  while {$::parent($name) ne $name} {
    set name $::parent($name)
  }
  return $name
}

# Count the pieces a net's wire and pins make
proc net_pieces {net} {
  array unset ::parent
  set nodes {}
  set k 0
  set metal [wire_metal [$net getWire]]
  foreach piece $metal {
    foreach box $piece {
      lappend nodes [list w$k $box]
    }
    set ::parent(w$k) w$k
    incr k
  }
  set terms {}
  foreach iterm [$net getITerms] {
    set ::parent(t[$iterm getName]) t[$iterm getName]
    lappend terms t[$iterm getName]
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend nodes [list t[$iterm getName] [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set ::parent(t[$bterm getName]) t[$bterm getName]
    lappend terms t[$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list t[$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]]
      }
    }
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $nodes $i] a box_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $nodes $j] b box_b
      if {[touch $box_a $box_b]} {
        set ::parent([find_root $a]) [find_root $b]
      }
    }
  }
  set roots {}
  foreach term $terms {
    dict set roots [find_root $term] 1
  }
  return [list [dict size $roots] [llength $metal]]
}

# Read both databases
set clock [clock milliseconds]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start [[$start_db getChip] getBlock]
read_db $::env(ECO_RESULT_ODB)
set result [ord::get_db_block]
set listed {}
foreach name [read_entries $::env(ECO_NETS)] {
  dict set listed $name 1
}
set moves {}
if {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""} {
  foreach entry [read_entries $::env(ECO_PINS)] {
    dict set moves [lindex $entry 0] [lindex $entry 1]
  }
}
note "start $::env(ECO_START_ODB)"
note "result $::env(ECO_RESULT_ODB)"

# Compare cells and places
set cells 0
set fill 0
set moved_cells 0
foreach inst [$start getInsts] {
  incr cells
  if {[string match FILLER_* [$inst getName]]} {
    incr fill
  }
  set other [$result findInst [$inst getName]]
  if {$other eq "NULL"} {
    fail "cell [$inst getName] is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName] || [$inst getOrigin] ne [$other getOrigin]
      || [$inst getOrient] ne [$other getOrient] || [$inst getPlacementStatus] ne [$other getPlacementStatus]} {
    incr moved_cells
    fail "cell [$inst getName] changed"
  }
}
set result_fill 0
foreach inst [$result getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr result_fill
  }
}
if {[llength [$result getInsts]] != $cells} {
  fail "cells: $cells in the start, [llength [$result getInsts]] in the result"
}
if {$result_fill != $fill} {
  fail "fill: $fill in the start, $result_fill in the result"
}
note "cells: $cells in the start, [llength [$result getInsts]] in the result, $fill and $result_fill fill, $moved_cells changed"

# Compare the netlist
set netlist_diffs 0
foreach net [$start getNets] {
  set other [$result findNet [$net getName]]
  if {$other eq "NULL"} {
    incr netlist_diffs
    fail "net [$net getName] is missing"
    continue
  }
  set rule_same [expr {[ndr_name $net] eq [ndr_name $other] || [dict exists $listed [$net getName]]}]
  if {[term_names $net] ne [term_names $other] || [$net getSigType] ne [$other getSigType]
      || [$net isSpecial] != [$other isSpecial] || !$rule_same} {
    incr netlist_diffs
    fail "net [$net getName] changed its pins, type or rule"
  }
}
if {[llength [$result getNets]] != [llength [$start getNets]]} {
  incr netlist_diffs
  fail "nets: [llength [$start getNets]] in the start, [llength [$result getNets]] in the result"
}
note "netlist: [llength [$start getNets]] nets, $netlist_diffs differ"

# Compare the pins
set pin_diffs 0
set dbu [$start getDbUnitsPerMicron]
set die [$start getDieArea]
foreach bterm [$start getBTerms] {
  set name [$bterm getName]
  set other [$result findBTerm $name]
  set expected [pin_boxes $bterm]
  if {[dict exists $moves $name]} {
    set shift [expr {round([dict get $moves $name] * $dbu)}]
    set along_y [expr {[lindex $expected 0 1] == [$die xMin] || [lindex $expected 0 3] == [$die xMax]}]
    set shifted {}
    foreach item $expected {
      if {[llength $item] == 5} {
        lassign $item layer x1 y1 x2 y2
        if {$along_y} {
          set item [list $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
        } else {
          set item [list $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
        }
      } elseif {[llength $item] == 4} {
        lassign $item - layer x y
        if {$along_y} {
          set item [list access $layer $x [expr {$y + $shift}]]
        } else {
          set item [list access $layer [expr {$x + $shift}] $y]
        }
      }
      lappend shifted $item
    }
    set expected $shifted
  }
  if {$other eq "NULL" || [pin_boxes $other] ne $expected} {
    incr pin_diffs
    fail "pin $name is not where it should be"
  }
}
note "pins: [llength [$start getBTerms]], [dict size $moves] moved, $pin_diffs not where expected"

# Compare every held net's wire, step by step and word by word
set compared 0
set wired 0
set differ {}
foreach net [$start getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    continue
  }
  set other [$result findNet $name]
  if {$other eq "NULL"} {
    continue
  }
  incr compared
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
  }
  set other_wire [$other getWire]
  set same 1
  if {($wire eq "NULL") != ($other_wire eq "NULL")} {
    set same 0
  } elseif {$wire ne "NULL"} {
    if {[raw_wire $wire] ne [raw_wire $other_wire] || [wire_steps $wire] ne [wire_steps $other_wire]} {
      set same 0
    }
  }
  if {[swire_boxes $net] ne [swire_boxes $other]} {
    set same 0
  }
  if {!$same} {
    lappend differ $name
  }
}
note "held nets: $compared compared ($wired with wires), [llength $differ] differ"
if {[llength $differ] > 0} {
  fail "held nets differ: [lrange $differ 0 9]"
}

# Check the held wires in the cut DEF
if {[info exists ::env(ECO_WORK)] && [file exists $::env(ECO_WORK)/held_cut.def]} {
  set def_db [odb::dbDatabase_create]
  foreach lef $::env(ECO_LEFS) {
    odb::read_lef $def_db $lef
  }
  odb::read_def [$def_db getTech] $::env(ECO_WORK)/held_cut.def
  set cut [[$def_db getChip] getBlock]
  set seen 0
  set unseen {}
  foreach net [$start getNets] {
    set name [$net getName]
    if {[dict exists $listed $name] || [$net getWire] eq "NULL"} {
      continue
    }
    set other [$cut findNet $name]
    if {$other ne "NULL" && [$other getWire] ne "NULL" && [wire_steps [$net getWire]] eq [wire_steps [$other getWire]]} {
      incr seen
    } else {
      lappend unseen $name
    }
  }
  note "router's view: $seen held wires in the cut DEF equal to the start, [llength $unseen] not"
  if {[llength $unseen] > 0} {
    fail "held wires changed on the way through DEF: [lrange $unseen 0 9]"
  }
}

# Compare the block's other contents
set extras {}
foreach {label method} {rows getRows obstructions getObstructions blockages getBlockages regions getRegions
    tracks getTrackGrids} {
  if {[llength [$start $method]] != [llength [$result $method]]} {
    fail "$label: [llength [$start $method]] in the start, [llength [$result $method]] in the result"
  }
  lappend extras "[llength [$result $method]] $label"
}
note "same counts of [join $extras {, }]"
set start_vias {}
foreach via [$start getVias] {
  dict set start_vias [$via getName] 1
}
foreach via [$result getVias] {
  if {![dict exists $start_vias [$via getName]]} {
    note "block via [$via getName] is new"
  }
}
if {[llength [$result getVias]] < [dict size $start_vias]} {
  fail "block vias went missing"
}
foreach ndr [$result getNonDefaultRules] {
  if {[$start findNonDefaultRule [$ndr getName]] eq "NULL"} {
    note "rule [$ndr getName] is new"
  }
}

# Check the rerouted nets
set layers {}
set unrouted 0
foreach name [dict keys $listed] {
  set net [$result findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unrouted
    fail "listed net $name has no wire"
    continue
  }
  lassign [net_pieces $net] pieces boxes
  if {$pieces != 1} {
    incr unrouted
    fail "listed net $name falls into $pieces pieces"
  }
  set rule [ndr_name $net]
  set total 0
  dict for {layer length} [steps_length $result [wire_steps [$net getWire]]] {
    dict incr layers $layer $length
    incr total $length
  }
  note [format "listed net %-16s %3d shapes, %d piece%s, length %.3f um%s" $name $boxes $pieces \
    [expr {$pieces == 1 ? "" : "s"}] [expr {$total / double($dbu)}] [expr {$rule eq "" ? "" : ", rule $rule"}]]
}
note "listed nets: [dict size $listed], $unrouted not routed or not connected"
set by_layer {}
foreach layer [lsort [dict keys $layers]] {
  lappend by_layer [format "%s %.3f" $layer [expr {[dict get $layers $layer] / double($dbu)}]]
}
note "listed nets' length by layer (um): [join $by_layer {, }]"

# Measure rule spacing to the held wires
# The detailed router sees held nets as special wiring and keeps only the layer
# spacing to them, so a held clock trunk's wider spacing rule is not enforced.
proc rule_spacing {net layer} {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    return 0
  }
  set rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer]]
  return [expr {$rule eq "NULL" ? 0 : [$rule getSpacing]}]
}
set bin 2000
set near {}
set listed_rules 0
foreach name [dict keys $listed] {
  set net [$result findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    set listed_rules 1
  }
  foreach piece [wire_metal [$net getWire]] {
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          dict lappend near $layer,$i,$j [list $net $box]
        }
      }
    }
  }
}
set short_places 0
set worst {}
foreach net [$result getNets] {
  if {[dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {!$listed_rules && [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach piece [wire_metal [$net getWire]] {
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      set held_space [rule_spacing $net $layer]
      set found {}
      for {set i [expr {($x1 - $bin) / $bin}]} {$i <= ($x2 + $bin) / $bin} {incr i} {
        for {set j [expr {($y1 - $bin) / $bin}]} {$j <= ($y2 + $bin) / $bin} {incr j} {
          if {![dict exists $near $layer,$i,$j]} {
            continue
          }
          foreach item [dict get $near $layer,$i,$j] {
            lassign $item other other_box
            lassign $other_box - ox1 oy1 ox2 oy2
            set need [expr {max($held_space, [rule_spacing $other $layer])}]
            set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
            set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
            set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
            set key "[$other getName] $other_box"
            if {$gap < $need && ![dict exists $found $key]} {
              dict set found $key 1
              incr short_places
              lappend worst [format "%s to %s on %s: %.0f of %d" [$net getName] [$other getName] $layer $gap $need]
            }
          }
        }
      }
    }
  }
}
note "rule spacing: $short_places places where a rerouted net is closer to a held wire than either net's rule asks"
foreach line [lrange $worst 0 4] {
  note "  $line"
}
if {$short_places > 0} {
  fail "$short_places places closer than a non-default rule's spacing"
}

# Check that the rerouted nets are the routed ones
if {[info exists ::env(ECO_WORK)] && [file exists $::env(ECO_WORK)/held_wires.tcl]} {
  set file [open $::env(ECO_WORK)/held_wires.tcl]
  set same 0
  set total 0
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] ne "held_wire"} {
      continue
    }
    lassign $line - name rule steps
    incr total
    set net [$result findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [dump_steps $steps] eq [wire_steps [$net getWire]]} {
      incr same
    } else {
      fail "listed net $name differs from its routed wire"
    }
  }
  close $file
  note "listed nets: $same of $total equal to the router's wires"
}

# Check antennas on the result
set antenna_nets [check_antennas]
note "antenna check: $antenna_nets nets in violation"
if {$antenna_nets > 0} {
  fail "$antenna_nets nets in antenna violation"
}

note [format "done in %.1f s" [expr {([clock milliseconds] - $clock) / 1000.0}]]
if {$failures > 0} {
  note "RESULT FAIL ($failures failures)"
  exit 1
}
note "RESULT PASS"
exit 0

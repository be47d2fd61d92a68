# Held-net ECO route

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
set cut_def $work/held_cut.def
set dump $work/held_wires.tcl
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set_thread_count $threads

proc note {text} {
  puts "held_route: $text"
  flush stdout
}

proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

# Read a list file, one entry a line
proc read_entries {path} {
  set entries {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend entries $line
  }
  close $file
  return $entries
}

# Find the listed nets
proc held_nets {block} {
  set listed {}
  foreach name [read_entries $::env(ECO_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held_route: listed net $name is not in the block"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "held_route: listed net $name is a special or supply net"
    }
    dict set listed $name $net
  }
  return $listed
}

# Move the listed pins along their edge
proc move_pins {block listed} {
  if {[env_or ECO_PINS ""] eq ""} {
    note "no pin moves"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved {}
  set offsets {}
  foreach entry [read_entries $::env(ECO_PINS)] {
    lassign $entry name shift_um
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "held_route: pin $name is not in the block"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![dict exists $listed [$net getName]]} {
      error "held_route: pin $name moves, but its net is not listed for rerouting"
    }
    set shift [expr {round($shift_um * $dbu)}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
          set dx 0
          set dy $shift
          set pitch [$layer getPitchY]
        } elseif {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
          set dx $shift
          set dy 0
          set pitch [$layer getPitchX]
        } else {
          error "held_route: pin $name does not touch the die edge"
        }
        if {$shift % $pitch != 0} {
          error "held_route: $name moves $shift, no whole number of [$layer getName] tracks ($pitch)"
        }
        set to [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        lassign $to x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
          error "held_route: $name would leave the die"
        }
        lappend boxes [list $bpin $box $layer $to]
      }
    }
    dict set moved $name $boxes
    dict set offsets $name [list $dx $dy]
  }

  # Check the new places against every other pin
  foreach bterm [$block getBTerms] {
    if {[dict exists $moved [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set gap [$layer getSpacing]
        dict for {name boxes} $moved {
          foreach item $boxes {
            lassign $item - - to_layer to
            lassign $to x1 y1 x2 y2
            if {$to_layer eq $layer && $x1 < [$box xMax] + $gap && $x2 > [$box xMin] - $gap
                && $y1 < [$box yMax] + $gap && $y2 > [$box yMin] - $gap} {
              error "held_route: $name would land on pin [$bterm getName]"
            }
          }
        }
      }
    }
  }

  dict for {name boxes} $moved {
    foreach item $boxes {
      lassign $item bpin box layer to
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$to
    }
  }

  # Carry the pins' access points along
  # The router stores them in the database; left behind, they would point at
  # the old places.
  dict for {name offset} $offsets {
    lassign $offset dx dy
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach point [$bpin getAccessPoints] {
        lassign [$point getPoint] x y
        $point setPoint [odb::new_Point [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  note "moved [dict size $moved] pins"
}

# Make or find the wide rule for the listed nets
proc held_rule {block} {
  set width [env_or ECO_NDR_WIDTH ""]
  set spacing [env_or ECO_NDR_SPACING ""]
  if {$width eq "" && $spacing eq ""} {
    return ""
  }
  set name [env_or ECO_NDR_NAME HELD_ROUTE_NDR]
  if {[$block findNonDefaultRule $name] eq "NULL"} {
    set args [list -name $name]
    if {$width ne ""} {
      lappend args -width $width
    }
    if {$spacing ne ""} {
      lappend args -spacing $spacing
    }
    create_ndr {*}$args
  }
  return $name
}

# Move pins and cut wires
if {$step eq "cut"} {
  read_db $::env(ECO_START_ODB)
  set block [ord::get_db_block]
  set listed [held_nets $block]
  move_pins $block $listed
  set dropped 0
  dict for {name net} $listed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  note "dropped the wires of $dropped of [dict size $listed] listed nets"
  file mkdir $work
  write_def $cut_def
  note "wrote $cut_def"
  exit
}

# Route in a scratch session
if {$step eq "route"} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $cut_def
  set block [ord::get_db_block]
  set listed [held_nets $block]

  # Turn each held net's wire into special boxes
  # The path iterator gives each segment with its ends extended as the wire
  # has them, but it skips patch rectangles, so those come from the decoder.
  # Nets without a wire turn special too, so that no router touches them.
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set decoder [odb::new_dbWireDecoder]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
      continue
    }
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net setSpecial
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    $decoder begin $wire
    set layer NULL
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set id [$decoder getJunctionId]
        odb::dbSBox_create $swire $layer [expr {$x + [$wire getData $id]}] \
          [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
          [expr {$y + [$wire getData [expr {$id + 3}]]}] NONE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
  }
  note "held $held nets as special wiring, $boxes boxes"

  # Route the listed nets
  set rule [held_rule $block]
  if {$rule ne ""} {
    dict for {name net} $listed {
      assign_ndr -ndr $rule -net $name
    }
    note "listed nets take the rule $rule"
  }
  set layers [env_or ECO_LAYERS M2-M7]
  set_routing_layers -signal $layers -clock $layers
  global_route -verbose -congestion_report_file $work/held_congestion.rpt

  # Open the layers below the range again for detailed routing
  # The detailed router keeps to its layer range even at cell pins, so with a
  # range from M4 up it finds no way down to the M1 pins (DRT-0255). The global
  # routes still keep the nets on the range away from the pins.
  set top [lindex [split $layers -] 1]
  set access [env_or ECO_ACCESS_LAYER M2]
  set_routing_layers -signal $access-$top -clock $access-$top
  set route_args [list -output_drc $work/held_drc.rpt -verbose 1]
  if {[env_or ECO_ROUTE_ITERATIONS ""] ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  detailed_route {*}$route_args
  set markers [detailed_route_num_drvs]
  note "detailed routing left $markers markers"
  if {$markers > 0} {
    error "held_route: detailed routing left $markers markers, see $work/held_drc.rpt"
  }

  # Write the listed nets' wires as encoder steps
  set out [open $dump w]
  set vias {}
  dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held_route: listed net $name has no wire after routing"
    }
    set steps {}
    set rule ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      switch $op {
        0 {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        }
        1 {
          lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
            [$decoder getWireType]]
        }
        2 {
          lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
            [$decoder getWireType]]
        }
        3 {
          lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] \
            [$decoder getWireType]]
        }
        4 {
          lappend steps [list point $id {*}[$decoder getPoint]]
        }
        5 {
          lappend steps [list point $id {*}[$decoder getPoint_ext]]
        }
        6 {
          set via [$decoder getVia]
          lappend steps [list via $id [$via getName]]
          dict set vias [$via getName] $via
        }
        7 {
          lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
        }
        8 {
          lappend steps [list rect $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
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
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
          lset steps end [linsert [lindex $steps end] end $rule]
        }
        default {
          error "held_route: $name has a wire step ($op) that the dump does not know"
        }
      }
    }
    puts $out [list held_wire $name $rule $steps]
  }
  dict for {name via} $vias {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $out [list held_via $name $shapes]
  }
  close $out
  note "wrote [dict size $listed] wires and [dict size $vias] block vias to $dump"
  exit
}

# Splice the routed wires
if {$step eq "splice"} {
  read_db $::env(ECO_START_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set listed [held_nets $block]
  move_pins $block $listed
  held_rule $block
  dict for {name net} $listed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Read the block vias
  # A via of the same name must have the same boxes, since held nets may use it.
  set file [open $dump]
  set lines [split [read $file] "\n"]
  close $file
  set made 0
  foreach line $lines {
    if {[lindex $line 0] ne "held_via"} {
      continue
    }
    lassign $line - name shapes
    set via [$block findVia $name]
    if {$via ne "NULL"} {
      set have {}
      foreach box [$via getBoxes] {
        lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[lsort $have] ne [lsort $shapes]} {
        error "held_route: block via $name differs from the routed one"
      }
      continue
    }
    set via [odb::dbVia_create $block $name]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    incr made
  }
  if {$made > 0} {
    note "made $made block vias that the router generated"
  }

  # Rebuild the wires
  # Junction numbers in the dump are the router's; each maps to the number this
  # encoder hands out.
  set encoder [odb::new_dbWireEncoder]
  set wires 0
  foreach line $lines {
    if {[lindex $line 0] ne "held_wire"} {
      continue
    }
    lassign $line - name rule steps
    set net [dict get $listed $name]
    set ndr NULL
    if {$rule ne ""} {
      set ndr [$block findNonDefaultRule $rule]
      if {$ndr eq "NULL"} {
        error "held_route: rule $rule of $name is not in the block"
      }
      $net setNonDefaultRule $ndr
    }
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach item $steps {
      set args [lassign $item kind]
      switch $kind {
        path {
          lassign $args layer type layer_rule
          set layer [$tech findLayer $layer]
          if {$layer_rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [$ndr getLayerRule $layer]
          }
        }
        junction {
          lassign $args id layer type layer_rule
          if {$layer_rule eq ""} {
            $encoder newPath [dict get $ids $id] $type
          } else {
            $encoder newPath [dict get $ids $id] $type [$ndr getLayerRule [$tech findLayer $layer]]
          }
        }
        short {
          lassign $args id layer type layer_rule
          set layer [$tech findLayer $layer]
          if {$layer_rule eq ""} {
            $encoder newPathShort [dict get $ids $id] $layer $type
          } else {
            $encoder newPathShort [dict get $ids $id] $layer $type [$ndr getLayerRule $layer]
          }
        }
        vwire {
          lassign $args id layer type layer_rule
          set layer [$tech findLayer $layer]
          if {$layer_rule eq ""} {
            $encoder newPathVirtualWire [dict get $ids $id] $layer $type
          } else {
            $encoder newPathVirtualWire [dict get $ids $id] $layer $type [$ndr getLayerRule $layer]
          }
        }
        point {
          set id [lindex $args 0]
          dict set ids $id [$encoder addPoint {*}[lrange $args 1 end]]
        }
        via {
          lassign $args id via
          dict set ids $id [$encoder addVia [$block findVia $via]]
        }
        tech_via {
          lassign $args id via
          dict set ids $id [$encoder addTechVia [$tech findVia $via]]
        }
        rect {
          $encoder addRect {*}[lrange $args 1 end]
        }
        iterm {
          lassign $args inst term
          $encoder addITerm [[$block findInst $inst] findITerm $term]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $args 0]]
        }
      }
    }
    $encoder end
    incr wires
  }
  if {$wires != [dict size $listed]} {
    error "held_route: the dump has $wires wires for [dict size $listed] listed nets"
  }
  note "spliced $wires wires"
  write_db $::env(ECO_RESULT_ODB)
  note "wrote $::env(ECO_RESULT_ODB)"
  exit
}

error "held_route: unknown ECO_STEP $step (cut, route or splice)"

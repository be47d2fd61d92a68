# Slice floorplan and scan check

# Load the flow settings and the placed database
source $::env(FLOW_VARS)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Check the routing layers
puts "check: routing layers"
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M5"
}
set top_level [[$tech findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Check the SRAM row
# The SRAMs must form one row along the north edge of the core, in pairs that
# face each other, MY on the west and R0 on the east.
puts "check: SRAM row"
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] == 0} {
  fail "no SRAM placed"
}
set channels {}
set index 0
foreach entry $srams {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fail "[$inst getName] is [$inst getOrient], not $want"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$core yMax] - [$box yMax] > 0.1 * $dbu || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] top at [um [$box yMax]] um is off the core edge at [um [$core yMax]] um"
  }
  if {$want eq "MY"} {
    set next [lindex $srams [expr {$index + 1}] 1]
    set right [expr {$next eq "" ? [$core xMax] : [[$next getBBox] xMin]}]
    lappend channels [list [$box xMax] [$box yMin] $right [$box yMax]]
  }
  incr index
}
puts "check: [llength $srams] SRAMs, [llength $channels] pin channels"

# Check the keep-outs over the pin channels
# Global placement is not legal yet, so a cell counts by its centre.
puts "check: pin channel keep-outs"
foreach channel $channels {
  lassign $channel lx ly ux uy
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $lx && [$box xMax] >= $ux
        && [$box yMin] <= $ly && [$box yMax] >= $uy} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "pin channel [um $lx] to [um $ux] um has no placement blockage"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![[$inst getMaster] isBlock] && $x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      fail "[$inst getName] lies in the pin channel at [um $lx] um"
    }
  }
}

# Check the pin sides
# Requests, configuration, status, clock, reset and scan enter on the west,
# and every lookup output leaves on the east.
puts "check: pin sides"
set sides {
  {req_* cfg_* init_done scrub_hold err_* clk rst_n scan_*} west
  {out_* probe_* result_* victim_* error_*} east
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set have west
  } elseif {[$box xMax] == [$die xMax]} {
    set have east
  } else {
    set have elsewhere
  }
  if {$want eq ""} {
    fail "port $name has no planned side"
  } elseif {$have ne $want} {
    fail "port $name is $have, not $want"
  }
}

# Check the utilization
# The 53% target holds for the routed design. Cells grew 16% from global
# placement to routing, so the placed design must lie near 45.6%.
puts "check: utilization"
source $::env(FLOW_SCRIPTS)/utilization.tcl
set placed_target [expr {53.0 / 1.16}]
if {abs($utilization_pct - $placed_target) > 3.0} {
  fail [format "utilization %.1f%% at placement is more than 3 points from %.1f%%" \
    $utilization_pct $placed_target]
}

# Find the port behind a net through buffers and inverters
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Check that every flop is a scan flop on scan_en
puts "check: scan flops"
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] is $master, not a scan flop"
  }
}

# Find the scan inputs and ports that a net reaches through buffers and inverters
proc scan_fanout {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

# Follow each chain from scan_in to scan_out
# Each link runs from a QN to exactly one SI.
puts "check: scan chains"
set package [open $::env(REPO_ROOT)/rtl/sf_pkg.sv]
regexp {SLICE_SCAN_CHAINS = ([0-9]+)} [read $package] -> chains
close $package
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  while {$net ne "NULL"} {
    lassign [scan_fanout $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      break
    }
    if {[llength $flops] != 1} {
      fail "chain $chain reaches [llength $flops] scan inputs, not one, after $length flops"
      break
    }
    set flop [lindex $flops 0]
    if {[dict get $scan_flops [$flop getName]]} {
      fail "[$flop getName] is reached twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  puts "check: chain $chain has $length flops"
}
set unchained [dict keys [dict filter $scan_flops value 0]]
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, among them [lrange $unchained 0 4]"
}
puts "check: [dict size $scan_flops] scan flops"

# Check that every supply pin is on its net
puts "check: supply connections"
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      if {$unpowered <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unpowered > 5} {
  fail "[expr {$unpowered - 5}] more supply pins are not on their nets"
}

# Report the verdict
if {$failures > 0} {
  puts "check: FAIL, $failures problems"
  exit 1
}
puts "check: PASS"

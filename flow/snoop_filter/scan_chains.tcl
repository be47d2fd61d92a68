# Top scan chains

set block [ord::get_db_block]
set top_chains $::env(TOP_SCAN_CHAINS)
set slice_chains $::env(SLICE_SCAN_CHAINS)

# Follow a clock pin back to its port through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Get a port's net, creating one if needed
proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

# Get an output pin's net, creating one if needed
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers left driving nothing
proc prune_constant {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set next "NULL"
    } elseif {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Put a buffer between a scan port and its chain
# The flow buffered the ports before the chains existed, and every port that switches needs one.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }

  # Start it inside the core below the pin
  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Sort the scan flops by clock
# Each synchronizer's first stage is followed directly by its second, so that the
# first stage feeds nothing but the second and never ends a chain.
set units(clk) {}
set units(pclk) {}
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.(first|q)\$} [$inst getName] -> prefix stage]} {
    dict set stages $prefix $stage $inst
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set members [list $inst]
  if {[regexp {^(.*)\.(first|q)\$} [$inst getName] -> prefix stage] && [dict exists $stages $prefix first]} {
    if {$stage eq "q"} {
      continue
    }
    if {[dict exists $stages $prefix q]} {
      lappend members [dict get $stages $prefix q]
    }
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    error "scan_chains: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend units($root) [list $members $x $y]
}

# Collect the slice chains, south to north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set segments {}
foreach entry [lsort -dictionary -index 0 $slices] {
  for {set index 0} {$index < $slice_chains} {incr index} {
    lappend segments [list [lindex $entry 1] $index]
  }
}

# Give the pclk flops a chain of their own and share the rest
# Shift never crosses between clk and pclk, so no chain needs a lockup latch.
set clk_chains [expr {[llength $units(pclk)] > 0 ? $top_chains - 1 : $top_chains}]
if {$clk_chains < 1} {
  error "scan_chains: $top_chains chains leave none for clk"
}
set clk_units [lsort -integer -index 2 $units(clk)]
set plan {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_units] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $clk_units] / $clk_chains - 1}]
  set first_segment [expr {$chain * [llength $segments] / $clk_chains}]
  set last_segment [expr {($chain + 1) * [llength $segments] / $clk_chains - 1}]
  lappend plan [list [lrange $clk_units $first $last] [lrange $segments $first_segment $last_segment]]
}
if {$clk_chains < $top_chains} {
  lappend plan [list [lsort -integer -index 2 $units(pclk)] {}]
}

# Stitch each chain
# The flops of a chain form one horizontal stripe. The chain runs east through its
# lower half and back west through its upper half, then through its slice chains,
# whose scan pins face the west strip.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chained 0
set chain 0
foreach entry $plan {
  lassign $entry stripe chain_segments
  set half [expr {[llength $stripe] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]

  # Start at the scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_chains: no port scan_in\[$chain\]"
  }
  set net [port_net $port]
  set length 0

  # Link each flop's SI to the previous output
  foreach unit $order {
    foreach inst [lindex $unit 0] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "scan_chains: [$inst getName] is already chained"
      }
      $si connect $net
      set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
      puts $listing "$chain [$inst getName]"
      incr length
      incr chained
    }
  }

  # Pass through the slice chains
  foreach segment $chain_segments {
    lassign $segment slice index
    set scan_in [$slice findITerm "scan_in\[$index\]"]
    set tie [$scan_in getNet]
    if {$tie ne "NULL"} {
      $scan_in disconnect
      prune_constant $tie
    }
    $scan_in connect $net
    set net [output_net [$slice findITerm "scan_out\[$index\]"] "[$slice getName]_scan_out_$index"]
    puts $listing "$chain [$slice getName]/scan_in\[$index\]"
  }

  # End at the scan output, in place of the RTL's tie-off
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_chains: no port scan_out\[$chain\]"
  }
  set tie [$port getNet]
  if {$tie ne "NULL"} {
    $port disconnect
    prune_constant $tie
  }
  $port connect $net

  # Buffer both ports
  port_buffer [$block findBTerm "scan_in\[$chain\]"] scan_in_buffer_$chain
  port_buffer $port scan_out_buffer_$chain
  puts "scan_chains: chain $chain has $length flops and [llength $chain_segments] slice chains"
  incr chain
}
close $listing

# Check that every flop is chained
if {$chained != $flop_count} {
  error "scan_chains: $chained of $flop_count scan flops chained"
}
puts "scan_chains: $flop_count flops and [llength $segments] slice chains in $top_chains chains"

# Join the placer's and the stitcher's new buffers to the supply nets
# The flow runs global_connect only in its final report.
global_connect

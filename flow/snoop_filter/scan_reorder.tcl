# Scan chain order by clock leaf

# Restitch each chain leaf by leaf
# The chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different leaves, and every such hop is a hold check
# across the skew between two branches. Each chain keeps its flops and its slice
# segments, but runs through the flops of one leaf net after another: east along
# the lower half of its stripe and back west along the upper half, as before.
# A synchronizer's first stage stays directly ahead of its second.
set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/scan_chains.txt]
set listing [split [string trim [read $stream]] \n]
close $stream
set chains {}
foreach line $listing {
  set space [string first " " $line]
  dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}

# Find the load that follows a chain's last flop
proc chain_tail {chain entries} {
  foreach entry $entries {
    if {[string match */scan_in* $entry]} {
      lassign [split $entry /] slice pin
      return [[[ord::get_db_block] findInst $slice] findITerm $pin]
    }
  }
  return [[[ord::get_db_block] findInst scan_out_buffer_$chain] findITerm A]
}

# Remove the buffers that a restitch left without loads
proc prune_buffers {net} {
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
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set new_listing {}
set hops 0
dict for {chain entries} $chains {
  set flops {}
  foreach entry $entries {
    if {![string match */scan_in* $entry]} {
      lappend flops [$block findInst $entry]
    }
  }
  set tail [chain_tail $chain $entries]
  set feed [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]

  # Pair each synchronizer's stages
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne "" && [regexp {^(.*)\.first\$} [$inst getName] -> prefix]
        && [string match "${prefix}.q\$*" [$next getName]]} {
      lappend units [list $inst $next]
      incr index
    } else {
      lappend units [list $inst]
    }
  }

  # Split the stripe at its middle height
  set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]

  # Group the units by leaf and find where each leaf sits
  set groups {}
  foreach unit $units {
    dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }
  set outbound {}
  set inbound {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set entry [list $leaf [expr {$sum_x / $count}] $members]
    if {$sum_y / $count < $middle} {
      lappend outbound $entry
    } else {
      lappend inbound $entry
    }
  }
  set order {}
  foreach entry [lsort -integer -index 1 $outbound] {
    foreach unit [lsort -command {apply {{a b} {expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} [lindex $entry 2]] {
      lappend order {*}$unit
    }
  }
  foreach entry [lsort -integer -decreasing -index 1 $inbound] {
    foreach unit [lsort -decreasing -command {apply {{a b} {expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} [lindex $entry 2]] {
      lappend order {*}$unit
    }
  }

  # Stitch the new order
  set net $feed
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $net
    if {$old ne "NULL" && $old ne $net} {
      prune_buffers $old
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops
    }
    set previous_leaf $leaf
    set net [[$inst findITerm QN] getNet]
    lappend new_listing "$chain [$inst getName]"
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$old ne "NULL" && $old ne $net} {
    prune_buffers $old
  }
  foreach entry $entries {
    if {[string match */scan_in* $entry]} {
      lappend new_listing "$chain $entry"
    }
  }

  # Walk the new chain from its input to its tail
  set net $feed
  set steps 0
  while {$steps <= [llength $order]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $tail} {
        set next tail
        break
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm QN] getNet]
      }
    }
    if {$next eq "tail" || $next eq ""} {
      break
    }
    set net $next
    incr steps
  }
  if {$next ne "tail" || $steps != [llength $order]} {
    error "scan_reorder: chain $chain walks $steps of [llength $order] flops and [expr {$next eq "tail" ? "reaches" : "misses"}] its tail"
  }
}

# List the chains as restitched
# The placement's own listing stays as it is, because this stage starts from it
# whenever it runs again.
set stream [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $stream [join $new_listing \n]
close $stream
puts "scan_reorder: [dict size $chains] chains restitched, $hops hops between leaves"

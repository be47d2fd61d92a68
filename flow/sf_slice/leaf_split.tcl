# Split wide clock leaves
#
# The tree builder stops splitting a net at 15 sinks, so the last level of the
# slice's H-trees kept leaves that span 50 to 90 um, and nine register clock
# pins at their far ends saw 85 ps edges at the typical corner, against the
# 60 ps that sign-off allows (run 008). A twin buffer that splits such a leaf
# by sink count left half of it as wide as before.
#
# Here a leaf whose net spans more than LEAF_SPLIT_SPAN um (half perimeter of
# its driver and sinks) is split by place: its sinks are halved by k-means
# until no group spans more than LEAF_SPLIT_GROUP um, the group nearest the
# driver stays on it, and every other group gets a twin of the driver at its
# centre, fed from the driver's own input net. A single k-means pass into a
# fixed number of groups had left one group 50 um wide. Where the group that
# stays lies far from the driver (one leaf buffer stood 40 um from its 14
# sinks), the driver moves to the group's centre, so that the long wire is on
# its input net, which drives only buffers. The twins sit on the same tree level, so
# the far sinks lose wire delay and no buffer level is added. The detailed
# placement and the repair after the tree (post_cts.tcl) follow.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(LEAF_SPLIT_SPAN) * $dbu}]
set group_span [expr {$::env(LEAF_SPLIT_GROUP) * $dbu}]

# Half perimeter of a set of points
proc leaf_split_hpwl {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Group points by k-means, seeded by farthest points from a start point
proc leaf_split_groups {points k start} {
  set centres {}
  set reference $start
  for {set i 0} {$i < $k} {incr i} {
    set far ""
    set best -1
    foreach p $points {
      set nearest 1e18
      foreach c [concat [list $reference] $centres] {
        set d [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
        set nearest [expr {min($nearest, $d)}]
      }
      if {$nearest > $best} {
        set best $nearest
        set far $p
      }
    }
    lappend centres [lrange $far 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $k {}]
    foreach p $points {
      set choice 0
      set nearest 1e18
      for {set i 0} {$i < $k} {incr i} {
        set c [lindex $centres $i]
        set d [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
        if {$d < $nearest} {
          set nearest $d
          set choice $i
        }
      }
      lset members $choice [concat [lindex $members $choice] [list $p]]
    }
    set moved {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 0]}]
        set sy [expr {$sy + [lindex $p 1]}]
      }
      lappend moved [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set result {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# Find the wide leaves
set wide {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "leaf_split: [[$iterm getInst] getName] has no pin shape"
    }
    lappend sinks [list $x $y $iterm]
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lassign [[$inst findITerm Y] getAvgXY] found dx dy
  set span [leaf_split_hpwl [concat [list [list $dx $dy]] $sinks]]
  if {$span > $span_limit} {
    lappend wide [list $inst $net $span $sinks [list $dx $dy]]
  }
}

# Split them
set twins 0
set moved_drivers {}
foreach entry $wide {
  lassign $entry inst net span sinks origin
  set groups {}
  set open [list $sinks]
  while {[llength $open] > 0} {
    set open [lassign $open members]
    set sx 0.0
    set sy 0.0
    foreach p $members {
      set sx [expr {$sx + [lindex $p 0]}]
      set sy [expr {$sy + [lindex $p 1]}]
    }
    set centre [list [expr {round($sx / [llength $members])}] [expr {round($sy / [llength $members])}]]
    if {[llength $members] < 2 || [leaf_split_hpwl $members] <= $group_span} {
      lappend groups [list $centre $members]
      continue
    }
    set halves [leaf_split_groups $members 2 $centre]
    if {[llength $halves] < 2} {
      lappend groups [list $centre $members]
      continue
    }
    foreach half $halves {
      lappend open [lindex $half 1]
    }
  }

  # The group nearest the driver stays
  set keep 0
  set nearest 1e18
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set c [lindex $groups $i 0]
    set d [expr {abs([lindex $c 0] - [lindex $origin 0]) + abs([lindex $c 1] - [lindex $origin 1])}]
    if {$d < $nearest} {
      set nearest $d
      set keep $i
    }
  }
  set input [[$inst findITerm A] getNet]
  set master [$inst getMaster]
  set spans {}
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] centre members
    if {$i == $keep} {
      if {[leaf_split_hpwl [concat [list $origin] $members]] > $group_span} {
        $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
          [expr {[lindex $centre 1] - [$master getHeight] / 2}]
        lappend moved_drivers [$inst getName]
        lappend spans [leaf_split_hpwl $members]
      } else {
        lappend spans [leaf_split_hpwl [concat [list $origin] $members]]
      }
      continue
    }
    set twin [odb::dbInst_create $block $master clkbuf_split_$twins]
    set twin_net [odb::dbNet_create $block clknet_split_$twins]
    incr twins
    $twin_net setSigType CLOCK
    $twin setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
      [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend spans [leaf_split_hpwl [concat [list $centre] $members]]
  }
  puts [format "leaf_split: %s %.1f um, %d sinks, in %d groups of %s um" [$net getName] \
    [expr {double($span) / $dbu}] [llength $sinks] [llength $groups] \
    [join [lmap s $spans {format %.1f [expr {double($s) / $dbu}]}] ", "]]
}
global_connect
puts "leaf_split: [llength $wide] leaves over $::env(LEAF_SPLIT_SPAN) um split with $twins twin buffers"
puts "leaf_split: [llength $moved_drivers] leaf buffers moved to their sinks: $moved_drivers"

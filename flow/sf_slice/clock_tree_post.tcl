# Clock tree completion

# Split the wide leaves first, so that the SRAM taps below see the final tree
source $::env(SLICE_SCRIPTS)/leaf_split.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf buffers of the register tree
# A leaf buffer drives register clock pins directly. Those behind clock gates
# are left out, because a gate's enable would then stop the SRAMs.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0} continue
  set path {}
  set gated 0
  set root [[$inst findITerm A] getNet]
  while {$root ne "NULL"} {
    lappend path $root
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  if {!$gated} {
    lappend leaves [list $inst $path]
  }
}
if {[llength $leaves] == 0} {
  error "clock_tree_post: no leaf buffer on the register tree"
}
puts "clock_tree_post: [llength $leaves] leaf buffers on the register tree"

# Give each SRAM its own clock buffer
# The buffer stands at the mouth of the SRAM's pin channel, below the channel's
# placement blockage, and drives about 42 um of wire up to the clock pin. Its
# input taps the path from the nearest register leaf up to the root, and the
# tap is chosen below.
set srams {}
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found px py
  set mouth ""
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && $px >= [$area xMin] - $dbu && $px <= [$area xMax] + $dbu} {
      set mouth $area
    }
  }
  if {$mouth eq ""} {
    error "clock_tree_post: [$sram getName] has no pin channel"
  }
  set x [expr {$px < ([$mouth xMin] + [$mouth xMax]) / 2 ? [$mouth xMin] : [$mouth xMax] - round(0.5 * $dbu)}]
  set y [expr {[$mouth yMin] - round(3.0 * $dbu)}]

  # Find the nearest register leaf
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  # Add the buffer and hang the SRAM on it
  set index [llength $srams]
  set buffer [odb::dbInst_create $block [[lindex $nearest 0] getMaster] clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend srams [list $sram $buffer [lindex $nearest 1]]
}

# Join the new buffers to the supplies
global_connect

# Read the budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Find a pin's clock arrival at each corner
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals {}
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^} [$path tag] -> corner]} {
      dict set arrivals $corner [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrivals
}

# Find the registers that exchange data with the SRAMs
# Every way has the same neighbours: the registers that launch its inputs and
# those that take its read data.
sta::worst_slack_cmd max
set name [[lindex [lindex $srams 0] 0] getName]
set registers {}
foreach pin [concat [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] \
    [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [string match SDFH* [[$inst cell] name]]} {
    dict set registers [get_full_name $inst] 1
  }
}
set sums {}
foreach register [dict keys $registers] {
  dict for {corner arrival} [clock_arrival $register/CLK] {
    if {![dict exists $sums $corner]} {
      dict set sums $corner 0.0
    }
    dict set sums $corner [expr {[dict get $sums $corner] + $arrival}]
  }
}
set count [dict size $registers]
set means [dict map {corner sum} $sums {expr {$sum / $count}}]
puts "clock_tree_post: $count neighbouring registers, mean arrival [dict map {corner mean} $means {format %.1f $mean}] ps"

# Choose each SRAM's tap
# Each tap level from the leaf upwards is tried, and each SRAM keeps the one
# whose arrival lies nearest its neighbours' mean at both corners. The write
# data then has no skew against it, and the SRAM inputs take hold buffers
# instead. Clocked at the mean of all registers, the SRAMs ran 80 ps ahead of
# the S4 registers, which lie behind three levels of gated tree.
estimate_parasitics -placement
set depth [tcl::mathfunc::max {*}[lmap entry $srams {llength [lindex $entry 2]}]]
set errors {}
for {set level 0} {$level < $depth} {incr level} {
  foreach entry $srams {
    lassign $entry sram buffer path
    set tap [lindex $path [expr {min($level, [llength $path] - 1)}]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
  }
  estimate_parasitics -placement
  foreach entry $srams {
    lassign $entry sram buffer path
    set worst 0.0
    dict for {corner arrival} [clock_arrival [$sram getName]/clk] {
      set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
    }
    dict lappend errors [$sram getName] $worst
  }
}
foreach entry $srams {
  lassign $entry sram buffer path
  set offsets [dict get $errors [$sram getName]]
  set level [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
  set tap [lindex $path [expr {min($level, [llength $path] - 1)}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  puts [format "clock_tree_post: %s on %s, %d levels above the leaf, %.1f ps from the neighbours' mean" \
    [$sram getName] [$tap getName] $level [lindex $offsets $level]]
}
estimate_parasitics -placement

# Repair against the built tree
source $::env(FLOW_SCRIPTS)/post_cts.tcl

# Report the tree as repaired
foreach corner $::env(CORNERS) {
  dict set means $corner [mean_clock_arrival clk $corner]
}
foreach entry $srams {
  set name [[lindex $entry 0] getName]/clk
  dict for {corner arrival} [clock_arrival $name] {
    puts [format "clock_tree_post: %s at %s %.1f ps, register mean %.1f ps" \
      $name $corner $arrival [dict get $means $corner]]
  }
}
report_clock_skew -digits 1

# Take the wide rule off the gated branches
# The tree builder gives the root net of every gated branch double spacing.
# The 256 pseudo-LRU gates each drive seven flops over a few microns, and
# their rules cost the band's tracks, which global routing then gave back one
# net per round.
set cleared 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkbuf* [$sink getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
}
puts "clock_tree_post: double spacing taken off $cleared gated clock nets"

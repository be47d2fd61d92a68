# Clock tree completion and repair

set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Climb from a clock net through buffers to the net of its gate or port
proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the leaf nets of the buffer tree below a net
# A leaf net drives register clock pins. The walk passes buffers only, so a pin
# moved between leaves stays behind the same clock gate, or behind none.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Measure the distance from a leaf's driver to a point, in um
proc leaf_distance {leaf x y} {
  set driver [net_driver $leaf]
  if {$driver eq "NULL"} {
    return 1e9
  }
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $::dbu}]
}

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Read a slice view's own tree insertion, in ps
# The view gives the insertion of its earliest and latest registers. A view has
# been seen with a latest insertion of zero, so the nonzero ones are averaged. A
# slice without a tree has none.
proc slice_insertion {corner} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */sf_slice_*.lib]
  set stream [open $view]
  set text [read $stream]
  close $stream
  regexp {pin\("clk"\) \{.*?\n    \}} $text clock_pin
  set values {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {[regexp $pattern $clock_pin -> value] && $value > 0} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Measure a clock pin's arrival at both corners, in ps
proc clock_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow] || ![dict exists $arrival clk fast]} {
    return {}
  }
  return [list [expr {[dict get $arrival clk slow] * 1e12}] [expr {[dict get $arrival clk fast] * 1e12}]]
}

# Measure the registers' mean arrival
proc measure_mean {} {
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  foreach corner {slow fast} {
    set ::mean($corner) [expr {[dict get $means $corner] * 1e12}]
    puts [format "post_cts: %s corner, mean register clock arrival %.1f ps" $corner $::mean($corner)]
  }
  return $arrivals
}

# Measure how far a slice's registers are clocked from the mean, averaged over both corners
# A slice's registers see the arrival at its clock pin plus its own tree's insertion.
proc slice_offset {pin} {
  lassign [clock_arrival $pin] slow fast
  set slow_offset [expr {$slow + [slice_insertion slow] - $::mean(slow)}]
  set fast_offset [expr {$fast + [slice_insertion fast] - $::mean(fast)}]
  puts [format "post_cts:   %s registers %+.1f ps (slow), %+.1f ps (fast) from the mean" \
    [get_full_name $pin] $slow_offset $fast_offset]
  return [expr {($slow_offset + $fast_offset) / 2.0}]
}

# Collect the nets of the ungated buffer tree below a net
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# Hang the queue memories' clock pins on the register tree
# Each pin joins the net of the tree within 60 um whose arrival is closest to
# 60 ps ahead of the registers' mean. The memory's write inputs need 50 ps of hold
# and its nearest leaves came out late, so an early clock saves hold buffers,
# while its write setup and read paths have several hundred ps to spare.
set arrivals [measure_mean]
sta::worst_slack_cmd max
foreach entry $::queue_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [leaf_distance $net $x $y] > 60.0} {
      continue
    }
    set times [clock_arrival [get_pins -of [get_cells [$driver getName]] -filter "direction == output"]]
    if {$times eq ""} {
      continue
    }
    lassign $times slow fast
    set offset [expr {($slow - $::mean(slow) + $fast - $::mean(fast)) / 2.0 + 60.0}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "post_cts: no register tree near $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "post_cts: %s/%s on %s, %+.1f ps from 60 ps ahead of the mean" $inst_name $pin_name [$best getName] $best_offset]
}
estimate_parasitics -placement

# Place a new clock buffer between a net and some of its loads, in um
proc clock_buffer {name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Build the slice clock trunk from the clock port
# A slice's registers must be clocked one slice insertion after its clock pin.
# When that insertion is long, no tree net near the slice is early enough, so the
# slices have a trunk of their own from the port: one buffer below the port and
# one at the west edge of the column level with its middle.
set port_net [$block findNet [lindex $::slice_clock_pins 0 2]]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set port_y [expr {[$port_box yMin] / $::dbu - 6.0}]
set tree_loads [$port_net getITerms]
set column_west 1e9
set column_low 1e9
set column_high -1e9
set slice_pins {}
foreach entry $::slice_clock_pins {
  lassign $entry inst_name pin_name
  set box [[$block findInst $inst_name] getBBox]
  set column_west [expr {min($column_west, [$box xMin] / $::dbu)}]
  set column_low [expr {min($column_low, [$box yMin] / $::dbu)}]
  set column_high [expr {max($column_high, [$box yMax] / $::dbu)}]
  lappend slice_pins $inst_name/$pin_name
}
set trunk [clock_buffer slice_clock_port $port_net {} $port_x $port_y]
set trunk [clock_buffer slice_clock_middle $trunk {} [expr {$column_west - 4.0}] [expr {($column_low + $column_high) / 2.0}]]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Feed each slice from the trunk or from a tree net near it
# The source is the one whose arrival, with the slice's insertion and about 20 ps
# for the slice's own buffer, lands closest to the mean without passing it. The
# slice's buffer stands beside its clock pin.
set insertion [expr {([slice_insertion slow] + [slice_insertion fast]) / 2.0}]
proc source_offset {net} {
  set driver [net_driver $net]
  set times [clock_arrival [get_pins -of [get_cells [$driver getName]] -filter "direction == output"]]
  if {$times eq ""} {
    return ""
  }
  lassign $times slow fast
  return [expr {($slow - $::mean(slow) + $fast - $::mean(fast)) / 2.0}]
}
set trunk_offset [source_offset $trunk]
set slice_branches {}
set trunk_fed {}
foreach entry $::slice_clock_pins {
  lassign $entry inst_name pin_name net_name
  set load [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$load getAvgXY] found x y
  set best $trunk
  set best_offset [expr {$trunk_offset + $insertion + 20.0}]
  foreach net [tree_nets $port_net] {
    if {[net_driver $net] eq "NULL" || $net in $slice_branches || [leaf_distance $net $x $y] > 60.0} {
      continue
    }
    set offset [source_offset $net]
    if {$offset eq ""} {
      continue
    }
    set offset [expr {$offset + $insertion + 20.0}]
    if {($offset <= 0.0 && ($best_offset > 0.0 || $offset > $best_offset)) || ($offset > 0.0 && $best_offset > 0.0 && $offset < $best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  lappend slice_branches [clock_buffer ${inst_name}_clock $best [list $load] [expr {$x / $::dbu - 3.0}] [expr {$y / $::dbu}]]
  if {$best eq $trunk} {
    lappend trunk_fed $inst_name/$pin_name
  }
  puts [format "post_cts: %s fed from %s, expected %+.1f ps from the mean" $inst_name [$best getName] $best_offset]
}

# Remove the trunk when no slice uses it
if {[llength [$trunk getITerms]] == 1} {
  foreach name {slice_clock_middle slice_clock_port} {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "post_cts: slice trunk unused and removed"
}
estimate_parasitics -placement

# Delay the register tree when a slice on the trunk comes late
# The delay goes in at the root, where every register shares it, so it adds no
# variation between registers. Each round adds one buffer while the latest slice
# on the trunk is more than 15 ps late on the average of both corners.
for {set round 0} {$round < 8 && [llength $trunk_fed] > 0} {incr round} {
  set arrivals [measure_mean]
  sta::worst_slack_cmd max
  set late -1e9
  foreach pin $trunk_fed {
    set late [expr {max($late, [slice_offset [get_pins $pin]])}]
  }
  if {$late <= 15.0} {
    break
  }
  clock_buffer clock_root_delay_$round [[lindex $tree_loads 0] getNet] $tree_loads $port_x [expr {$port_y - 3.0}]
  estimate_parasitics -placement
}

# Delay each slice that still comes early
# Each round puts up to four more buffers, about 15 ps each, before every slice
# whose registers are still more than 15 ps early on the average of both corners.
for {set round 0} {$round < 8} {incr round} {
  sta::worst_slack_cmd max
  set inserted 0
  foreach pin $slice_pins {
    set offset [slice_offset [get_pins $pin]]
    if {$offset >= -15.0} {
      continue
    }
    set load [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
    lassign [$load getAvgXY] found x y
    set count [expr {max(1, min(4, int(-$offset / 20.0)))}]
    for {set step 0} {$step < $count} {incr step} {
      clock_buffer [lindex [split $pin /] 0]_clock_delay_${round}_$step [$load getNet] [list $load] \
        [expr {$x / $::dbu - 3.0}] [expr {$y / $::dbu}]
    }
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
set arrivals [measure_mean]

# Find the registers on port paths
set data_inputs [get_ports {req0_valid req0_flit* req1_valid req1_flit* probe0_credit probe1_credit ha_credit}]
set data_outputs [get_ports {req*_credit req*_rsp_credit probe0_valid probe0_flit* probe1_valid probe1_flit* ha_valid ha_flit*}]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[get_pins -quiet -of [get_cells -of [get_property $path endpoint]] -filter "is_clock == 1"]
}
foreach path [find_timing_paths -to $data_outputs -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins {*}[get_pins -quiet -of [get_cells -of [get_property $path startpoint]] -filter "is_clock == 1"]
}
# Order them by name
# Each later edit visits the registers, and the clock gates above them, in this
# order. Sorted as handles, whose text follows memory addresses, the early-gate
# rounds took the gates in another order in each run (run 020 against its rebuild).
set by_name {}
foreach pin $port_pins {
  dict set by_name [get_full_name $pin] $pin
}
set ::port_pins {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend ::port_pins [dict get $by_name $name]
}

# Report the port registers against the mean
# Sign-off holds the registers on port paths to 5% of the period from the mean.
proc report_port_registers {arrivals} {
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    set far 0
    foreach pin $::port_pins {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set offset [expr {[dict get $arrivals $pin $corner] * 1e12 - $::mean($corner)}]
      if {abs($offset) > 35.0} {
        incr far
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "post_cts: %s corner, %d port registers, %d beyond 35 ps of the mean, worst %+.1f ps at %s" \
      $corner [llength $::port_pins] $far $worst $worst_pin]
  }
}
report_port_registers $arrivals

# Average the arrival offset of each leaf net
set ::leaf_offsets {}
dict for {pin corners} $arrivals {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach corner {slow fast} {
    dict lappend ::leaf_offsets [$net getName] [expr {[dict get $corners $corner] * 1e12 - $::mean($corner)}]
  }
}
proc leaf_score {net_name} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach {slow_offset fast_offset} [dict get $::leaf_offsets $net_name] {
    set slow [expr {$slow + $slow_offset}]
    set fast [expr {$fast + $fast_offset}]
    incr count
  }
  return [expr {max(abs($slow / $count), abs($fast / $count))}]
}

# Measure how far a clock pin is from the mean at its worse corner, in ps
proc pin_score {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow] || ![dict exists $arrival clk fast]} {
    return 1e9
  }
  return [expr {max(abs([dict get $arrival clk slow] * 1e12 - $::mean(slow)), \
                    abs([dict get $arrival clk fast] * 1e12 - $::mean(fast)))}]
}

# Bring late clock gates forward
# The registers behind a clock gate share its subtree, and a subtree that comes
# out late as a whole cannot be mended leaf by leaf: a register moved onto the
# gate's own net delays every register below it. A gate whose port registers
# run more than 20 ps late, on the average of both corners, takes its clock
# from the tree net within 150 um whose arrival lies nearest to that much ahead
# of its own clock pin, through a buffer of its own beside that net's driver
# when the net is more than 20 um away.
# Collect the offsets of each clock gate's port registers, by gate name
proc gate_offsets {arrivals} {
  set gates {}
  foreach pin $::port_pins {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set gate [net_driver [branch_root [[sta::sta_to_db_pin $pin] getNet]]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    dict lappend gates [$gate getName] [expr {([dict get $arrivals $pin slow] * 1e12 - $::mean(slow) \
      + [dict get $arrivals $pin fast] * 1e12 - $::mean(fast)) / 2.0}]
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $gates]] {
    dict set sorted $name [dict get $gates $name]
  }
  return $sorted
}
set gates_moved 0
dict for {name offsets} [gate_offsets $arrivals] {
  set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$late <= 20.0} {
    continue
  }
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set own_net [$clock_pin getNet]
  lassign [clock_arrival [get_pins $name/CLK]] slow fast
  set own [expr {($slow - $::mean(slow) + $fast - $::mean(fast)) / 2.0}]
  set target [expr {$own - $late}]
  lassign [$gate getLocation] x y
  set best ""
  foreach net [tree_nets [branch_root $own_net]] {
    set distance [leaf_distance $net $x $y]
    if {[net_driver $net] eq "NULL" || $distance > 150.0} {
      continue
    }
    set offset [source_offset $net]
    if {$offset eq ""} {
      continue
    }
    # A net more than 20 um away feeds the gate through a buffer of its own, about 20 ps
    set expected [expr {$distance > 20.0 ? $offset + 20.0 : $offset}]
    if {$best eq "" || abs($expected - $target) < abs($best_expected - $target)} {
      set best $net
      set best_expected $expected
      set best_distance $distance
    }
  }
  if {$best eq "" || abs($best_expected - $target) >= abs($own - $target) - 10.0} {
    puts [format "post_cts:   gate %s: %d port registers %+.1f ps late, clock pin %+.1f ps, no earlier tree net within 150 um" \
      $name [llength $offsets] $late $own]
    continue
  }
  if {$best_distance > 20.0} {
    lassign [[net_driver $best] getLocation] driver_x driver_y
    clock_buffer ${name}_clock $best [list $clock_pin] [expr {$driver_x / $::dbu}] [expr {$driver_y / $::dbu}]
  } else {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  incr gates_moved
  puts [format "post_cts: clock gate %s, %d port registers %+.1f ps late, clock from %s (%+.1f ps) to %s (%.0f um, %+.1f ps expected, target %+.1f ps)" \
    $name [llength $offsets] $late [$own_net getName] $own [$best getName] $best_distance $best_expected $target]
}
puts "post_cts: $gates_moved clock gates moved to earlier tree nets"
estimate_parasitics -placement
set arrivals [measure_mean]

# Delay early clock gates
# A gate's subtree can also come out early as a whole: the home-agent flit gate's
# 66 port registers ran 45 ps early at SS and 22 ps at FF (run 018), where
# sign-off holds them to 55.6 ps at every corner. Each round puts one more buffer
# beside the gate, before its clock pin, for every gate whose port registers are
# still more than 15 ps early on the average of both corners. A buffer there
# delays every register below the gate alike, so it adds no spread among them.
set gates_delayed {}
for {set round 0} {$round < 6} {incr round} {
  set inserted 0
  dict for {name offsets} [gate_offsets $arrivals] {
    set early [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$early >= -15.0} {
      continue
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    clock_buffer ${name}_clock_delay_$round [$clock_pin getNet] [list $clock_pin] \
      [expr {$x / $::dbu - 3.0}] [expr {$y / $::dbu}]
    dict incr gates_delayed $name
    puts [format "post_cts: clock gate %s, %d port registers %+.1f ps early, one more buffer before its clock pin" \
      $name [llength $offsets] $early]
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
  set arrivals [measure_mean]
}
puts "post_cts: [dict size $gates_delayed] early clock gates delayed"
report_port_registers $arrivals
set ::leaf_offsets {}
dict for {pin corners} $arrivals {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach corner {slow fast} {
    dict lappend ::leaf_offsets [$net getName] [expr {[dict get $corners $corner] * 1e12 - $::mean($corner)}]
  }
}

# Move the port registers that are far from the mean onto a better tree net
# A register more than 35 ps off at either corner joins the leaf within 40 um,
# below the same clock gate or none, whose registers sit closest to the mean on
# average, when that is at least 10 ps nearer. No leaf takes more than eight
# moved registers, so that its own delay stays put. Nets above the leaves are
# not taken: a register moved onto one delays every register below it, and
# such moves took the registers behind one clock gate from 45 to 117 ps late.
set moved 0
set moves {}
set taken {}
foreach pin $::port_pins {
  if {![dict exists $arrivals $pin]} {
    continue
  }
  set own [expr {max(abs([dict get $arrivals $pin slow] * 1e12 - $::mean(slow)), \
                     abs([dict get $arrivals $pin fast] * 1e12 - $::mean(fast)))}]
  if {$own <= 35.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_score [expr {$own - 10.0}]
  foreach leaf [register_leaves [branch_root [$iterm getNet]]] {
    if {![dict exists $::leaf_offsets [$leaf getName]] || [leaf_distance $leaf $x $y] > 40.0} {
      continue
    }
    set drives_buffers 0
    foreach load [$leaf getITerms] {
      if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set drives_buffers 1
      }
    }
    if {$drives_buffers} {
      continue
    }
    set candidates [list $leaf [leaf_score [$leaf getName]]]
    foreach {net score} $candidates {
      if {$score < $best_score && (![dict exists $taken [$net getName]] || [dict get $taken [$net getName]] < 8)} {
        set best $net
        set best_score $score
      }
    }
  }
  if {$best ne ""} {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    dict incr taken [$best getName]
    lappend moves [list $pin $iterm $old_net $best $own $best_score]
    incr moved
  }
}
puts "post_cts: $moved port registers moved to other leaves"
estimate_parasitics -placement
set arrivals [measure_mean]

# Take back the moves that did not pay
# A moved register loads its new net, and so delays it and the registers
# already on it. Each round measures again and returns to its own net every
# moved register that is now no nearer the mean than before its move, and
# every register moved onto a leaf whose port registers now lie beyond 45 ps.
for {set round 0} {$round < 4} {incr round} {
  set kept {}
  set returned 0
  # A leaf whose own port registers now lie beyond 45 ps gives back all that it took
  set overloaded {}
  foreach pin $::port_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $taken [$net getName]] && [pin_score $pin] > 45.0} {
      dict set overloaded [$net getName] 1
    }
  }
  foreach move $moves {
    lassign $move pin iterm old_net new_net own expected
    set now [pin_score $pin]
    puts [format "post_cts:   %s from %s to %s: %.1f ps before, %.1f ps expected, %.1f ps now" \
      [get_full_name $pin] [$old_net getName] [$new_net getName] $own $expected $now]
    if {$now >= $own - 5.0 || [dict exists $overloaded [$new_net getName]]} {
      dict incr taken [$new_net getName] -1
      $iterm disconnect
      $iterm connect $old_net
      incr returned
    } else {
      lappend kept $move
    }
  }
  set moves $kept
  puts "post_cts: round $round, $returned moved port registers returned to their own nets"
  estimate_parasitics -placement
  set arrivals [measure_mean]
  if {$returned == 0} {
    break
  }
}
report_port_registers $arrivals

# Give the port registers that are still late a branch of their own
# A leaf can only be as early as its branch, and a branch that crosses the slice
# column came out over 100 ps late. Each register still more than 35 ps late takes
# the latest tree net within 60 um that runs 30 to 150 ps ahead of the mean, or
# failing that within 150 um, and the registers that share such a net get one
# new buffer from it: beside them, or beside the net's driver when it is more
# than 60 um away, so that the long wire loads only the new buffer. Each round
# adds one more buffer before every branch still more than 15 ps early, for up
# to eight rounds: with four, a branch from the clock port stayed 54 ps early at
# SS (run 018).
set branches {}
set branch_far {}
foreach pin $::port_pins {
  if {![dict exists $arrivals $pin]} {
    continue
  }
  set late [expr {min([dict get $arrivals $pin slow] * 1e12 - $::mean(slow), \
                      [dict get $arrivals $pin fast] * 1e12 - $::mean(fast))}]
  if {$late <= 35.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach radius {60.0 150.0} {
    foreach net [tree_nets [branch_root [$iterm getNet]]] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [leaf_distance $net $x $y] > $radius} {
        continue
      }
      set times [clock_arrival [get_pins -of [get_cells [$driver getName]] -filter "direction == output"]]
      if {$times eq ""} {
        continue
      }
      lassign $times slow fast
      set offset [expr {($slow - $::mean(slow) + $fast - $::mean(fast)) / 2.0}]
      if {$offset >= -150.0 && $offset <= -30.0 && ($best eq "" || $offset > $best_offset)} {
        set best $net
        set best_offset $offset
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best ne ""} {
    dict lappend branches [$best getName] [list $iterm $pin]
    dict set branch_far [$best getName] [expr {[leaf_distance $best $x $y] > 60.0}]
  }
}
set branch_nets {}
set index 0
set late_count 0
dict for {net_name members} $branches {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set load [lindex $member 0]
    lappend loads $load
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads] / $::dbu}]
  set y [expr {$sum_y / [llength $loads] / $::dbu}]
  if {[dict get $branch_far $net_name]} {
    lassign [[net_driver [$block findNet $net_name]] getLocation] x y
    set x [expr {$x / $::dbu}]
    set y [expr {$y / $::dbu}]
  }
  set net [clock_buffer port_clock_$index [$block findNet $net_name] $loads $x $y]
  lappend branch_nets $net $loads [lindex $members 0 1] $x $y
  incr late_count [llength $loads]
  incr index
}
puts "post_cts: [dict size $branches] port register branches for $late_count late registers"
for {set round 0} {$round < 8 && [llength $branch_nets] > 0} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set next {}
  foreach {net loads pin x y} $branch_nets {
    set times [clock_arrival $pin]
    if {$times eq ""} {
      continue
    }
    lassign $times slow fast
    if {($slow - $::mean(slow) + $fast - $::mean(fast)) / 2.0 < -15.0} {
      lappend next [clock_buffer [$net getName]_delay_$round $net $loads $x $y] $loads $pin $x $y
    }
  }
  set branch_nets $next
}
estimate_parasitics -placement
set arrivals [measure_mean]
report_port_registers $arrivals
foreach pin $::port_pins {
  if {![dict exists $arrivals $pin]} {
    continue
  }
  set slow [expr {[dict get $arrivals $pin slow] * 1e12 - $::mean(slow)}]
  set fast [expr {[dict get $arrivals $pin fast] * 1e12 - $::mean(fast)}]
  if {max(abs($slow), abs($fast)) <= 45.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set root [branch_root $net]
  set gate [net_driver $root]
  lassign [[$iterm getInst] getLocation] x y
  puts [format "post_cts:   late %s %+.1f/%+.1f ps, leaf %s (%d pins, driver %.1f um away), root %s by %s, at %.1f %.1f" \
    [get_full_name $pin] $slow $fast [$net getName] [llength [$net getITerms]] [leaf_distance $net $x $y] \
    [$root getName] [expr {$gate eq "NULL" ? "port" : [[$gate getMaster] getName]}] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
report_clock_skew -setup
report_clock_skew -hold

# Restitch the scan chains by clock leaf
source $::env(SCAN_REORDER_TCL)
estimate_parasitics -placement

# Keep the balanced tree for analysis
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

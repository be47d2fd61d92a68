# SRAM input fan-out by pin channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Find the net behind a chain of buffers
proc source_net {net buffers_name} {
  upvar $buffers_name buffers
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    dict set buffers [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}

# Find the pin channels
# Each hard blockage is a channel, and its mouth is its lower edge.
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}

# Collect the shared SRAM inputs by channel
# Placement buffers each SRAM pin on its own, so a pin channel carried up
# to 238 nets for 252 pins and overflowed at its mouth. The write data and
# address are the same for every way.
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(wd_in|addr_in)\[} $name] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set index -1
    for {set channel 0} {$channel < [llength $channels]} {incr channel} {
      set area [lindex $channels $channel]
      if {$x >= [$area xMin] - $dbu && $x <= [$area xMax] + $dbu} {
        set index $channel
      }
    }
    if {$index < 0} {
      error "sram_fanout: [$inst getName]/$name lies in no pin channel"
    }
    dict lappend pins $name [list $index $iterm]
  }
}

# Drive each channel's pins of one input from one buffer at its mouth
# A strong buffer beside the source drives the four mouths, because driven by
# the source gate itself the mouth buffers saw 160 ps edges.
set driver_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set buffers {}
set added 0
dict for {name entries} $pins {
  set sources {}
  foreach entry $entries {
    dict set sources [source_net [[lindex $entry 1] getNet] buffers] 1
  }
  if {[dict size $sources] != 1} {
    puts "sram_fanout: $name has [dict size $sources] sources, left as placed"
    continue
  }
  set source [lindex [dict keys $sources] 0]
  set label [string map {[ _ ] {}} $name]

  # Add the driver beside the source
  set origin [list [expr {([[lindex $channels 0] xMin] + [[lindex $channels end] xMax]) / 2}] \
    [[lindex $channels 0] yMin]]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set origin [[$iterm getInst] getLocation]
    }
  }
  set driver [odb::dbInst_create $block $driver_master sram_${label}_driver]
  $driver setLocation {*}$origin
  $driver setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block sram_${label}_trunk]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $trunk
  incr added

  # Add a buffer at each mouth
  for {set channel 0} {$channel < [llength $channels]} {incr channel} {
    set area [lindex $channels $channel]
    set buffer [odb::dbInst_create $block $master sram_${label}_mouth$channel]
    $buffer setLocation [expr {([$area xMin] + [$area xMax]) / 2}] [expr {[$area yMin] - round(3.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_${label}_$channel]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      lassign $entry index iterm
      if {$index == $channel} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr added
  }
}

# Remove the placement buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset buffers $name
      incr removed
      set again 1
    }
  }
}
global_connect
puts "sram_fanout: $added buffers added, $removed placement buffers removed"

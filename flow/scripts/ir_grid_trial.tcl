# Static drop of the routed top with its upper grid rebuilt, for trials of the grid
# This is the project's own analysis with OpenROAD's analyze_power_grid, not sign-off.
# It gave the figures of run 016's drop tables. Environment:
#   ODB        routed top database (a copy: nothing is written)
#   POWER_TSV  per-instance power, a table of instance, cell, internal, switching,
#              leakage and total watts, such as sign-off's power report writes
#   NET        VDD or VSS; REBUILD 1 rebuilds the grid by the top's grid script
#              with W7/P7, W8/P8, W9/P9 (width and pitch in um), 0 keeps it
#   PAD_PITCH  pad pitch in um; 16 um pads feed the M9 strap under them at five
#              points 3 um apart, VSS pads half a pitch east and north of VDD's
#   OHMS       optional list of layer and sheet resistance, to take layers as ideal
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set w8 $::env(W8); set p8 $::env(P8); set w9 $::env(W9); set p9 $::env(P9)
set pad_pitch $::env(PAD_PITCH)

# Rebuild the grid with the trial's upper straps
# The top's own grid script builds it, with PDN_UPPER_TRIAL in place of its
# upper straps' widths and pitches.
if {$::env(REBUILD)} {
  foreach n {VDD VSS} { foreach sw [[$block findNet $n] getSWires] { odb::dbSWire_destroy $sw } }
  set ::env(PDN_UPPER_TRIAL) [list M7 [list $::env(W7) $::env(P7)] M8 [list $w8 $p8] M9 [list $w9 $p9]]
  source [file join [file dirname [info script]] .. snoop_filter pdn.tcl]
  pdngen
}

# The kit's sheet resistances, as the extraction rules give them
set ohms_list {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
if {[info exists ::env(OHMS)]} { set ohms_list $::env(OHMS) }
foreach {layer ohms} $ohms_list {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power from a workload report, the slices and queue SRAMs at their stated figures
set f [open $::env(POWER_TSV)]
gets $f
set watts [dict create]
while {[gets $f line] >= 0} { lassign [split $line "\t"] name cell i s l t; dict set watts $name $t }
close $f
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "sf_slice"} { set p 0.04702 } elseif {$master eq "fakeregfile_64x64"} { set p 0.00647 } elseif {[dict exists $watts $name]} { set p [dict get $watts $name] } else { continue }
  psm::set_inst_power $inst [sta::cmd_scene] $p
}

# Feed the net at 16 um pads on a grid, five points 3 um apart on the M9 strap under each pad
set net_name $::env(NET)
set net [$block findNet $net_name]
foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
set straps {}
foreach sw [$net getSWires] { foreach s [$sw getWires] {
  if {![$s isVia] && [[$s getTechLayer] getName] eq "M9"} { lappend straps [list [expr {([$s xMin]+[$s xMax])/2}] [$s yMin] [$s yMax] [expr {[$s xMax]-[$s xMin]}]] }
} }
set die [$block getDieArea]
set first [lindex [lsort -integer -index 0 $straps] 0 0]
set port [odb::dbBTerm_create $net exp_source]
set pin [odb::dbBPin_create $port]
set n 0
set shift [expr {$net_name eq "VSS" ? int($pad_pitch*$dbu/2) : 0}]
for {set x [expr {$first + $shift}]} {$x + 8*$dbu <= [$die xMax]} {set x [expr {$x + int($pad_pitch*$dbu)}]} {
  for {set y [expr {int($pad_pitch*$dbu/2) + $shift}]} {$y + 8*$dbu <= [$die yMax]} {set y [expr {$y + int($pad_pitch*$dbu)}]} {
    foreach st $straps { lassign $st c lo hi w
      if {abs($c - $x) > 8*$dbu} continue
      for {set o -6} {$o <= 6} {incr o 3} { set py [expr {$y + $o*int($dbu)}]
        if {$py >= $lo && $py <= $hi} { odb::dbBox_create $pin [$tech findLayer M9] [expr {$c - $w/2}] [expr {$py - int(0.8*$dbu)}] [expr {$c + $w/2}] [expr {$py + int(0.8*$dbu)}]; incr n } } } } }
$pin setPlacementStatus FIRM
puts "exp: $n feed points, M8 $w8/$p8, M9 $w9/$p9, pads $pad_pitch"
analyze_power_grid -net $net_name

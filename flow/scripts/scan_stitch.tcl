# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# Cut the flops into chains by height
# Each chain takes an equal share of flops from one horizontal stripe, runs east
# through the lower half of the stripe and back west through the upper half, so
# that both of its ends lie near the scan ports on the west edge.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 2 $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set outbound [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set inbound [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order [concat $outbound $inbound]

  # Start at the scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # Link each flop's SI to the previous QN
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already chained"
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # End at the scan output
  # The RTL ties scan_out low, through a tie cell and the buffer that synthesis
  # puts before a port. Both go once the port leaves them without a load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set dead [$port getNet]
  $port disconnect
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0
         && [llength [$dead getITerms]] == 1} {
    set driver [lindex [$dead getITerms] 0]
    set cell [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF|INV)} [[$cell getMaster] getName]]} {
      break
    }
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $dead
    set dead $input
  }
  $port connect $net
  set longest [expr {max($longest, [llength $order])}]
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
puts "scan_stitch: $total flops in $chains chains, longest $longest"

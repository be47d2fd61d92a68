# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Replace every flop by its scan twin
# SDFH keeps the D, CLK and QN pins of DFFHQN at the same drive, and its QN
# inverts SI, so the chains invert from flop to flop. odb swaps only masters
# with equal pins, so the twin is a new instance under the old name.
set swapped 0
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan_replace: no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend stray "[$inst getName] ($master)"
  }
}

# Refuse storage that the chains can't reach
if {[llength $stray] > 0} {
  error "scan_replace: [llength $stray] registers without a scan twin: [lrange $stray 0 9]"
}
puts "scan_replace: $swapped flops replaced, SE on [$enable_net getName]"

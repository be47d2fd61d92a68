# Flat timing of the top with its slices

set corner $::env(CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat: $corner corner, [expr {$::env(TOP_SPEF) eq "" ? "no parasitics, ideal clocks" : "extracted parasitics, propagated clocks"}]"

# Read the kit's Liberty for this corner and the SRAM views
# The kit's SIMPLE libraries carry timing groups on output ports, which the timer skips.
suppress_msg 1212
set kit_corner [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set files [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2\[0-2\]*.lib*]]
    if {[llength $files] == 0} {
      error "no $group $flavour $kit_corner Liberty in $libs"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeregfile_64x64.lib

# Link the top with the slices' netlist in place of their abstract
puts "flat: reading $::env(SLICE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design snoop_filter
puts "flat: [llength [get_cells -hierarchical *]] instances"

# Annotate the top and every slice copy, and count the drivers left without parasitics
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set ::clock_tree_built 1
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }

  # Count the drivers whose loads lack parasitics
  # A driver without loads (a dummy clock load, an unused SRAM output) has no wire to extract.
  set unannotated 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      puts "flat: $line"
      if {$section eq "partial"} {
        incr unannotated $count
      }
      continue
    }
    if {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
      }
      if {[llength $driver] == 0 || [llength [get_fanout -from $driver -pin_levels 1]] > 1} {
        incr unannotated
      }
    }
  }
  if {$section eq ""} {
    error "the parasitic annotation report could not be read"
  }
  puts "flat: $unannotated drivers with loads lack parasitics"
}

# Read the top's constraints in functional mode
set ::env(SIGNOFF_MODE) func
cd $root
read_sdc $::env(SDC)
if {$::env(TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# Report the totals
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat: %s setup WNS %.2f ps, TNS %.2f ps" $corner $setup_wns $setup_tns]
puts [format "flat: %s hold WNS %.2f ps, TNS %.2f ps" $corner $hold_wns $hold_tns]

# Report the worst paths across a slice boundary
set boundary {}
foreach slice $slices {
  set boundary [concat $boundary [get_pins $slice/*]]
}
foreach {check kind} {max setup min hold} {
  puts "flat: worst $kind paths across a slice boundary"
  report_checks -path_delay $check -through $boundary -group_path_count 8 -endpoint_path_count 1 -format end
  report_checks -path_delay $check -through $boundary -format full_clock_expanded -fields {fanout} -digits 2
}

# Give this corner's verdict
set figure [format "%s setup WNS %.2f ps, hold WNS %.2f ps, limit 0" $corner $setup_wns $hold_wns]
if {[info exists unannotated] && $unannotated > 0} {
  puts "flat: FAIL $figure, but $unannotated drivers with loads lack parasitics"
  exit 1
}
if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  puts "flat: FAIL $figure"
  exit 1
}
puts "flat: PASS $figure"

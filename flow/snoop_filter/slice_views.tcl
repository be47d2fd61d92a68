# Slice abstract for the top

set root [file normalize [file dirname [info script]]/../..]
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the placed slice
puts "slice_views: $corner view from $::env(SLICE_ODB)"
read_db $::env(SLICE_ODB)

# Read the corner's libraries, one corner a session
# With several corners loaded, every view takes the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the slice constraints without their port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the slice look faster to hold at the top.
set source [open $root/constraints/sf_slice.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
file mkdir $views
set copy [open $views/sf_slice_$corner.sdc w]
puts $copy $text
close $copy
set stage [lindex [regexp -inline {/([0-9])_[^/]*\.odb$} $::env(SLICE_ODB)] 1]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $views/sf_slice_$corner.sdc

# Take the routed parasitics, or estimate them from placement
set spef [file rootname $::env(SLICE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Write the views
# The model takes the clock's source latency as zero, so the top sees the tree's insertion only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sf_slice_$corner $views/sf_slice_$corner.lib

# Zero the clock tree of a slice without one
# Before its clock tree the slice's clock pin drives the raw clock net, which the model
# states as 1.3 ns of tree path. Under an ideal clock at the top OpenSTA takes that from
# every output arc, so the outputs would arrive before the clock edge.
if {$stage < 4} {
  set model [open $views/sf_slice_$corner.lib]
  set text [read $model]
  close $model
  set tree {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  if {[regsub $tree $text {\10.00000\20.00000} text] != 1} {
    error "slice_views: no clock tree path in the $corner model"
  }
  set model [open $views/sf_slice_$corner.lib w]
  puts -nonewline $model $text
  close $model
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sf_slice.lef
}
puts "slice_views: wrote $views/sf_slice_$corner.lib"

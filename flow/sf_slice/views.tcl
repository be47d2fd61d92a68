# Slice hand-off views

set corner $::env(CORNER)
set views $::env(VIEWS)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner's libraries
# With several corners loaded, every view takes the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the routed slice and its extracted parasitics
puts "views: $corner view from $results/6_final.odb"
read_db $results/6_final.odb

# Read the constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the slice look 25 ps faster to hold at the top.
set source [open $::env(REPO_ROOT)/constraints/sf_slice.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
set model_sdc $::env(MODEL_SDC)
set copy [open $model_sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model
# The model takes the clock's source latency as zero, so the top sees the
# tree's insertion only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sf_slice_$corner $views/sf_slice_$corner.lib
puts "views: wrote $views/sf_slice_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sf_slice.lef
  puts "views: wrote $views/sf_slice.lef"
}

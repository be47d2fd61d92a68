# Hand-off views of one level

set level $::env(LEVEL)
set kind $::env(VIEW)
set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner's libraries
# With several corners loaded, every view takes the slow clock-to-output.
set corner slow
if {$kind eq "lib"} {
  set corner $::env(CORNER)
}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
if {$level eq "top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $::env(SLICE_VIEWS)/sf_slice_$corner.lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Read the routed level
puts "views: $name $kind from $::env(ODB)"
read_db $::env(ODB)
set ::clock_tree_built 1

# Write the constraints of one mode as plain SDC
if {$kind eq "sdc"} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${name}_$::env(MODE).sdc
  puts "views: wrote $out/${name}_$::env(MODE).sdc"
  exit
}

# Write the abstract
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  puts "views: wrote $out/$name.lef"
  exit
}

# Read the functional constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc, which
# would make the level look 25 ps faster to hold.
set ::env(SIGNOFF_MODE) func
set source [open $::env(SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
set model_sdc $out/${name}_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy $text
close $copy
read_sdc $model_sdc
file delete $model_sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
# The model takes the clock's source latency as zero, so a user sees the
# tree's insertion only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
puts "views: wrote $out/${name}_$corner.lib"

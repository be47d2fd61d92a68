# Hierarchical synthesis of the top

yosys -import

proc progress { text } {
  puts "unit_cells: $text"
  flush stdout
}

set top $::env(UNIT_TOP)
set out $::env(UNIT_CELLS_DIR)

set lib_args {}
foreach lib $::env(UNIT_LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(UNIT_DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Read the cells, the queue macro and the slice
progress "reading [llength $::env(UNIT_LIB_FILES)] Liberty files"
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(UNIT_LIB_FILES)
read_liberty -overwrite -setattr liberty_cell \
  -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(UNIT_LIB_FILES)

# Write the cell areas
set library_cells [tee -q -s result.string select -list-mod =A:liberty_cell]
set area_file [open $out/cell_area.txt w]
foreach cell $library_cells {
  if { [rtlil::has_attr -mod $cell area] } {
    puts $area_file "$cell [rtlil::get_attr -mod -string $cell area]"
  }
}
close $area_file

# Read the RTL
# Every Liberty cell is blackboxed, as in the flow, so sf_slice and the
# queue macro come from their views and not from any RTL of the same name.
progress "reading [llength $::env(UNIT_VERILOG_FILES)] RTL files"
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach cell $library_cells {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(UNIT_VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Synthesize without flattening
progress "coarse synthesis"
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -run :fine {*}$synth_args
progress "fine synthesis"
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches and flops
progress "mapping flops"
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_$::env(UNIT_VT_TAG).v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Map logic
# abc runs once per module here, so it buffers and sizes each module on its
# own, without the cross-boundary optimization of the flow's flat run.
progress "mapping logic with abc, module by module"
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$::env(UNIT_VT_TAG)"
puts $constraints "set_load $::env(UNIT_ABC_LOAD)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(UNIT_CLOCK_PERIOD)
splitnets
opt_clean -purge

# Tie off constants and buffer the top's feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(UNIT_VT_TAG) H \
  -locell TIELOx1_ASAP7_75t_$::env(UNIT_VT_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(UNIT_VT_TAG) A Y $top

# Report and write the netlist
check -assert -mapped
tee -q -o $out/stat.txt stat -top $top {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/${top}_units.v
progress "netlist written"

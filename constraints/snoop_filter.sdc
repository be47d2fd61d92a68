# Snoop filter top constraints

# Mode
# The flow builds one database for both modes, so without a sign-off mode it times the
# functional clocks with scan_en and test_mode left free and shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set clk_period 1111
if {$mode eq "shift"} {
  set clk_period 10000
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Keep the reset synchronizers in the path in functional mode
  set_case_analysis 0 [get_ports test_mode]
  # Hold the scan inputs low in functional mode, where no flop takes them
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$mode eq "shift"} {
  # Hold scan shift on in shift mode
  set_case_analysis 1 [get_ports scan_en]
  # Bypass the reset synchronizers in shift mode
  set_case_analysis 1 [get_ports test_mode]
}

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Typical-only memory views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
# The slice memories are seen only when the slices are read flat
if {[llength [get_lib_cells -quiet */fakeram_256x64]] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Budgets
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
if {$mode eq "shift"} {
  set request_in [expr {$clk_period / 2}]
  set request_out [expr {$clk_period / 2}]
  set probe_in [expr {$clk_period / 2}]
  set probe_out [expr {$clk_period / 2}]
  set home_agent [expr {$clk_period / 2}]
} else {
  set request_in 500
  set request_out 500
  set probe_in 500
  set probe_out 500
  set home_agent 400
}
set apb_budget [expr {$pclk_period / 2}]

# Scan ports
# Outside shift the scan ports carry no data, so they are held to the cycle alone.
set test_budget 0
if {$mode eq "shift"} {
  set test_budget [expr {$clk_period / 2}]
}

# Next stepping
# The second stepping raises the request input delay to 610 ps and the probe output delay to
# 560 ps without a new layout, so the flow repairs against those figures to keep the slack.
if {$mode eq "flow"} {
  set request_in 610
  set probe_out 560
}

# Request links
set request_inputs [get_ports {req0_valid req0_flit* req1_valid req1_flit*}]
set request_outputs [get_ports {req0_credit req0_rsp_credit req1_credit req1_rsp_credit}]
set_input_delay {*}$clk_edge -max $request_in $request_inputs
set_input_delay {*}$clk_edge -min 0 $request_inputs
set_output_delay {*}$clk_edge -max $request_out $request_outputs
set_output_delay {*}$clk_edge -min 0 $request_outputs

# Probe channels
set probe_inputs [get_ports {probe0_credit probe1_credit}]
set probe_outputs [get_ports {probe0_valid probe0_flit* probe1_valid probe1_flit*}]
set_input_delay {*}$clk_edge -max $probe_in $probe_inputs
set_input_delay {*}$clk_edge -min 0 $probe_inputs
set_output_delay {*}$clk_edge -max $probe_out $probe_outputs
set_output_delay {*}$clk_edge -min 0 $probe_outputs

# Home-agent channel
set_input_delay {*}$clk_edge -max $home_agent [get_ports ha_credit]
set_input_delay {*}$clk_edge -min 0 [get_ports ha_credit]
set_output_delay {*}$clk_edge -max $home_agent [get_ports {ha_valid ha_flit*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {ha_valid ha_flit*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Test ports
# The flow's own mode runs the functional clock with the test controls free. Their setup
# at 1.111 ns is no real path (func holds them constant, shift runs at 10 ns), so that mode
# keeps only their hold check.
if {$mode ne "flow"} {
  set_input_delay {*}$clk_edge -max $test_budget [get_ports {scan_en test_mode}]
}
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode}]
# The last chain holds the pclk flops, so its ports count from pclk.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$mode ne "func"} {
  set_input_delay {*}$clk_edge -max $test_budget $clk_scan_in
  set_input_delay {*}$clk_edge -min 0 $clk_scan_in
  set_output_delay {*}$clk_edge -max $test_budget $clk_scan_out
  set_output_delay {*}$clk_edge -min 0 $clk_scan_out
  set_input_delay {*}$pclk_edge -max $test_budget [get_ports "scan_in\[$pclk_chain\]"]
  set_input_delay {*}$pclk_edge -min 0 [get_ports "scan_in\[$pclk_chain\]"]
  set_output_delay {*}$pclk_edge -max $test_budget [get_ports "scan_out\[$pclk_chain\]"]
  set_output_delay {*}$pclk_edge -min 0 [get_ports "scan_out\[$pclk_chain\]"]
  # The flow's own mode also keeps the functional one-cycle bound below, which is
  # the tighter one. Without it the flow never saw that bound, and a chain output
  # that crosses the die missed it by 31 ps at sign-off (run 011).
  if {$mode eq "flow" && [llength [get_cells -quiet scan_out_buffer_*]] > 0} {
    set_max_delay $clk_period -to [get_ports scan_out*]
  }
} else {
  # Find the stitched chain outputs
  # Before the chains are stitched the scan outputs are tied low and have no
  # path; the stitcher drives each chain output through its own port buffer.
  set chain_outputs {}
  if {[llength [get_cells -quiet scan_out_buffer_*]] > 0} {
    set chain_outputs [get_ports scan_out*]
  }
  if {[llength $chain_outputs] > 0} {
    # In functional mode the scan outputs show the last flop of each chain to nobody, so
    # they keep only a one-cycle bound and no budget or hold check.
    set_max_delay $clk_period -to $chain_outputs
    # No hold check on the scan outputs in functional mode, as above
    set_false_path -hold -to $chain_outputs
  }
}

# Asynchronous resets
# rst_n and presetn are asynchronous and meet two-flop synchronizers, so their wires are bounded
# to one clk period and no hold check applies.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# No hold check on the asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# Configuration, error counts and STATUS cross between clk and pclk through request and
# acknowledge handshakes whose data is stable for at least two cycles of the receiving clock
# before its synchronized request arrives, so each crossing wire is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# No hold check on the pclk to clk crossing, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clk to pclk crossing is bounded in the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# No hold check on the clk to pclk crossing, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

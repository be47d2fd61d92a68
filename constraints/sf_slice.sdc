# Slice partition constraints

# Select the mode
# Without SIGNOFF_MODE the flow times the functional clock and leaves scan_en
# free, so that hold repair also sees the scan shift paths. Sign-off reads func
# and shift.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

switch -- $mode {
  func -
  flow {
    set period 1111
  }
  shift {
    set period 10000
  }
  default {
    error "sf_slice.sdc: unknown mode $mode"
  }
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold scan_en per mode
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Every flop shifts and every clock gate is open in scan shift.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# In func the T1 register of the top drives each input through about 280 um of
# repeated wire, and each output crosses a similar wire to the T2 register, so
# the top keeps 60% of the cycle on both sides and the slice gets 444 ps between
# its pin and its own edge register. In shift every port gets half the period.
# A minimum of zero asks nothing of the top's wires, so the slice closes hold at
# its pins on its own.
if {$mode eq "shift"} {
  set input_budget [expr {0.5 * $period}]
  set output_budget [expr {0.5 * $period}]
} else {
  set input_budget [expr {0.6 * $period}]
  set output_budget [expr {0.6 * $period}]
}

# Request, configuration, reset and scan inputs
# The flow gives scan_en no delay, so its paths stay unconstrained there. Both
# sign-off modes hold it constant, and the flow would otherwise repair paths
# from it that no mode has.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode ne "flow" || [get_full_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Lookup, status and scan outputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Clock too fast for the stand-in's slice input paths

create_clock -name clk -period 50 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data*]
set_output_delay 0 -clock clk [get_ports result*]

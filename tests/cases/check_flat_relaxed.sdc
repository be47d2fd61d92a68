# Clock that the stand-in meets easily

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports data*]
set_output_delay 0 -clock clk [get_ports result*]

# Flat timing case, functional mode
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 400 [get_ports din]
set_input_delay -clock clk -min 150 [get_ports din]
set_output_delay -clock clk -max 400 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]

# Port skew case, functional mode
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 400 [get_ports din]
set_output_delay -clock clk 400 [get_ports dout]

# Top level, scan shift mode

# Shift clocks
# Both clocks shift at 10 ns with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 57 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
set_clock_uncertainty -setup 57 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history macros have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The pipe's timing views carry one clock-to-output table an arc, the longest path at the view's corner:
# write_timing_model merges the shortest into it. On r38's pipe at FF, cand_tag[15] read 247.2 ps on the
# longest path and 236.3 on the shortest (both underated), so with the early derate above the top read
# that output's hold 10 to 18 ps later than flat timing of both netlists did (-5.5 ps flat, +12.5 ps at the
# top). 0.90 on the views' arcs takes the view's 249 ps back to the flat 224.5. Held only where a view is
# read: flat timing reads the pipes' netlists, which carry their own derate.
if {[llength [get_lib_cells -quiet */ccs_pipe]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */ccs_pipe]
}

# Scan enable held high so that every flop shifts from SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port groups
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_in[48]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq scan_out[48]}]
set core_inputs [get_ports {rst_n desc* time_base* scan_en}]
set core_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

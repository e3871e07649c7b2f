# Pipe partition, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring and vote macros have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Scan enable held low so that the scan flops capture D and the clock gates follow their enables. The flow's
# sessions (flow/platform.tcl sets ::flow_session) leave it free and take its setup paths out: repair_design
# leaves a net held at a constant by case analysis unrepaired, while sign-off's electrical check reads its
# slew (r48's top missed on one scan-enable load, 321 ps at FF against 320). Sign-off holds it at 0 here and
# at 1 in shift mode, so no path from it is timed there; the flow's false path changes only what the flow
# repairs. Hold from it stays timed in the flow, so that its SE pins stay constrained endpoints
# (flow/gplace.tcl's check_setup).
if {[info exists ::flow_session]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports {rst_n scan_en scan_in* desc_* time_base* floor_count* cand_grant cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# The timing views are written without the clock's driver, which write_timing_model would add to every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptors come from the top's port buffers under the pipe
set_input_delay {*}$outside -max 450 [get_ports desc_*]
set_input_delay {*}$outside -min 0 [get_ports desc_*]

# Top flops across the row
set from_top [get_ports {rst_n scan_en scan_in* time_base* floor_count* cand_grant cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 500 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Top level, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# axi_clk is clk divided by two outside the block, with rising edges aligned, so it is a primary clock in phase with clk.
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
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

# Scan enable held low so that the scan flops capture D and the clock gates follow their enables. The flow's
# sessions (flow/platform.tcl sets ::flow_session) leave it free and take its setup paths out: repair_design
# leaves a net held at a constant by case analysis unrepaired, while sign-off's electrical check reads its
# slew. r48's top missed on one scan-enable load, u_snapshot.u_shadow_gate.u_icg/SE at 321 ps at FF against
# 320, on a 64-load net that no ECO round changed. Sign-off holds it at 0 here and at 1 in shift mode, so no
# path from it is timed there; the flow's false path changes only what the flow repairs. Hold from it stays
# timed in the flow, so that its SE pins stay constrained endpoints (flow/gplace.tcl's check_setup).
if {[info exists ::flow_session]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk rst_n desc* time_base* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Descriptors from the traffic manager
set_input_delay {*}$core_outside -max 400 [get_ports desc*]
set_input_delay {*}$core_outside -min 0 [get_ports desc*]

# Time base
set_input_delay {*}$core_outside -max 470 [get_ports time_base*]
set_input_delay {*}$core_outside -min 0 [get_ports time_base*]

# Core reset
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# AXI4-Lite slave and its reset
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Interrupt
set_output_delay {*}$axi_outside -max 850 [get_ports irq]
set_output_delay {*}$axi_outside -min 0 [get_ports irq]

# Scan chains on clk
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan chain 48 on axi_clk
set_input_delay {*}$axi_outside -max 400 [get_ports {scan_in[48]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$axi_outside -max 400 [get_ports {scan_out[48]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[48]}]

# The scan inputs carry no data in this mode: with scan_en at 0 every scan flop's multiplexer selects D, and
# checks/flat_timing.tcl shows in this mode that each scan input reaches only SI pins of scan flops whose SE
# is at 0. Their paths are timed in shift mode; for sign-off they are held at a constant in place of a false
# path, which would leave the chains' first SI pins unconstrained. The ports lie at the north east and pipe 0
# at the west, so in r38 scan_in[0] reached u_pipe0 at 1,350 ps against 1,320 (flat timing at SS).
# The flow's sessions (flow/platform.tcl sets ::flow_session) take only their setup paths out, for the same
# reason: held at a constant, the ports got no port buffer (buffer_ports skips them) and their nets no slew
# repair, and r41's top failed sign-off's electrical check on 9 to 13 SI pins (up to 1.156 ns of slew at SS)
# and its port_buffers item on 40 scan inputs. Hold, which shift mode needs from the same wires, stays timed.
if {[info exists ::flow_session]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
} else {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

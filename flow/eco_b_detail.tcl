# Detailed route of a metal-only ECO, on the edited database whose touched nets have global routes only
#
# On r33's pipe the incremental route of revision B's five nets stopped at once with DRT-1231 on the SE pins
# of untouched registers (u_intake.g_threshold[53].value[6]_reg). Revision A's ECO met the same error and
# routed every net again, which revision B's goal on rerouted nets does not allow. Here each try drops the
# wires of the nets on the pins that the tries before could not reach (ACCESS_LOGS, their logs), so that the
# router lays those nets again on their kept global routes.
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]
set max_layer $::env(MAX_LAYER)
set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne "" ? $::env(CLOCK_MIN_LAYER) : "M5"}]
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer

source [file dirname [info script]]/access_nets.tcl
set dropped [drop_unreachable_nets $block eco_b]
puts "eco_b: [llength $dropped] more nets routed again for pin access"

set end_iter [expr {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" ? [list -droute_end_iter $::env(DRT_END_ITER)] : {}}]
detailed_route -output_drc $::env(OUT_DIR)/eco_b_drc.rpt -verbose 1 {*}$end_iter
puts "eco_b: detailed route left [detailed_route_num_drvs] violations"
write_db $::env(OUT_DB)
puts "eco_b: wrote $::env(OUT_DB)"

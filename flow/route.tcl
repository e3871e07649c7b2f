# Routing
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
set max_layer $::env(MAX_LAYER)

# Signal and clock layers, with the stock ASAP7 capacity margin
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Route globally. The router stops with an error while any overflow is left.
if {[catch {global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/congestion.rpt} message]} {
  write_db $out_dir/8_groute_failed.odb
  error "route: global route left overflow ($message), see $out_dir/congestion.rpt"
}
puts "route: global route has no overflow"

# Judge timing on the global routes
proc report_slack {label} {
  puts [format "route: %s, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
    [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
}
estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes' parasitics, then route globally again. The incremental router stops
# with GRT-0228 (an edge usage of 65535) during repair on this design, so the whole design is rerouted.
if {[worst_slack -corner ss -max] < 0 || [worst_slack -corner ff -min] < 0 || [worst_slack -corner ss -min] < 0} {
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 50
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/congestion_repair.rpt} message]} {
    write_db $out_dir/8_groute_failed.odb
    error "route: global route after repair left overflow ($message)"
  }
  puts "route: global route after repair has no overflow"
  estimate_parasitics -global_routing
  report_slack "global route after repair"
}
if {[worst_slack -corner ss -max] < -$::env(SETUP_STOP)} {
  write_db $out_dir/8_groute_failed.odb
  error "route: setup WNS [worst_slack -corner ss -max] ps at global route, too far from closure to route in detail"
}
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/groute_timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $out_dir/groute_timing.rpt

# ASAP7's technology LEF has no antenna rules and the library no diode, so check only
check_antennas -report_file $out_dir/antenna_groute.rpt
write_db $out_dir/8_groute.odb

# Route in detail
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_layer \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route left $violations violations"
check_antennas -report_file $out_dir/antenna_route.rpt

write_db $::env(OUT_DB)
puts "route: wrote $::env(OUT_DB)"

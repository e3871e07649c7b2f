# Detailed route of a timing ECO
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
set max_layer $::env(MAX_LAYER)

set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne "" ? $::env(CLOCK_MIN_LAYER) : "M5"}]
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer

# Drop every wire for a full route on the kept global routes.
# In r26 and r29 the incremental route of the pipe's first round stopped in its third pass with DRT-1231
# on the scan-in pin of an untouched register (band_rates[96]_reg), whose neighbourhood the ECO had not
# changed. A second detailed_route in the same session then stalled at the first one's violation count, so
# the full route runs in a session of its own, with the clock wires dropped too, as in the routing stage.
if {$::env(ECO_ROUTE) eq "full"} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco: full route, $dropped nets' wires dropped, routed again on their global routes"
} else {
  # A try that stopped on DRT-1231 names a pin of an untouched net that the router could not reach. As
  # revision B's detailed route does (flow/eco_b_detail.tcl), each try drops the wires of the nets on the
  # pins that the tries before could not reach (ACCESS_LOGS, their logs), so that the router lays them again
  # on their kept global routes.
  source [file dirname [info script]]/access_nets.tcl
  set access_dropped [drop_unreachable_nets $block eco]
  puts "eco: incremental route of the dropped nets, [llength $access_dropped] more for pin access"
}

# Route in detail
set end_iter [expr {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" ? [list -droute_end_iter $::env(DRT_END_ITER)] : {}}]
detailed_route -output_drc $out_dir/${stage}_drc.rpt -verbose 1 {*}$end_iter
puts "eco: detailed route left [detailed_route_num_drvs] violations"

# Fill again and check
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(OUT_DB)

# Time on the extracted routes
extract_routed $out_dir/${stage}.spef
puts [format "eco: after the ECO, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
  [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/${stage}_timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out_dir/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/${stage}_timing.rpt
puts "eco: wrote $::env(OUT_DB)"

# Routing
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)

# Mirror cells for wire length on the database as loaded, where the result repeats (flow/cts.tcl)
optimize_mirroring
if {![info exists ::env(SETUP_MARGIN)] || $::env(SETUP_MARGIN) eq ""} {
  set ::env(SETUP_MARGIN) 0
}
set max_layer $::env(MAX_LAYER)

# A gated net that drives only registers inside a box of at most CLOCK_LOCAL_UM um (half perimeter) is left
# to the signal layers: a register-array block (flow/array_place.tcl) puts a gate and its 20 registers inside
# 4.3 um, where via stacks up to the clock layers from all 21 pins would only crowd the block.
if {![info exists ::env(CLOCK_LOCAL_UM)] || $::env(CLOCK_LOCAL_UM) eq ""} {
  set ::env(CLOCK_LOCAL_UM) 0
}
proc local_gated_net {net} {
  if {$::env(CLOCK_LOCAL_UM) <= 0} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {[$term isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
      return 0
    }
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [expr {$span <= $::env(CLOCK_LOCAL_UM)}]
}

# Mark the whole clock network, hand-built spines, delay chains and gated nets too, so that it is routed as clock
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk axi_clk} {
    set term [$block findBTerm $port]
    if {$term ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
  set marked 0
  set local 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getSigType] eq "CLOCK" && [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    $net setSigType CLOCK
    incr marked
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[local_gated_net $gated]} {
          $gated setSigType SIGNAL
          incr local
        } else {
          lappend pending $gated
        }
      }
    }
  }
  puts "route: $marked nets marked as clock, $local gated nets of at most $::env(CLOCK_LOCAL_UM) um left to the signal layers"
}
mark_clock_nets

# Signal layers, and the clock on the low-resistance layers from M5 up (CLOCK_MIN_LAYER), with one capacity
# margin for all. On M2 and M3 the global routes gave clock wires of over 200 ps at the top.
set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne "" ? $::env(CLOCK_MIN_LAYER) : "M5"}]
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment M2-$max_layer $adjustment

# Keep more of M2 and M3 free (GRT_LAYER_ADJUSTMENTS, such as "M2:0.45,M3:0.35"). With one margin on every
# layer the pipe's global routes filled M3 to 63% while M4 and M6 stayed under 30%, and its first detailed
# route pass left 38,266 violations, most of them on M2 and M3.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach entry [split $::env(GRT_LAYER_ADJUSTMENTS) ", "] {
    if {$entry eq ""} {
      continue
    }
    lassign [split $entry :] layer value
    set_global_routing_layer_adjustment $layer $value
    puts "route: global route adjustment $value on $layer"
  }
}

# Layer assignment by resistance (GRT_RESISTANCE_AWARE=1): the router puts the nets on timing-critical
# paths on the low-resistance layers. On r36's placed and clocked layouts the global routes read setup at
# -59.1 ps (pipe) and -56.0 ps (top) at SS before repair with it, against -100.5 and -98.9 ps without, where
# the pipe's I1 compare ran on M2 and M3 while M6 was 5% used.
set ::resistance_aware [expr {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE) eq "1" ? "-resistance_aware" : ""}]

# A database that already holds its global routes (SKIP_GLOBAL=1) goes straight to detailed routing
set skip_global [expr {[info exists ::env(SKIP_GLOBAL)] && $::env(SKIP_GLOBAL)}]
if {!$skip_global} {
  # Route globally. The router stops with an error while any overflow is left.
  if {[catch {global_route -congestion_iterations 50 {*}$::resistance_aware -verbose -congestion_report_file $out_dir/congestion.rpt} message]} {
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
  # Set the signal layers' RC from the extracted SPEF of r19 against its global-route estimate (nets over
  # 2 fF: the extraction gave 6 to 18% more capacitance and 2 to 8% less resistance than the platform's
  # values, so capacitance is scaled by 1.12 and resistance by 0.95)
  if {[info exists ::env(GRT_RC_CALIBRATED)] && $::env(GRT_RC_CALIBRATED)} {
  set_layer_rc -layer M2 -resistance 4.3920e-02 -capacitance 2.0669e-01
  set_layer_rc -layer M3 -resistance 3.4509e-02 -capacitance 1.7243e-01
  set_layer_rc -layer M4 -resistance 1.9293e-02 -capacitance 2.1217e-01
  set_layer_rc -layer M5 -resistance 1.8335e-02 -capacitance 1.9218e-01
  set_layer_rc -layer M6 -resistance 1.1269e-02 -capacitance 1.9728e-01
  set_layer_rc -layer M7 -resistance 1.1905e-02 -capacitance 1.6467e-01
  }
  estimate_parasitics -global_routing
  report_slack "global route"

  # Repair on the global routes' parasitics, then route globally again. The incremental router stops
  # with GRT-0228 (an edge usage of 65535) during repair on this design, so the whole design is rerouted.
  set repair [expr {[info exists ::env(GRT_REPAIR)] ? $::env(GRT_REPAIR) : 1}]
  if {$repair && ([worst_slack -corner ss -max] < $::env(SETUP_MARGIN) || [worst_slack -corner ff -min] < 0 || [worst_slack -corner ss -min] < 0)} {
    # Design rules with DRV_MARGIN (percent) short of the limits, on the global routes: these follow a net
    # round a pipe that the placement's straight line crosses. On r36's top such a net (net4343, 118 um
    # across pipe 0) read 318.8 ps of slew at its load on the global routes and 330.8 ps in sign-off.
    if {[info exists ::env(DRV_MARGIN)] && $::env(DRV_MARGIN) ne ""} {
      repair_design -slew_margin $::env(DRV_MARGIN) -cap_margin $::env(DRV_MARGIN)
    } else {
      repair_design
    }
    repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
    # Hold repair keeps HOLD_SETUP_MARGIN of setup slack where the level sets it (flow/cts.tcl)
    set hold_setup [expr {[info exists ::env(HOLD_SETUP_MARGIN)] && $::env(HOLD_SETUP_MARGIN) ne "" ? \
      [list -setup_margin $::env(HOLD_SETUP_MARGIN)] : {-allow_setup_violations}}]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_setup -max_buffer_percent 50
    detailed_placement
    check_placement -verbose
    if {[catch {global_route -congestion_iterations 50 {*}$::resistance_aware -verbose -congestion_report_file $out_dir/congestion_repair.rpt} message]} {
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
}

# ASAP7's technology LEF has no antenna rules and the library no diode, so check only
check_antennas -report_file $out_dir/antenna_groute.rpt
write_db $out_dir/8_groute.odb

# Route in detail
# Stop after DRT_END_ITER passes if set, so that a route that converges slowly still gives a database
set end_iter [expr {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" ? [list -droute_end_iter $::env(DRT_END_ITER)] : {}}]
# A violation report after every pass (route_drc.rpt-N), so that a route stopped early still shows where its
# violations are
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 1 \
  -save_guide_updates -verbose 1 {*}$end_iter
set violations [detailed_route_num_drvs]
puts "route: detailed route left $violations violations"
check_antennas -report_file $out_dir/antenna_route.rpt

write_db $::env(OUT_DB)
puts "route: wrote $::env(OUT_DB)"

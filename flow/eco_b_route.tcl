# Routing of a metal-only ECO

# Start the incremental route on the routing stage's layers and margin, before any connection changes
proc eco_b_route_start {} {
  set max_layer $::env(MAX_LAYER)
  set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne "" ? $::env(CLOCK_MIN_LAYER) : "M5"}]
  set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] && $::env(GRT_ADJUSTMENT) ne "" ? $::env(GRT_ADJUSTMENT) : 0.15}]
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer $adjustment
  global_route -start_incremental
}

# Route the touched nets again globally. Their detailed route runs in a session of its own
# (flow/eco_b_detail.tcl), so that it can be tried again when it stops on a pin without access.
proc eco_b_route_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco_b: [llength $nets] nets routed again globally"
}

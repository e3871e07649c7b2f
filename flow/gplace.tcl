# Global placement
read_db $::env(OUT_DIR)/3_pdn.odb
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/array_place.tcl
read_constraints $::env(SDC_FILE)
check_constraints

# Keep revision B's named nets, whose buffers the timing-driven placement would otherwise remove: vote_replace
# was gone from the placed pipe of r19 and r23, and with it the anchor of the spares beside the V4 logic
foreach name {u_vote.vote_replace u_vote.vote_stale u_snapshot.snapshot_taken} {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set_dont_touch $net
    puts "gplace: $name kept"
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Register arrays (ARRAY_GATES, a pattern of clock-gate names): each gate is laid out among its own registers
# in a compact block on the box that the first placement gave the array, and the rest of the design is placed
# again around the blocks (flow/array_place.tcl gives the reason)
if {[info exists ::env(ARRAY_GATES)] && $::env(ARRAY_GATES) ne ""} {
  lassign [split $::env(ARRAY_BLOCK) x] per_row columns
  set held [array_blocks $::env(ARRAY_GATES) $::env(ARRAY_GATE_CELL) $per_row $columns]
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(OUT_DIR)/4_gplace.odb

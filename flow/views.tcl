# Pipe hand-off views
read_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$::env(OUT_DIR)/6_final.odb"}]
set view_dir $::env(VIEW_DIR)

# Abstract, with every occupied layer blocked so that the top routes over the pipe on M7 alone
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ccs_pipe.lef
  puts "views: wrote $view_dir/ccs_pipe.lef"
  exit
}

source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1

# Read the constraints without driving cells, which write_timing_model would count into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Time the pipe on its extracted wires, or on estimates before routing, with the propagated tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW) \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ccs_pipe_$::env(VIEW) -cell_name ccs_pipe $view_dir/ccs_pipe_$::env(VIEW).lib
puts "views: wrote $view_dir/ccs_pipe_$::env(VIEW).lib"

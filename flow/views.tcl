# Hand-off views of one level
read_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$::env(OUT_DIR)/6_final.odb"}]
set design $::env(DESIGN)
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Abstract, with every occupied layer blocked so that the level above routes over it on free layers alone
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
  exit
}

# Netlist without taps and fillers, the masters that have no signal pins
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
  puts "views: wrote $view_dir/$design.v without [llength $physical] physical-only masters"
  exit
}

# Load exactly one corner. With several loaded, write_timing_model gives every view the slow
# clock-to-output, which hides hold at the level above.
if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
  error "views: CORNERS must name exactly one corner"
}
source [file dirname [info script]]/platform.tcl
set corner $::env(CORNERS)
set corner_view [dict get $view_names $corner]
if {$view ne $corner_view} {
  error "views: view $view does not match corner $corner ($corner_view)"
}
set ::clock_tree_built 1

# Read the constraints without driving cells, which write_timing_model would count into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Time the level on its extracted wires, or on estimates before routing, with the propagated tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$::env(OUT_DIR)/views_$view.spef"}]
} elseif {[info exists ::env(SPEF_FILE)]} {
  error "views: [[ord::get_db_block] getName] has no routed wires, so there is nothing to extract"
} else {
  estimate_parasitics -placement
}

# Stop if a clock port still has a driver or an input slew, which would then sit in every arc of the model
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set slew [get_property $source slew_max]
    if {$slew > 0.0} {
      error [format "views: clock port %s has an input slew of %.1f ps" [get_full_name $source] $slew]
    }
  }
}

puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $view [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
puts "views: wrote $view_dir/${design}_$view.lib"

# Parasitics of the level's own nets, written by extract_routed. The kit has one set of RC rules, so every
# corner writes the same values.
if {[info exists ::env(SPEF_FILE)]} {
  puts "views: wrote $::env(SPEF_FILE)"
}

# Pipe timing view for one corner
read_db $::env(OUT_DIR)/5_place.odb
source [file dirname [info script]]/platform.tcl

# Leave out the clock's driver, which write_timing_model would count into every arc
set ::writing_views 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set view [dict get $view_names $::env(CORNERS)]
write_timing_model -library_name ccs_pipe_$view -cell_name ccs_pipe $::env(OUT_DIR)/abstract/ccs_pipe_$view.lib

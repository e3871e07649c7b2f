# Global placement
read_db $::env(OUT_DIR)/3_pdn.odb
source [file dirname [info script]]/platform.tcl
read_constraints $::env(SDC_FILE)
check_constraints

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/4_gplace.odb

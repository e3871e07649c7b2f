# Extract a routed database in a session of its own and write its SPEF (SPEF_FILE), so that the session
# that reads the SPEF keeps the detailed router's patches
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extract_routed $::env(SPEF_FILE)

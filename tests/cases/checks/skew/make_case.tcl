# Port skew case database
set case_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set out_db $::env(CASE_DB)

# Read the kit's views and the pipe's stand-in
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $case_dir/ccs_pipe.lef
read_verilog $case_dir/top.v
link_design ccs_top

# Place the cells by hand around the pipe
initialize_floorplan -die_area {0 0 40 40} -core_area {2.16 2.16 37.8 37.8} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach {name x y} {cb 10 30 t_in 5 20 t_out 30 20 u_pipe0 15 10} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}
place_pins -hor_layers M4 -ver_layers M5
file mkdir [file dirname $out_db]
write_db $out_db
puts "case: wrote $out_db"

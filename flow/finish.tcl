# Fill, final checks and GDS
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

# Fill every row gap. Plain fillers only, since decap cells added after routing can break spacing to wires.
# Every Vt needs its own fillers, since the implant of a gap follows its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# A metal-only ECO keeps its start's fill (KEEP_FILL)
if {![info exists ::env(KEEP_FILL)] || !$::env(KEEP_FILL)} {
  filler_placement $fillers
}
global_connect

# Check placement, supplies and antennas
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out_dir/antenna_final.rpt

# Count unplaced cells and open supply pins, which check_power_grid does not see
set open_supplies 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "finish: $unplaced unplaced cells, $open_supplies open supply pins"
if {$unplaced || $open_supplies} {
  error "finish: unplaced cells or open supply pins"
}

# Write the database and DEF before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
puts "finish: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"

# Timing on extracted parasitics, one corner at a time
extract_routed $out_dir/6_final.spef
puts [format "finish: extracted, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/final_timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final_timing.rpt
report_design_area

# Stream the GDS with the platform's layer map. The LEF paths of the .lyt count from the DEF's folder.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$design eq "ccs_top"} {
  lappend lefs $::env(PIPE_LEF)
  lappend gds_files $::env(PIPE_GDS)
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $out_dir
# The fakeram macros ship no layout, so their cells stay empty and are black boxes in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*|fakeregfile.*}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/6_final.def -rd in_files=[join $gds_files " "] \
      -rd seal_file= -rd out_file=$out_dir/6_final.gds -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $out_dir/gds.log} message]} {
  error "finish: GDS streaming failed, see $out_dir/gds.log: $message"
}
puts "finish: wrote $out_dir/6_final.gds"

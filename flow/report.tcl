# Placed timing at SS and FF with ideal clocks
set report_file $::env(OUT_DIR)/place_timing.rpt
estimate_parasitics -placement

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
report_checks -scenes ss -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report_file
report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -scenes ss -path_delay min -group_path_count 5 -digits 1 >> $report_file

set setup_wns [worst_slack -corner ss -max]
set setup_tns [total_negative_slack -corner ss -max]
set hold_ff [worst_slack -corner ff -min]
set hold_ss [worst_slack -corner ss -min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" \
  $setup_wns $setup_tns $hold_ff $hold_ss]

# V4 result registers of the vote pipeline, which keep slack for the revision B change
set v4_pins [get_pins -quiet u_vote.r1_*_reg/D]
if {[llength $v4_pins]} {
  # Read the path before the next report, which frees it
  set v4_path [find_timing_paths -to $v4_pins -path_delay max -scenes ss -group_path_count 1]
  set v4_slack [get_property $v4_path slack]
  set v4_endpoint [get_full_name [get_property $v4_path endpoint]]
  puts [format "timing: V4 result registers, %d pins, worst setup slack %.1f ps at SS (%s)" \
    [llength $v4_pins] $v4_slack $v4_endpoint]
  report_checks -to $v4_pins -path_delay max -scenes ss -format full -digits 1 >> $report_file
}

# Vt mix of the placed cells
set vt_count [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr vt_count $vt
    incr logic_cells
  }
}
puts [format "timing: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $logic_cells \
  [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] \
  [expr {100.0 * [dict get $vt_count SL] / $logic_cells}]]

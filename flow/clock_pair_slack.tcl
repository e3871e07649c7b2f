# Slack between clk and axi_clk
#
# Reports the worst setup and hold slack of the paths from clk to axi_clk and from axi_clk to clk on a routed
# top with its SPEF, at one corner a session (CLOCK_PAIR_CORNER, in ps), with sign-off's 5% derate. The integration
# notes take the skew that the two clock pins may have from these figures.
set root [file normalize [file dirname [info script]]/..]
source $root/checks/kit_liberty.tcl

foreach name {CLOCK_PAIR_DB CLOCK_PAIR_SPEF CLOCK_PAIR_PIPE_LIB CLOCK_PAIR_CORNER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "CLOCK_PAIR_CORNER"} {
    error "clock_pair: set $name to an existing file"
  }
}
set corner $::env(CLOCK_PAIR_CORNER)

# Read the top, one corner's Liberty and the extracted wires
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $::env(CLOCK_PAIR_DB)
foreach library [kit_liberty_files $corner] {
  read_liberty $library
}
read_liberty $::env(CLOCK_PAIR_PIPE_LIB)
read_sdc $root/constraints/ccs_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_PAIR_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report each direction, register to register
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      error "clock_pair: no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    puts [format "clock_pair: %s %s -> %s %s slack %.1f ps, %s to %s" $corner $from $to $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

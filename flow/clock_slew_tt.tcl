# Slew at every register's clock pin at TT, in a session of its own with the typical views (CORNERS=tt).
# Sign-off judges the clock slew limit at TT, and the ECO's session holds SS and FF only, whose ratio to TT
# differs from leaf to leaf: on r46's routed top, list_valid[7]_reg read 84.6 ps at SS and 68.6 ps at TT,
# time_base_q[6]_reg's leaf 65.5 ps at SS and 45.4 ps at TT. Reads IN_DB and its extraction SPEF_FILE and
# writes SLEW_FILE, one line per register: instance name and slew in ps.
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_routed_spef $::env(SPEF_FILE)
set out [open $::env(SLEW_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set pin [sta::get_port_pin_error pin [$inst getName]/CLK]
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock_slew_tt: no slew at [$inst getName]/CLK"
  }
  puts $out [format "%s %.2f" [$inst getName] $slew]
  incr count
}
close $out
if {$count == 0} {
  error "clock_slew_tt: no register clock pins found"
}
puts "clock_slew_tt: $count register clock pins written to $::env(SLEW_FILE)"

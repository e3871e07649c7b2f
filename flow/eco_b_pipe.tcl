# Revision B of the pipe, metal-only
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/eco_b_route.tcl
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision B replaces a resident of age 15 on a miss. In the netlist, count_within is replaced by
# count_within | (resident & age 15): the OR2 that forms one term of ~count_within is ANDed with the age
# term's complement, which vote_stale's NOR2 already takes, by a spare NAND2 and a second spare NAND2 as an
# inverter. vote_stale itself arrives 67.7 ps later than the age term on the routed pipe of r19 and misses
# setup there (design review RB1). The cells are found by their synthesized names and checked by structure.
proc eco_cell {name master_pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco_b: $name is not a $master_pattern in this netlist"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_b: [$inst getName]/$pin is open"
  }
  return $net
}

# Locate the decrement's AND3, the replace AOI21 and vote_stale's NOR2
set stale_net [$block findNet u_vote.vote_stale]
if {$stale_net eq "NULL"} {
  error "eco_b: no net u_vote.vote_stale"
}
set stale_gate NULL
foreach term [$stale_net getITerms] {
  if {[$term isOutputSignal]} {
    set stale_gate [$term getInst]
  }
}
if {$stale_gate eq "NULL" || ![string match NOR2* [[$stale_gate getMaster] getName]]} {
  error "eco_b: vote_stale is not driven by a NOR2"
}
set decrement [eco_cell _44284_ AND3*]
set replace [eco_cell _69829_ AOI21*]
set term_net [pin_net $replace A1]
set within_net [pin_net $replace A2]
set miss_inverted [pin_net $replace B]
if {[pin_net $decrement B] ne $term_net || [pin_net $decrement C] ne $within_net} {
  error "eco_b: the AND3 and the AOI21 do not share the two terms of ~count_within"
}
if {[llength [$term_net getITerms]] != 3} {
  error "eco_b: [$term_net getName] has [expr {[llength [$term_net getITerms]] - 1}] loads, not 2"
}
# The net ahead of any buffers that repair put on it (r33's placement buffered the miss term to vote_stale)
proc unbuffered {net} {
  while 1 {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}
if {[unbuffered [pin_net $stale_gate B]] ne [unbuffered $miss_inverted]} {
  error "eco_b: vote_stale's NOR2 does not take the miss term of the AOI21"
}
set age_net [pin_net $stale_gate A]
puts "eco_b: ~count_within term [$term_net getName], age term [$age_net getName], loads [$decrement getName]/B and [$replace getName]/A1"

# Take the two free spare NAND2 nearest the loads
lassign [$decrement getLocation] x0 y0
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]] &&
      [[$inst findITerm Y] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
  }
}
if {[llength $candidates] < 2} {
  error "eco_b: fewer than two free spare NAND2"
}
set candidates [lsort -integer -index 0 $candidates]
lassign [lindex $candidates 0] distance_a gate_a
lassign [lindex $candidates 1] distance_b gate_b
puts [format "eco_b: spares %s at %.1f um and %s at %.1f um" [$gate_a getName] [expr {$distance_a / double($dbu)}] \
  [$gate_b getName] [expr {$distance_b / double($dbu)}]]

# Rewire with the routes kept, on the layers and margin of the routing stage, then route the touched nets again
eco_b_route_start
set touched [list $term_net $age_net]
foreach gate [list $gate_a $gate_b] {
  $gate setDoNotTouch 0
  foreach pin {A B} {
    set tie [pin_net $gate $pin]
    $tie setDoNotTouch 0
    lappend touched $tie
    [$gate findITerm $pin] disconnect
  }
}
set gated_net [odb::dbNet_create $block eco_b_stale_gate]
set term_b_net [odb::dbNet_create $block eco_b_within_term]
[$gate_a findITerm A] connect $term_net
[$gate_a findITerm B] connect $age_net
[$gate_a findITerm Y] connect $gated_net
[$gate_b findITerm A] connect $gated_net
[$gate_b findITerm B] connect $gated_net
[$gate_b findITerm Y] connect $term_b_net
[$decrement findITerm B] disconnect
[$decrement findITerm B] connect $term_b_net
[$replace findITerm A1] disconnect
[$replace findITerm A1] connect $term_b_net
lappend touched $gated_net $term_b_net
eco_b_route_nets [lsort -unique $touched]

write_db $::env(OUT_DB)
puts "eco_b: wrote $::env(OUT_DB)"

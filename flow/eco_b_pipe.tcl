# Revision B of the pipe, metal-only
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/eco_b_route.tcl
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision B replaces a resident of age 15 on a miss. In the netlist, count_within is replaced by
# count_within | (resident & age 15), as NAND2(~count_within, age term) with a second spare NAND2 as the
# inverter: the age term is the complement of resident & age 15, which vote_stale's NOR2 already takes.
# vote_stale itself arrives 67.7 ps later than the age term on the routed pipe of r19 and misses setup
# there (design review RB1). Every load of count_within moves to the new net: vote_replace's AND2 with
# the miss term, the decrement's NOR2 with the hit term, and any other gate that synthesis built on it.
# The cells are found by structure from the two kept nets, since their synthesized names change with
# the RTL.
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_b: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The net ahead of any buffers that repair put on it (r33's placement buffered the miss term to vote_stale)
proc unbuffered {net} {
  while 1 {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Locate vote_stale's NOR2, with the age term and the hit term
set stale_net [$block findNet u_vote.vote_stale]
if {$stale_net eq "NULL"} {
  error "eco_b: no net u_vote.vote_stale"
}
set stale_gate [driver $stale_net]
if {$stale_gate eq "NULL" || ![string match NOR2* [[$stale_gate getMaster] getName]]} {
  error "eco_b: vote_stale is not driven by a NOR2"
}
set age_net [pin_net $stale_gate A]
set hit_net [unbuffered [pin_net $stale_gate B]]

# Locate count_within: the input of vote_replace's AND2 that also feeds a NOR2 with the hit term
set replace_net [$block findNet u_vote.vote_replace]
if {$replace_net eq "NULL"} {
  error "eco_b: no net u_vote.vote_replace"
}
set replace_gate [driver [unbuffered $replace_net]]
if {$replace_gate eq "NULL" || ![string match AND2* [[$replace_gate getMaster] getName]]} {
  error "eco_b: vote_replace is not driven by an AND2"
}
set within_net NULL
set decrement NULL
foreach pin {A B} {
  set net [pin_net $replace_gate $pin]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match NOR2* [[$inst getMaster] getName]]} {
      continue
    }
    set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[unbuffered [pin_net $inst $other]] eq $hit_net} {
      set within_net $net
      set decrement $inst
    }
  }
}
if {$within_net eq "NULL"} {
  error "eco_b: no input of [$replace_gate getName] feeds a NOR2 with the hit term [$hit_net getName]"
}
set within_loads {}
foreach term [$within_net getITerms] {
  if {[$term isInputSignal]} {
    lappend within_loads $term
  }
}
puts "eco_b: count_within [$within_net getName] with [llength $within_loads] loads, replace [$replace_gate getName],\
  decrement [$decrement getName], age term [$age_net getName], hit term [$hit_net getName]"

# Take the two free spare NAND2 nearest the loads
lassign [$replace_gate getLocation] x0 y0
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
set touched [list $within_net $age_net]
foreach gate [list $gate_a $gate_b] {
  $gate setDoNotTouch 0
  foreach pin {A B} {
    set tie [pin_net $gate $pin]
    $tie setDoNotTouch 0
    lappend touched $tie
    [$gate findITerm $pin] disconnect
  }
}
set inverted_net [odb::dbNet_create $block eco_b_within_inverted]
set stale_within_net [odb::dbNet_create $block eco_b_within_or_stale]
foreach term $within_loads {
  $term disconnect
  $term connect $stale_within_net
}
[$gate_a findITerm A] connect $within_net
[$gate_a findITerm B] connect $within_net
[$gate_a findITerm Y] connect $inverted_net
[$gate_b findITerm A] connect $inverted_net
[$gate_b findITerm B] connect $age_net
[$gate_b findITerm Y] connect $stale_within_net
lappend touched $inverted_net $stale_within_net
eco_b_route_nets [lsort -unique $touched]

write_db $::env(OUT_DB)
puts "eco_b: wrote $::env(OUT_DB)"

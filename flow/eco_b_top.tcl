# Revision B of the top, metal-only
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO_B_LOGIC_ONLY=1 makes the logical edit without reading views or routing, for a database that has no
# routes yet (the placed top with its tree)
set logic_only [expr {[info exists ::env(ECO_B_LOGIC_ONLY)] && $::env(ECO_B_LOGIC_ONLY)}]
if {!$logic_only} {
  source [file dirname [info script]]/platform.tcl
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  source [file dirname [info script]]/eco_b_route.tcl
}

# Revision B sets HIST_OVERRUN (STATUS bit 1) when a snapshot is taken while EPOCH_DONE or its pulse is
# pending, clears it on a STATUS write with bit 1 set, and resets it with core_rst_n. A STATUS read puts it
# on response_rdata[1], which revision A loads with 0 there. The spare flop holds the complement, because
# an SDFH gives only QN, which is then the flag. The STATUS write strobe is not one net: its two terms are
# found at revision A's EPOCH_DONE clear, and every cell that the edit reads is checked by structure.
proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco_b: no scan flop $name in this netlist"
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

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The driver of a net through any buffers that repair put on it (on r34's top, placement's repair put
# place3930, a BUFx5, between link_clear's inverter and the read bit's AOI21)
proc logic_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
  return NULL
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Follow a net back through buffers and inverters to a register, as {register inversions}
proc source_of {net} {
  set inversions 0
  while 1 {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [plain_name [$inst getName]] $inversions]
    } elseif {[string match BUF* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list NULL $inversions]
    }
  }
}

proc expect_source {net register inversions} {
  lassign [source_of $net] found count
  if {$found ne $register || $count % 2 != $inversions % 2} {
    error "eco_b: [$net getName] is not $register with [expr {$inversions % 2 ? "odd" : "even"}] inversion ($found, $count)"
  }
}

# Registers in the combinational fan-in of a net
proc support {net} {
  set pending [list $net]
  set registers {}
  set cells 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength [$net getBTerms]]} {
      error "eco_b: [$net getName] is fed from a port"
    }
    set inst [driver $net]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      error "eco_b: [$net getName] has no logic driver"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers [plain_name [$inst getName]]
      continue
    }
    if {[incr cells] > 100} {
      error "eco_b: the fan-in of a decode term passes 100 cells"
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend pending [$term getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

proc expect_support {net expected label} {
  set found [support $net]
  if {$found ne [lsort $expected]} {
    error "eco_b: $label [$net getName] reads $found"
  }
}

# Find the registers
set epoch_done_status [register epoch_done_status_reg]
set epoch_done [register epoch_done_reg]
set snapshot_taken [register u_snapshot.snapshot_taken_reg]
set write_register [register request_write_reg]
set wdata1_register [register {request_wdata\[1\]_reg}]
set link_register [register link_rst_n_reg]
set read_bit [register {response_rdata\[1\]_reg}]

# Take the EPOCH_DONE update apart: an AOI21 with the done pulse and the reset, an AO21 that holds or clears,
# and an AND2 of write data bit 0 with the STATUS word decode
set done_gate [driver [pin_net $epoch_done_status D]]
if {$done_gate eq "NULL" || ![string match AOI21* [[$done_gate getMaster] getName]]} {
  error "eco_b: EPOCH_DONE's next state is not an AOI21"
}
if {[pin_net $done_gate A1] ne [pin_net $epoch_done QN]} {
  error "eco_b: [$done_gate getName]/A1 is not epoch_done_reg's QN"
}
set reset_inverted [pin_net $done_gate B]
expect_source $reset_inverted core_rst_n_reg 0
set clear_gate [driver [pin_net $done_gate A2]]
if {$clear_gate eq "NULL" || ![string match AO21* [[$clear_gate getMaster] getName]] ||
    [pin_net $clear_gate B] ne [pin_net $epoch_done_status QN]} {
  error "eco_b: [$done_gate getName]/A2 is not an AO21 that holds EPOCH_DONE"
}
set write_strobe [pin_net $clear_gate A2]
set data_gate [driver [pin_net $clear_gate A1]]
if {$data_gate eq "NULL" || ![string match AND2* [[$data_gate getMaster] getName]]} {
  error "eco_b: [$clear_gate getName]/A1 is not an AND2"
}
set status_word NULL
foreach pin {A B} {
  lassign [source_of [pin_net $data_gate $pin]] found count
  if {$found eq {request_wdata[0]_reg} && $count % 2 == 1} {
    set status_word [pin_net $data_gate [expr {$pin eq "A" ? "B" : "A"}]]
  }
}
if {$status_word eq "NULL"} {
  error "eco_b: [$data_gate getName] does not take write data bit 0"
}

# Split the write strobe into the request's write flag, start and the top-space decode
set strobe_gate [driver $write_strobe]
if {$strobe_gate eq "NULL" || ![string match AND3* [[$strobe_gate getMaster] getName]]} {
  error "eco_b: the STATUS write strobe [$write_strobe getName] is not an AND3"
}
set start NULL
set top_space NULL
set write_found 0
set start_registers {u_regfile.hist_pending_q_reg u_regfile.request_seen_q_reg u_regfile.request_toggle_q_reg}
foreach index {0 1 2 3} {
  lappend start_registers "u_regfile.pipe_pending_q\[$index\]_reg"
}
set space_registers {}
foreach index {0 1 12 13 14 15} {
  lappend space_registers "request_addr\[$index\]_reg"
}
set word_registers {}
foreach index {2 3 4 5 6 7 8 9 10 11} {
  lappend word_registers "request_addr\[$index\]_reg"
}
foreach pin {A B C} {
  set net [pin_net $strobe_gate $pin]
  lassign [source_of $net] found count
  if {$found eq "request_write_reg" && $count % 2 == 1} {
    incr write_found
  } elseif {[support $net] eq [lsort $start_registers]} {
    set start $net
  } elseif {[support $net] eq [lsort $space_registers]} {
    set top_space $net
  }
}
if {$write_found != 1 || $start eq "NULL" || $top_space eq "NULL"} {
  error "eco_b: [$strobe_gate getName] is not write & start & top space"
}
expect_support $status_word $word_registers "STATUS word decode"

# Find ~link_clear, the NOR2 of link_rst_n_reg's QN and handshake_zero
set link_ready NULL
foreach term [[pin_net $link_register QN] getITerms] {
  set inst [$term getInst]
  if {[string match NOR2* [[$inst getMaster] getName]] && [$term isInputSignal]} {
    set other [pin_net $inst [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]]
    lassign [source_of $other] found count
    if {$found eq "handshake_zero_reg" && $count % 2 == 1} {
      set link_ready [pin_net $inst Y]
    }
  }
}
if {$link_ready eq "NULL"} {
  error "eco_b: no NOR2 of link_rst_n_reg and handshake_zero_reg"
}
puts "eco_b: write strobe [$write_strobe getName], STATUS word [$status_word getName], start [$start getName],\
top space [$top_space getName], link ready [$link_ready getName], reset [$reset_inverted getName]"

# Find response_rdata[1]'s next state, an AOI21 whose B is link_clear and one of whose A inputs holds the
# bit: the gate that drives it reads the bit's own register. Synthesis puts the hold on A1 or on A2 (A1, an
# OAI21 of the bit inverted, up to r44; A2, an AO21 of its QN, on ae5ad3a's netlist), so the pin is found.
set read_gate [driver [pin_net $read_bit D]]
if {$read_gate eq "NULL" || ![string match AOI21* [[$read_gate getMaster] getName]]} {
  error "eco_b: response_rdata\[1\]'s next state is not an AOI21"
}
set clear_driver [logic_driver [pin_net $read_gate B]]
if {$clear_driver eq "NULL" || ![string match INV* [[$clear_driver getMaster] getName]] ||
    [pin_net $clear_driver A] ne $link_ready} {
  error "eco_b: [$read_gate getName]/B is not link_clear"
}
set hold_pins {}
foreach pin {A1 A2} {
  set gate_in [driver [pin_net $read_gate $pin]]
  if {$gate_in eq "NULL"} {
    continue
  }
  foreach term [$gate_in getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" &&
        [lindex [source_of [$term getNet]] 0] eq {response_rdata[1]_reg}} {
      lappend hold_pins $pin
      break
    }
  }
}
if {[llength $hold_pins] != 1} {
  error "eco_b: [$read_gate getName] has no single A input that holds response_rdata\[1\] ($hold_pins)"
}
set hold_pin [lindex $hold_pins 0]
set hold_term [pin_net $read_gate $hold_pin]
puts "eco_b: read bit's next state [$read_gate getName], hold term [$hold_term getName] on $hold_pin"

# Take a spare flop that hangs on the clk port through buffers only
proc on_clock_port {flop} {
  set net [pin_net $flop CLK]
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach term [$net getBTerms] {
      return [expr {[$term getName] eq "clk"}]
    }
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

lassign [$epoch_done_status getLocation] x0 y0
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_status_*_flop [$inst getName]] && [string match spare_*_low [[pin_net $inst D] getName]]} {
    if {[on_clock_port $inst]} {
      lassign [$inst getLocation] x y
      lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
    } else {
      puts "eco_b: [$inst getName] is not on the clk port's tree, skipped"
    }
  }
}
if {![llength $candidates]} {
  error "eco_b: no free spare flop beside the status register on the clk port's tree"
}
set flop [lindex [lsort -integer -index 0 $candidates] 0 1]
set flag [pin_net $flop QN]
puts [format "eco_b: flag flop %s, QN net %s, %.1f um from epoch_done_status_reg" [$flop getName] [$flag getName] \
  [expr {[lindex [lsort -integer -index 0 $candidates] 0 0] / double($dbu)}]]

# Nets that the new gates read
set done_inverted [pin_net $epoch_done QN]
set status_inverted [pin_net $epoch_done_status QN]
set snapshot_inverted [pin_net $snapshot_taken QN]
set wdata1_inverted [pin_net $wdata1_register QN]
set write_inverted [pin_net $write_register QN]
set read_next [pin_net $read_bit D]

# Take the free spare of a kind nearest to a point, from the cells that match a pattern
set used {}
proc take_spare {kind pattern x0 y0} {
  global used block
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [string match ${kind}_* [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] eq "NULL" && $name ni $used} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  if {![llength $best]} {
    error "eco_b: no free spare $kind among $pattern"
  }
  lappend used [[lindex $best 1] getName]
  return [lindex $best 1]
}

# Start the incremental route before any connection changes, so that only the touched nets are rerouted
if {!$logic_only} {
  eco_b_route_start
}

# Connect a spare gate's pins, its output to a new net, and free it from its tie net. Pins left out stay
# on the tie net, so an AO22 with only A1 and A2 given is an AND2. The gate is taken from the status
# cluster nearest the drivers of its inputs, or from every spare nearest a given cell (a load or a driver).
set touched {}
proc gate {kind output connections {load NULL}} {
  global block touched
  if {$load ne "NULL"} {
    lassign [$load getLocation] x y
    set inst [take_spare $kind spare_* $x $y]
  } else {
    set xs {}
    set ys {}
    foreach {pin net} $connections {
      lassign [[driver $net] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set inst [take_spare $kind spare_status_* [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set term [$inst findITerm $pin]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    lappend touched $tie $net
    $term disconnect
    $term connect $net
  }
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  lappend touched $net
  puts "eco_b: [$inst getName] drives $output"
  return $net
}

# Build the flag's next state, inverted
set pending_inverted [gate AO22x1 eco_b_pending_n [list A1 $status_inverted A2 $done_inverted]]
set set_inverted [gate OR2x2 eco_b_set_n [list A $snapshot_inverted B $pending_inverted]]
set strobe_inverted [gate NAND2x1 eco_b_strobe_n [list A $write_strobe B $status_word]]
# Write data bit 1 reaches the clear through a spare BUFx2 taken nearest its register: from axi_clk's
# request_wdata[1]_reg through the three gates alone, the flag missed hold by 2.0 ps at FF in r36
set wdata1_delayed [gate BUFx2 eco_b_wdata1_delayed [list A $wdata1_inverted] $wdata1_register]
set clear_inverted [gate OR2x2 eco_b_clear_n [list A $strobe_inverted B $wdata1_delayed]]
set hold_inverted [gate NAND2x1 eco_b_hold_n [list A $flag B $clear_inverted]]
set flag_next [gate AO22x1 eco_b_overrun_next_n [list A1 $set_inverted A2 $hold_inverted B1 $reset_inverted B2 $reset_inverted]]

# Clock it into the spare flop
set data [$flop findITerm D]
[$data getNet] setDoNotTouch 0
lappend touched [$data getNet] $flag_next $flag
$data disconnect
$data connect $flag_next

# Build the read term, inverted. start also drives clock gates' enables with little setup slack, so its
# NAND2 is the spare nearest start's driver, from every spare: on r35's top the status cluster's NAND2 lay
# 31 um away, added 17.8 um of wire to start (_05824_) and left a gate's enable at -0.3 ps at SS, where a
# grid spare lay 4.4 um from the driver
set start_space_n [gate NAND2x1 eco_b_start_space_n [list A $start B $top_space] [driver $start]]
set read_reset_n [gate OR2x2 eco_b_read_reset_n [list A $start_space_n B $reset_inverted]]
set read_flag [gate AO22x1 eco_b_read_flag [list A1 $write_inverted A2 $flag]]
set read_word_n [gate NAND2x1 eco_b_read_word_n [list A $status_word B $read_flag]]
set read_n [gate OR2x2 eco_b_read_n [list A $read_reset_n B $read_word_n]]

# Gate the hold term with it
# An AOI21 with link_clear on B gives ~link_clear & ~(A1 & A2), so ANDing ~read into either A input ORs
# read & ~link_clear into the bit's next state, which revision A sets to 0 on a STATUS read. The hold term
# is the early input; the other carries the read data mux (about 1.40 ns at SS on the placed top of r23)
# and is left alone.
set hold_gated [gate AO22x1 eco_b_hold_gated [list A1 $hold_term A2 $read_n] $read_gate]
set term [$read_gate findITerm $hold_pin]
$term disconnect
$term connect $hold_gated

set touched [lsort -unique $touched]
puts "eco_b: [llength $used] spare gates and 1 spare flop used, [llength $touched] nets touched"

# Route the touched nets again
if {!$logic_only} {
  eco_b_route_nets $touched
}

write_db $::env(OUT_DB)
puts "eco_b: wrote $::env(OUT_DB)"
if {[info exists ::env(OUT_VERILOG)] && $::env(OUT_VERILOG) ne ""} {
  write_verilog $::env(OUT_VERILOG)
  puts "eco_b: wrote $::env(OUT_VERILOG)"
}

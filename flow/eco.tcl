# Timing ECO on the routed database
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1

# Settings that only some levels give, empty elsewhere
proc level_setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# The SDC's port budgets count from the register nearest the mean arrival (at_mean_arrival), which is chosen
# when the SDC is read. Read before the extracted wires, it was chosen on wireless arrivals: on r34's top it
# sat 50 ps before the mean at FF, hold repair delayed time_base[*] for that, and sign-off, which chooses on
# its extracted wires, then read -48.1 ps of setup at SS on time_base[10]. With ECO_SDC_ON_WIRES=1 the SDC
# is read once the extracted wires are.
set sdc_on_wires [expr {[level_setting ECO_SDC_ON_WIRES] eq "1"}]
if {!$sdc_on_wires} {
  read_constraints $::env(SDC_FILE)
}
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
set max_layer $::env(MAX_LAYER)

# Route on the layers and margin of the routing stage
set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne "" ? $::env(CLOCK_MIN_LAYER) : "M5"}]
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment M2-$max_layer [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.15}]

proc report_slack {label} {
  puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
    [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
}

# Time on extracted wires. The extraction runs in a session of its own: in this one it would drop the
# router's patches, and the ECO's detailed route then started from 791,811 violations (r19; 702,850 in r15)
remove_fillers
set start_spef $out_dir/${stage}_start.spef
set ::env(SPEF_FILE) $start_spef
exec openroad -exit -no_splash -threads $::env(THREADS) [file dirname [info script]]/extract.tcl \
  > $out_dir/${stage}_extract.log 2>@1
unset ::env(SPEF_FILE)
read_routed_spef $start_spef
if {$sdc_on_wires} {
  read_constraints $::env(SDC_FILE)
}
report_slack "routed"

# Nets that the repair changes are timed on placement estimates, and every other net on the extraction. With
# no source set, the resizer timed its changed nets with no wire at all (EST-0027): on r36's pipe the third
# round's repair_design read the I1 compare at -8.4 ps where the extraction read -84.8, and the round ended
# at -92.0 after its route; with placement estimates the same repair read -68.6 ps. The resistance and
# capacitance per um are the medians per um of half perimeter over the 4,327 signal nets longer than 20 um
# of the extracted pipe in a trial of r36's placement with the resistance-aware global route: 0.216 fF
# (the platform's estimate 0.173), and 36.5 ohm for nets of 40 to 100 um, 40.8 ohm for 20 to 40 um.
set_wire_rc -signal -resistance 3.80e-02 -capacitance 2.16e-01
est::set_parasitics_src placement
report_slack "routed, the nets that repair changes to be estimated on placement"

# Record every cell and its master, and each net's pins, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  $inst setPlacementStatus LOCKED
}

# Route globally again where the round before routed every net in detail. On r29's pipe the second round's
# repair could not build a tree from the stored global routes of a net (RSZ-0074, 1 of 4 pins reached).
set previous_round ""
if {[regexp {^8_eco(\d+)$} $stage -> round]} {
  set previous_round [expr {$round == 2 ? "eco" : "eco[expr {$round - 1}]"}]
}
if {$previous_round ne "" && [file exists $out_dir/${previous_round}_route_full.log]} {
  global_route -congestion_iterations 50 {*}[expr {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE) eq "1" ? "-resistance_aware" : ""}]
  puts "eco: global routes rebuilt after the full route of the round before"
}

# Repair with the routed wires kept; only new and resized cells may move.
# The clock steps below run in an incremental global route of their own, opened with the signal layers from
# the clock's lowest layer up (CLOCK_MIN_LAYER), so that the clock nets that they change are routed again on
# the clock layers. The global router keeps on the clock layers (set_routing_layers -clock) only the clock
# nets that drive no register, and a leaf goes to the signal layers; a net's layers are fixed when the
# incremental route opens. In r42's top the leaf of cfg_addr[39]_reg (8 registers over 125 um) lay on M6
# after the route; round 1 sized its driver up, the round's one incremental global route gave the net 140 um
# of M2 guides, and sign-off read 104.53 ps of slew at TT against 60 ps. In trial T43 on r42's routed top,
# raising the signal layers after the route had opened left the net on M2 to M4 (292 um of guides); raised
# before, the net's guides lay on M6 (128 um of 153 um).
# ECO_CLOCK_LAYERS=1 turns this on; elsewhere the clock steps and the repair share one incremental route, on
# the signal layers (flow/backend.mk gives each level's reason).
set clock_layers [expr {[level_setting ECO_CLOCK_LAYERS] eq "1"}]
set clock_changed {}
if {$clock_layers} {
  set_routing_layers -signal $clock_min_layer-$max_layer -clock $clock_min_layer-$max_layer
}
global_route -start_incremental
set clock_pins_before {}
if {$clock_layers} {
  foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set clock_pins_before [$inst getName] [$term getNet]
    }
  }
}

# Give each macro clock pin a leaf buffer of its own, 6 um out from the pin and fed from the net above its
# leaf.
# The vote banks' 25 fF clock pins shared a leaf with spare flops, whose clock slew then read 96.3 ps at TT
# against 60 ps (r23 after its ECO).
# ECO_MACRO_LEAVES=0 leaves this out (the top: flow/backend.mk gives r46's reason).
source [file dirname [info script]]/clock_util.tcl
set dbu [$block getDbUnitsPerMicron]
set macro_leaves 0
set macro_entries [expr {[level_setting ECO_MACRO_LEAVES] eq "0" ? {} : [macro_clock_pins]}]
foreach entry $macro_entries {
  lassign $entry inst pin net
  if {[$net getSigType] ni {CLOCK SIGNAL} || [llength [$net getITerms]] <= 2} {
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set name [$inst getName]_${pin}_leaf
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $leaf
  set box [$term getBBox]
  $buffer setLocation [expr {[$box xMin] - 6 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
}
global_connect
puts "eco: $macro_leaves macro clock pins moved to leaf buffers of their own"
# Port registers back near the mean arrival on the extracted wires (PORT_ECO_PS, in ps). r33's top left a
# chain end (spare_grid79_flop) 52.2 ps after the mean in sign-off against 5% of the period, where the tree's
# balancing on the placement estimate had put it within 25 ps. A moved register's nets are routed again.
set ::port_registers_moved {}
if {[level_setting PORT_ECO_PS] ne ""} {
  source [file dirname [info script]]/port_leaves.tcl
  foreach clock [dict keys [register_latencies]] {
    balance_port_registers $clock ss [level_setting PORT_ECO_PS] 40.0
  }
}

# Clock leaves whose register pins see more than CLOCK_SLEW_TT_PS of slew at TT, sign-off's corner for the
# 60 ps clock slew limit, read in a session of its own (flow/clock_slew_tt.tcl) on this round's extraction.
# Until r46 the step read SS against a threshold under the TT limit (55 ps): the ratio of SS to TT runs from
# about 1.05, where the wire gives most of the slew (r35: 64.7 ps at SS, 61.3 ps at TT), to 1.44, where the
# driver does (r46's strip_cluster_45_net: 65.5 ps at SS, 45.4 ps at TT), so that on r46's routed top it
# changed 8 clock nets where sign-off listed 3 pins over the limit (list_valid[7]_reg 68.6 ps, spare_grid122
# and slave_rst_n_reg 61.3 and 61.2 ps at TT), and the flow's TT figures equal sign-off's (68.6 ps).
# Only registers' clock pins count, as in sign-off, whose clock slew item did not list the clock gates
# u_merge.u_list_gate and u_snapshot.u_read_gate at 83.2 and 82.4 ps on that top.
# A net that also drives clock buffers or gates is a trunk and is left as routed: every edit of a net routes
# it again, and the new routes carry far more resistance than the tree's own (r46's top: round 1 sized up
# strip_cluster_45, its input trunk drop_2_net went from 2,839 to 5,630 ohm; a buffer for a clock gate's pin
# on clkbuf_1_0_1_clk's net moved 1,997 sinks).
# Each pin over the limit on a leaf that also has pins under it gets a buffer of its own, placed beside it and
# fed from the leaf, instead of a larger driver: the slew comes from the branch's wire, which a larger driver
# does not mend, and a larger driver's input net, a trunk, would be routed again. In r42's top
# cfg_addr[39]_reg lay 96 um from its leaf's driver, the leaf's 7 other registers within 29 um; with the net
# kept on M6 and its driver sized up, round 1 of trial T43 read 72.0 ps at SS on that pin and at most 37.6 ps
# on the 7. Only a leaf whose every pin is over the limit gets the next larger driver.
# Every round does this. With r46's step, which sized drivers up (a strip cluster's, and clkbuf_1_0_1_clk
# ahead of 1,997 sinks), in every round the clock cells grew slower from round to round and round 3 ended
# at -40.4 ps of setup and -38.6 ps of hold, so 70af724 kept it to round 1. With round 1 alone on r46's
# routed top (r48), a register that stayed on a leaf given a buffer, u_merge.compare_valid_reg, went from
# 55.4 to 61.4 ps at TT when the leaf was routed again, and no later round looked at it.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# True for a buffer whose output drives the clock pin of one register and nothing else
proc single_register_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set loads {}
  foreach term [[$out getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "CLK"
    && [regexp {^(SDFH|DFF)} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}
if {[level_setting CLOCK_SLEW_TT_PS] ne ""} {
  set limit [level_setting CLOCK_SLEW_TT_PS]
  set slew_file $out_dir/${stage}_clock_slew_tt.txt
  set saved_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
  set ::env(CORNERS) tt
  set ::env(SPEF_FILE) $start_spef
  set ::env(SLEW_FILE) $slew_file
  exec openroad -exit -no_splash -threads $::env(THREADS) [file dirname [info script]]/clock_slew_tt.tcl \
    > $out_dir/${stage}_clock_slew_tt.log 2>@1
  unset ::env(SPEF_FILE) ::env(SLEW_FILE)
  if {$saved_corners eq ""} {
    unset ::env(CORNERS)
  } else {
    set ::env(CORNERS) $saved_corners
  }
  set tt_slew {}
  set file [open $slew_file]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    # Split at the space, not as a Tcl list: names hold escaped brackets
    if {![regexp {^(\S+) (\S+)$} $line -> name slew] || ![string is double -strict $slew]} {
      error "eco: unparsed line in $slew_file: $line"
    }
    dict set tt_slew $name $slew
  }
  close $file
  set seen {}
  set resized 0
  set largest {}
  set trunks 0
  set far_buffers 0
  # The registers' clock nets as routed, listed before any edit: a far pin's new net is not judged again
  # on the slew that its register had before the buffer
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend leaf_nets $net
  }
  foreach net $leaf_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set loads 0
    set others 0
    set far {}
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]
      if {[[$load getMTerm] getName] ne "CLK" || ![regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
        # A buffer that drives one register, as this step gives a pin over the limit, belongs to the leaf.
        # Counted as a trunk's load, round 1's buffer for list_valid[7]_reg on r48's top kept round 2 from
        # looking at u_merge.compare_valid_reg (61.4 ps at TT) on the same leaf.
        if {![single_register_buffer [$load getInst]]} {
          incr others
        }
        continue
      }
      if {![dict exists $tt_slew $name]} {
        error "eco: $slew_file has no slew for $name/CLK"
      }
      incr loads
      set slew [dict get $tt_slew $name]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name/CLK
      }
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
      if {$slew > $limit} {
        lappend far [list $load $load_x $load_y $distance $slew]
      }
    }
    if {$worst <= $limit} {
      continue
    }
    if {$others} {
      incr trunks
      puts [format "eco: clock net %s drives %d clock cells besides %d registers, left as routed (%s at %.1f ps at TT)" \
        [$net getName] $others $loads $worst_pin $worst]
      continue
    }
    # Registers over the limit, while others of the leaf are under it, get a buffer of their own
    if {[llength $far] && [llength $far] < $loads} {
      foreach entry $far {
        lassign $entry load load_x load_y distance slew
        set pin [sta::get_port_pin_error pin [[$load getInst] getName]/CLK]
        incr far_buffers
        insert_buffer -buffer_cell [lindex $clock_sizes 0] -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]] \
          -buffer_name eco_clock_far_${stage}_$far_buffers -net_name eco_clock_far_net_${stage}_$far_buffers
        [$load getNet] setSigType CLOCK
        puts [format "eco: clock pin %s at %.1f ps at TT, %.1f um from its leaf's driver %s, given a buffer of its own" \
          [get_full_name $pin] $slew $distance [[$driver getInst] getName]]
      }
      continue
    }
    set size [lsearch $clock_sizes [[[$driver getInst] getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      lappend largest [format "%s %.1f" [[$driver getInst] getName] $worst]
      continue
    }
    replace_cell [[$driver getInst] getName] [lindex $clock_sizes [expr {$size + 1}]]
    puts [format "eco: clock leaf %s at %.1f ps at TT, its driver %s sized up" [$net getName] $worst \
      [[$driver getInst] getName]]
    incr resized
  }
  puts "eco: [dict size $tt_slew] register clock pins read at TT; $resized clock leaf drivers sized up for slew over $limit ps at TT, [llength $largest] not sized (largest or not a clock buffer), $far_buffers far clock pins given buffers, $trunks trunk nets left as routed"
  foreach entry [lrange $largest 0 9] {
    puts "eco: clock leaf driver not sized up: $entry ps"
  }
}

# Clock gates whose output's loads see more than CLOCK_GATE_SLEW_PS of slew at SS (sign-off's electrical
# limit of 320 ps less the repair's margin) get the next larger gate of their threshold voltage, until they
# are under it, on the extracted wires of their nets. repair_design leaves clock nets alone, and on r46's
# routed top the ICGx1 of the cfg_addr registers' gate drove drop_6 and drop_7 over 124 um of M6 at 473.7 ps
# at SS in sign-off.
if {[level_setting CLOCK_GATE_SLEW_PS] ne ""} {
  set gate_limit [level_setting CLOCK_GATE_SLEW_PS]
  set gates_sized 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set first $drive
    while {1} {
      set worst 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [sta::get_port_pin_error pin [[$load getInst] getName]/[[$load getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $gate_limit || $drive >= 5} {
        break
      }
      incr drive
      replace_cell [$inst getName] ICGx${drive}_$flavour
    }
    if {$drive != $first} {
      incr gates_sized
      puts [format "eco: clock gate %s sized from ICGx%d to ICGx%d, its output's loads at %.1f ps at SS" \
        [$inst getName] $first $drive $worst]
    }
    if {$worst > $gate_limit} {
      puts [format "eco: clock gate %s at ICGx%d still drives %.1f ps at SS" [$inst getName] $drive $worst]
    }
  }
  puts "eco: $gates_sized clock gates sized up for slew over $gate_limit ps at SS"
}

# Close the clock steps' incremental global route: the cells that they changed are legalized and kept in
# place through the repair below, and the wires of the nets on them dropped (with a moved port register's
# former leaf), so that the global route routes those nets again on the clock layers. The repair then opens
# an incremental global route of its own on the full layer range.
if {$clock_layers} {
  set clock_changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set clock_changed $name $inst
    }
  }
  set clock_nets {}
  foreach name [lsort -unique $::port_registers_moved] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set clock_nets [$net getName] $net
      }
      if {[dict exists $clock_pins_before $name]} {
        set net [dict get $clock_pins_before $name]
        dict set clock_nets [$net getName] $net
      }
    }
  }
  dict for {name inst} $clock_changed {
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set clock_nets [$net getName] $net
      }
    }
  }
  if {[dict size $clock_changed]} {
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    dict for {name inst} $clock_changed {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name net} $clock_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set clock_level [[[ord::get_db_tech] findLayer $clock_min_layer] getRoutingLevel]
  set low 0
  set all 0
  dict for {name net} $clock_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      incr all $length
      if {[[$guide getLayer] getRoutingLevel] < $clock_level} {
        incr low $length
      }
    }
  }
  puts [format "eco: %d cells of the clock steps kept in place, %d nets routed globally from %s up, %.1f of their %.1f um of guides below %s" \
    [dict size $clock_changed] [dict size $clock_nets] $clock_min_layer [expr {$low / double($dbu)}] \
    [expr {$all / double($dbu)}] $clock_min_layer]
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
  global_route -start_incremental
}

# Slew and capacitance first: the routed pipe of r19 had 32 spare flops' SE pins behind one BUFx24 at 636 ps
# of slew, a net whose routed length the global route's estimate had not shown. DRV_MARGIN (percent) repairs
# short of the limits: r33's top ended with a placement buffer's 48 loads at 371.7 ps at SS in sign-off, over
# the 320 ps limit, where the flow's own extraction had read it within it.
if {[level_setting DRV_MARGIN] ne ""} {
  repair_design -slew_margin [level_setting DRV_MARGIN] -cap_margin [level_setting DRV_MARGIN]
} else {
  repair_design
}
# The setup margin covers the estimate of the rerouted nets, which read 12 ps better than their extraction
# after the ECO of r23
if {![info exists ::env(SETUP_MARGIN)] || $::env(SETUP_MARGIN) eq ""} {
  set ::env(SETUP_MARGIN) 0
}
# Repair setup, with sizing and threshold swaps alone where a net's global route gives no tree. In the second
# round of r29 the pipe's repair stopped so (RSZ-0074, net _27890_ on the I1 compare), and with buffering, pin
# swaps, buffer removal and sizing down left out it repaired the same endpoints.
# ECO_SKIP_BUFFER_REMOVAL=1 leaves buffer removal out: in the third round of r40's pipe it stopped the session
# with a segmentation fault (rsz::Resizer::stitchTrees under UnbufferMove), and make's recipe then runs the
# round again with it set.
proc repair_setup {} {
  set skip [expr {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL) eq "1" ? "-skip_buffer_removal" : ""}]
  if {$skip ne ""} {
    puts "eco: setup repair without buffer removal"
  }
  if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}$skip} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: setup repair stopped ($message), repaired again by sizing up and threshold swaps"
    repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -skip_size_down
  }
}
repair_setup

# Clock late the few capture registers that repair leaves under the margin, by one buffer on the clock pin,
# where the paths that they launch have room for it. The I1 compare into u_intake.valid1 and slot_select1
# ends at -12.7 ps after the ECO of r23, and its launch registers sit 60 ps later on the tree than these.
set skew_buffer BUFx2_ASAP7_75t_L
set late_cells {}
foreach path [find_timing_paths -scenes ss -path_delay max -group_path_count 50 -slack_max $::env(SETUP_MARGIN)] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[string match SDFH* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */CLK [get_full_name $pin]]} {
        dict set late_cells [get_full_name $cell] $pin
      }
    }
  }
}
set skewed 0
dict for {name clock_pin} $late_cells {
  set launch [find_timing_paths -from $clock_pin -scenes ss -path_delay max -group_path_count 1]
  if {[llength $launch]} {
    set launch_slack [get_property [lindex $launch 0] slack]
    if {$launch_slack < 40.0} {
      puts [format "eco: %s not clocked later, the paths that it launches have %.1f ps" $name $launch_slack]
      continue
    }
  }
  set location {}
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    set location [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  }
  incr skewed
  insert_buffer -buffer_cell $skew_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin {*}$location \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  puts "eco: $name clocked one $skew_buffer later"
}
if {$skewed} {
  repair_setup
}
puts "eco: $skewed capture registers clocked one buffer later"
# Hold repair keeps HOLD_SETUP_MARGIN of setup slack where the level sets it. Allowed to break setup at the
# top, each round added hold buffers ahead of request_addr[3]_reg's inverter, which also starts the read path
# (-21.1 ps in r28).
set hold_setup [expr {[info exists ::env(HOLD_SETUP_MARGIN)] && $::env(HOLD_SETUP_MARGIN) ne "" ? \
  [list -setup_margin $::env(HOLD_SETUP_MARGIN)] : {-allow_setup_violations}}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_setup -max_buffer_percent 10
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $clock_changed $name]} {
      $inst setPlacementStatus PLACED
    }
    lappend touched $inst
  }
}
# Registers moved to another leaf keep their master: their nets are routed again too, unless the clock
# steps' own route has done so. Placed again here, r46's moved port registers had their clock leaves
# routed once more on the signal layers (strip_cluster_44_net: 60 um on M6 and M7 before, 63 of its 77 um on
# M2 to M4 after round 1, from 1,430 to 3,106 ohm).
set moved_here [expr {$clock_layers ? {} : [lsort -unique $::port_registers_moved]}]
foreach name $moved_here {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lsearch -exact $touched $inst] < 0} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}

# Keep one site free beside every new or resized cell. Abutted to a register, a new cell left the
# register's SI pin without access (DRT-1231) in three detailed routes of the first ECO round of r26.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $touched] cells added or resized"

# Drop the wires of every net on a touched cell, then route those nets again
set nets {}
foreach inst $touched {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $nets] nets on added or resized cells"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

# Then drop the wires of the signal nets on every cell within 1 um of an added or resized one, which the
# detailed route then routes again on their guides. Clock nets are kept: in a trial of the incremental route
# on the pipe of r36's flow, a neighbour's clock trunk routed again gave its leaf buffer 84.5 ps at FF and
# spare flops 36.3 ps of hold miss on their scan path. Left routed, such wires can take a neighbour's pin access: the
# ECO of r19 stopped with DRT-1231 on a threshold register's D pin beside new hold buffers. This comes after
# the incremental global route: destroyed before it, the 19,000 neighbours' nets held that route for over
# 25 minutes in r19.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend grid $x,$y $inst
    }
  }
}
set margin [$block getDbUnitsPerMicron]
# At the top only nets of at most 4 pins are dropped as neighbours. In a trial of r36's top with
# incremental routes (r37), nets of 29 loads routed again as neighbours read 297 ps of slew after round 1,
# 322 ps after round 2 and up to 357.8 ps at SS after round 3, against 320 ps, while each round's repair
# found only 2 to 7 nets over its 20% margin; with at most 4 pins the worst slew stayed at 276 ps after
# rounds 1 and 2. A pin that a kept wire leaves without access is handled by the route's retry
# (flow/eco_route.tcl). The pipe drops every neighbour's net, as in r38, where its three incremental rounds
# took it from -61.1 to +13.2 ps and it passed sign-off.
set neighbour_pins [expr {$::env(DESIGN) eq "ccs_top" ? 4 : 1000000}]
set neighbours {}
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $grid $x,$y]} {
        continue
      }
      foreach other [dict get $grid $x,$y] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach term [$other getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $nets [$net getName]]
              && [llength [$net getITerms]] + [llength [$net getBTerms]] <= $neighbour_pins} {
            dict set nets [$net getName] $net
            dict set neighbours [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $neighbours {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $neighbours] more nets to route again, on the cells within 1 um of them"
# Route in a session of its own (flow/eco_route.tcl)
write_db $::env(REPAIRED_DB)
puts "eco: wrote $::env(REPAIRED_DB)"

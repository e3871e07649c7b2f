# Clock tree
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/clock_util.tcl
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set design $::env(DESIGN)
set clock_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

# Take macro and pipe clock pins off the nets before the tree is built. The tree builder puts them on a
# macro tree of their own, which clocks them well before the registers that talk to them.
set macro_pins {}
set pipe_pins {}
foreach entry [macro_clock_pins] {
  lassign $entry inst pin net
  [$inst findITerm $pin] disconnect
  if {[[$inst getMaster] getName] eq "ccs_pipe"} {
    lappend pipe_pins $entry
  } else {
    lappend macro_pins $entry
  }
}
puts "cts: [llength $macro_pins] macro clock pins and [llength $pipe_pins] pipe clock pins taken off the tree"

# Split a list of {term x y} at the median of its longer side until no group has more than size
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

# Split a list of {term x y} at the median of its longer side until every group has at most size loads
# within span (half perimeter, dbu)
proc cluster_loads {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $dx + $dy <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [cluster_loads [lrange $sorted $half end] $size $span]]
}

# Number of clock gates above a clock net
proc gate_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr depth
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $depth
}

# Optionally push every clock gate down to the leaves (GATE_CLONE=1). Each gate is cloned into one gate for each
# cluster of at most gate_size loads, placed among them, and its gated net gets no tree. By default the gates stay
# whole and the tree builder balances the branches below them, since every root gate's enable comes from a register.
set gate_clone [expr {[info exists ::env(GATE_CLONE)] && $::env(GATE_CLONE)}]
if {$gate_clone} {
  set gate_size 24
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list [gate_depth [[$inst findITerm CLK] getNet]] $inst]
    }
  }
  set clones 0
  foreach entry [lsort -integer -decreasing -index 0 $gates] {
    set inst [lindex $entry 1]
    $inst swapMaster $gate_master
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach term [$gated getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $term $x $y]
      }
    }
    set index 0
    foreach group [split_loads $loads $gate_size] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      if {$index == 0} {
        $inst setLocation $x $y
      } else {
        set name "[$inst getName]_clone$index"
        set clone [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$clone findITerm GCLK] connect $net
        foreach load $group {
          set term [lindex $load 0]
          $term disconnect
          $term connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr index
    }
  }
  global_connect
  puts "cts: [llength $gates] clock gates, $clones clones added, at most $gate_size loads a gate"

  # Buffer the wider enables and legalize the clones
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# Spare flops join scan_en after the placement stage has buffered its ports, so their SE pins hung on the
# port's own net, ahead of its input buffer: about 250 loads on one unbuffered net, with 2,360 ps of slew at
# SS in the pipe and 3,860 ps at the top. Move every load but the input buffer behind that buffer.
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_buffer_net NULL
foreach term [$scan_port_net getITerms] {
  if {[string match BUF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
    set scan_buffer_net [[[$term getInst] findITerm Y] getNet]
  }
}
if {$scan_buffer_net eq "NULL"} {
  error "cts: scan_en has no input buffer"
}
set moved 0
foreach term [$scan_port_net getITerms] {
  if {[[$term getNet] getName] eq [$scan_port_net getName] && [$term getNet] ne $scan_buffer_net && \
      !([string match BUF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "A")} {
    $term disconnect
    $term connect $scan_buffer_net
    incr moved
  }
}
puts "cts: $moved scan_en loads moved behind the port's input buffer"

# Buffer the nets that scan stitching made, which run from the chain ends to the scan ports, and scan_en,
# with its case analysis lifted, since repair_design leaves a constant net alone. At the top the scan nets
# crossed the die unbuffered: scan_out[40] missed its port budget by 329.5 ps, and one buffer drove 300 um
# to a pipe's scan_in (208 ps of wire, 629 ps of slew at SS, which no limit caught, since the pipe's pins
# carry none). Wires are cut at MAX_WIRE_UM for that reason.
unset_case_analysis [get_ports scan_en]
# Synthesis leaves one tie cell for many constant pins: one TIELO at the top's east end drove 37 pins up
# to 490 um away (6,390 ps of slew). Give each constant pin a tie cell beside it.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        dict set tie_ports [$master getName]/[$mterm getName] 1
      }
    }
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 1 */$port
}
estimate_parasitics -placement
repair_design {*}[expr {$::env(MAX_WIRE_UM) > 0 ? [list -max_wire_length $::env(MAX_WIRE_UM)] : {}}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Keep the top's tree in the band. No horizontal layer is free over the pipes (M7 runs vertically), so a
# branch between two channels detours through the band: the tree of r16 had its root in the channel between
# pipes 1 and 2, and its routed wires gave 366 ps of skew at SS. Clock gates below the band move up into it,
# and registers below it that hang straight from a clock port leave the tree until it is built.
set hung_sinks {}
if {$design eq "ccs_top"} {
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ccs_pipe"} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + round(1.35 * [$block getDbUnitsPerMicron]))}]
    }
  }
  set raised 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {$y >= $band_bottom} {
      continue
    }
    if {[string match ICG* $master]} {
      $inst setLocation $x $band_bottom
      incr raised
      continue
    }
    if {![string match SDFH* $master]} {
      continue
    }
    # Follow the clock up through buffers to the port or clock gate that drives it
    set term [$inst findITerm CLK]
    set net [$term getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL"} {
      lappend hung_sinks [list $term $net]
      $term disconnect
    }
  }
  detailed_placement
  puts "cts: $raised clock gates moved into the band, [llength $hung_sinks] registers below it off the tree"

  # The strips below the band that the pipes leave free: the west column, the channels and the east edge
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pipe_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ccs_pipe"} {
      lappend pipe_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set edges [list [$die xMin]]
  foreach span [lsort -integer -index 0 $pipe_spans] {
    lappend edges {*}$span
  }
  lappend edges [$die xMax]
  set strips {}
  foreach {left right} $edges {
    if {$right > $left} {
      lappend strips [list $left $right]
    }
  }
}

# Build the tree. Cloned gates are single leaves, so then only the root nets get a tree.
# Root nets keep the default rule, since a non-default rule stops repair_timing later with ODB-0445.
set tree_args {}
if {$gate_clone} {
  lappend tree_args -clk_nets [expr {$design eq "ccs_top" ? {clk axi_clk} : {clk}}]
}
clock_tree_synthesis {*}$tree_args -root_buf $clock_buffer -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Take out the tree under a clock gate that drives at most SMALL_GATE_SINKS registers, so that the gate
# drives them itself. The tree builder put three BUFx12f under each of the threshold array's 128 entry
# gates of about seven registers, and those 408 buffers and their via stacks up to the clock layers held
# half of the pipe's detailed-route violations in a 30 x 40 um patch (r16). 0 leaves every tree.
set small_gate_sinks [expr {[info exists ::env(SMALL_GATE_SINKS)] && $::env(SMALL_GATE_SINKS) ne "" ? $::env(SMALL_GATE_SINKS) : 0}]
set small_gate_span [expr {[info exists ::env(SMALL_GATE_SPAN_UM)] && $::env(SMALL_GATE_SPAN_UM) ne "" ? $::env(SMALL_GATE_SPAN_UM) : 0}]
if {$small_gate_sinks > 0} {
  set collapsed 0
  set spread 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set buffers {}
    set nets {}
    set sinks {}
    set gated 0
    set pending [list $gclk]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
          lappend buffers $load
          set out [[$load findITerm Y] getNet]
          lappend nets $out
          lappend pending $out
        } elseif {[string match ICG* $master]} {
          set gated 1
        } else {
          lappend sinks $term
        }
      }
    }
    if {$gated || [llength $buffers] == 0 || [llength $sinks] > $small_gate_sinks} {
      continue
    }

    # Keep the tree where the registers are spread: the threshold read port's 20 registers on one gate
    # reached 111.6 ps of clock slew at TT without it (r23)
    if {$small_gate_span > 0} {
      set xs {}
      set ys {}
      foreach term [concat $sinks [list [$inst findITerm GCLK]]] {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$span > $small_gate_span} {
        incr spread
        continue
      }
    }
    foreach term $sinks {
      $term disconnect
      $term connect $gclk
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr collapsed
    incr removed [llength $buffers]
  }
  puts "cts: trees under $collapsed clock gates of at most $small_gate_sinks registers taken out, $removed buffers removed; $spread kept, their registers spread over more than $small_gate_span um"
}

# The leaf net of a root's register tree nearest to a point, as {net distance}
proc nearest_leaf {root x y what} {
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root getName] for $what"
  }
  return [list $best $best_distance]
}

# Hang each macro clock pin on the nearest leaf of the register tree. At the top, a pin below the band
# joins the registers there.
foreach entry $macro_pins {
  lassign $entry inst pin root
  if {$design eq "ccs_top" && [[[$inst findITerm $pin] getBBox] yMax] < $band_bottom} {
    lappend hung_sinks [list [$inst findITerm $pin] $root]
    continue
  }
  set term [$inst findITerm $pin]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_leaf $root $x $y "[$inst getName]/$pin"] best best_distance
  $term connect $best

  # Size the leaf's buffer for the macro's clock pin (25 fF on the vote banks), which left a spare flop on the
  # same leaf at 90.9 ps of clock slew at TT behind a BUFx8 (r23)
  set leaf_driver [[net_driver $best] getInst]
  if {[[$leaf_driver getMaster] getName] ne $clock_buffer} {
    $leaf_driver swapMaster [[ord::get_db] findMaster $clock_buffer]
  }
  puts [format "cts: %s/%s on leaf %s, %.1f um from its driver" [$inst getName] $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Feed the sinks below the band strip by strip, from a drop buffer at the strip's head in the band, so
# that no branch crosses a pipe. The tree builder joined the west column to the channel beside pipe 0
# across the pipe, and that wire read 132.5 ps on its global route against 40.1 ps on its estimate (r23).
set drops {}
if {[llength $hung_sinks]} {
  set groups {}
  foreach entry $hung_sinks {
    lassign $entry term root
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Take the strip that holds the sink, or the nearest one for a sink just above a pipe
    set strip 0
    set nearest ""
    set index 0
    foreach range $strips {
      lassign $range left right
      set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set strip $index
      }
      incr index
    }
    dict lappend groups [list [$root getName] $strip] [list $term $x $y]
  }
  set clusters 0
  set taps_made 0
  set cluster_insts {}
  set cluster_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  dict for {key sinks} $groups {
    lassign $key root_name strip
    set root [$block findNet $root_name]
    lassign [lindex $strips $strip] left right
    set head_x [expr {($left + $right) / 2}]

    # Cluster the strip's sinks by distance, at most STRIP_CLUSTER_SINKS within STRIP_CLUSTER_UM (half
    # perimeter) a cluster. A split by count alone put 11 registers over 106.9 um on one BUFx8 (r28: 113.5 ps
    # of clock slew at TT). Clusters hang from a trunk down the strip, a buffer every STRIP_TAP_UM, since one
    # net from the strip's head to clusters 177 um away reached 95.2 ps of slew at their inputs (r28).
    set groups_here [cluster_loads $sinks $::env(STRIP_CLUSTER_SINKS) [expr {$::env(STRIP_CLUSTER_UM) * $dbu}]]
    set tap_step [expr {$::env(STRIP_TAP_UM) * $dbu}]
    set levels {}
    foreach group $groups_here {
      set ys [lmap sink $group {lindex $sink 2}]
      lappend levels [expr {max(0, int(($band_bottom - [tcl::mathop::+ {*}$ys] / double([llength $ys])) / $tap_step))}]
    }

    # A strip that fits one cluster next to the band hangs on its drop directly
    set direct [expr {[llength $groups_here] == 1 && [lindex $levels 0] == 0}]

    # A gate whose registers all lie below the band drives the strip itself; otherwise a drop buffer
    # at the strip's head hangs from the nearest leaf
    set feed $root
    set drop NULL
    if {[llength [register_leaves $root]]} {
      set source [lindex [nearest_leaf $root $head_x $band_bottom "strip $strip of $root_name"] 0]

      # Feed from two levels above the leaf, since the drop and its clusters add two levels of their own
      # (fed from leaves, the strips of r23's top came 57 to 82 ps after the mean). A level more for each trunk
      # buffer above the strip's mean sink made the snapshot writer's strip later, not earlier (+100.5 ps
      # against +59.1 ps in build/hb), since the higher net's driver stood far from the strip's head.
      for {set level 0} {$level < 2 && $source ne $root} {incr level} {
        set driver [net_driver $source]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set source [[[$driver getInst] findITerm A] getNet]
      }
      set name drop_[llength $drops]
      set drop [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
      set feed [odb::dbNet_create $block ${name}_net]
      [$drop findITerm A] connect $source
      [$drop findITerm Y] connect $feed
      $drop setLocation $head_x $band_bottom
      $drop setPlacementStatus PLACED
    }

    set taps [list $feed]
    foreach group $groups_here level $levels {
      if {$direct} {
        foreach sink $group {
          [lindex $sink 0] connect $feed
        }
        if {$drop ne "NULL"} {
          lappend cluster_insts $drop
        }
        continue
      }
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      while {[llength $taps] <= $level} {
        set tap_name strip_tap_$taps_made
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $tap_name]
        set tap_net [odb::dbNet_create $block ${tap_name}_net]
        [$tap findITerm A] connect [lindex $taps end]
        [$tap findITerm Y] connect $tap_net
        $tap setLocation $head_x [expr {$band_bottom - ([llength $taps]) * $tap_step}]
        $tap setPlacementStatus PLACED
        lappend taps $tap_net
        incr taps_made
      }
      set cluster_name strip_cluster_$clusters
      set cluster [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cluster_cells 0]] $cluster_name]
      set cluster_net [odb::dbNet_create $block ${cluster_name}_net]
      [$cluster findITerm A] connect [lindex $taps $level]
      [$cluster findITerm Y] connect $cluster_net
      foreach sink $group {
        [lindex $sink 0] connect $cluster_net
      }
      $cluster setLocation $x $y
      $cluster setPlacementStatus PLACED
      lappend cluster_insts $cluster
      incr clusters
    }
    if {$drop ne "NULL"} {
      lappend drops [list $drop $root_name [lmap sink $sinks {lindex $sink 0}]]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(MAX_WIRE_UM)
  detailed_placement
  puts "cts: [llength $hung_sinks] sinks below the band fed in [dict size $groups] strips, [llength $drops] of them by drop buffers, with $clusters clusters and $taps_made trunk buffers"

  # Size each cluster on its load and wire: step its buffer up while its registers' clock slew on the
  # placement estimate at SS is over STRIP_SLEW_PS
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < [llength $cluster_cells]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set worst 0.0
    foreach cluster $cluster_insts {
      set slew 0.0
      foreach term [[[$cluster findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} {
          set pin [sta::get_port_pin_error pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      set worst [expr {max($worst, $slew)}]
      set step [lsearch $cluster_cells [[$cluster getMaster] getName]]
      if {$slew > $::env(STRIP_SLEW_PS) && $step < [llength $cluster_cells] - 1} {
        $cluster swapMaster [[ord::get_db] findMaster [lindex $cluster_cells [expr {$step + 1}]]]
        incr resized
      }
    }
    puts [format "cts: strip clusters, worst clock slew %.1f ps at SS, %d buffers stepped up" $worst $resized]
    if {!$resized} {
      break
    }
  }
  set sizes {}
  foreach cluster $cluster_insts {
    dict incr sizes [[$cluster getMaster] getName]
  }
  puts "cts: strip cluster buffers: $sizes"
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay a net's loads by a chain of buffers at the net's driver, or at the given instance
proc delay_loads {pins count cell prefix {near ""}} {
  for {set index 0} {$index < $count} {incr index} {
    set term [lindex $pins 0]
    set net [get_nets -of_objects [get_pins $term]]
    set driver [net_driver [[ord::get_db_block] findNet [get_full_name $net]]]
    set location {}
    set anchor [expr {$near ne "" ? [[ord::get_db_block] findInst $near] : ($driver ne "NULL" ? [$driver getInst] : "NULL")}]
    if {$anchor ne "NULL"} {
      lassign [$anchor getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
    incr ::delay_index
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] {*}$location \
      -buffer_name ${prefix}_$::delay_index -net_name ${prefix}_net_$::delay_index
  }
  estimate_parasitics -placement
}
set ::delay_index 0

# Bring an early strip to the mean insertion of its clock with delay cells ahead of its drop buffer
proc strip_latency {terms} {
  set values {}
  set clock ""
  foreach term $terms {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    foreach name {clk axi_clk} {
      if {![catch {pin_latency $pin $name ss} value]} {
        lappend values $value
        set clock $name
        break
      }
    }
  }
  if {![llength $values]} {
    error "cts: no clock arrival at [llength $terms] sinks below the band"
  }
  return [list $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
for {set round 0} {$round < 4 && [llength $drops]} {incr round} {
  set delayed 0
  foreach entry $drops {
    lassign $entry drop root_name terms
    lassign [strip_latency $terms] clock latency
    set offset [expr {$latency - [mean_latency $clock ss]}]
    if {$round == 0} {
      puts [format "cts: %s (%d sinks of %s) %.1f ps from the mean of %s at SS" [$drop getName] [llength $terms] $root_name $offset $clock]
    }
    if {$offset < -20.0} {
      delay_loads [list [$drop getName]/A] [expr {max(1, int(-$offset / 20.0))}] $delay_buffer [$drop getName]_delay [$drop getName]
      puts [format "cts: %s delayed, %.1f ps early" [$drop getName] [expr {-$offset}]]
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
}

# Pipe clock pins and cross-domain balance at the top
if {$design eq "ccs_top"} {
  source $::env(PIPE_LATENCY)
  set dbu [$block getDbUnitsPerMicron]
  set clk_net [$block findNet clk]
  set axi_net [$block findNet axi_clk]
  set port_box [[$block findBTerm clk] getBBox]

  # Spine from the clock port to one buffer above each pipe's clock pin
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] pipe_clock_spine]
  set spine_net [odb::dbNet_create $block pipe_clock_spine_net]
  [$spine findITerm A] connect $clk_net
  [$spine findITerm Y] connect $spine_net
  $spine setLocation [$port_box xMin] [expr {[$port_box yMin] - 10 * $dbu}]
  $spine setPlacementStatus PLACED
  foreach entry $pipe_pins {
    lassign $entry inst pin net
    set term [$inst findITerm $pin]
    set box [$term getBBox]
    set name [$inst getName]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $spine_net
    [$buffer findITerm Y] connect $leaf
    $term connect $leaf
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  # One BUFx12f drove the 373 um spine alone, with 467 ps of slew at the far pipe's buffer: put repeaters on it
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(MAX_WIRE_UM)
  detailed_placement
  estimate_parasitics -placement

  # Even out the pipes' pin arrivals by delaying the early pipes' buffers, since the spine reaches the
  # nearest pipe about 90 ps before the farthest. The delay cells sit beside each pipe's buffer, since a
  # chain at the spine's driver left a BUFx2 driving the long wire and moved every pipe later. A stage
  # is about 17 ps, so a tighter window than 15 ps only chases itself.
  for {set round 0} {$round < 20} {incr round} {
    set arrivals {}
    foreach entry $pipe_pins {
      set name [[lindex $entry 0] getName]
      dict set arrivals $name [pin_latency $name/[lindex $entry 1] clk ss]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "cts: pipe clock pins from %.1f to %.1f ps at SS" $earliest $latest]
    if {$latest - $earliest < 15.0} {
      break
    }
    dict for {name arrival} $arrivals {
      if {$latest - $arrival >= 15.0} {
        delay_loads [list ${name}_clock_buffer/A] [expr {max(1, int(($latest - $arrival) / 25.0))}] $delay_buffer ${name}_delay \
          ${name}_clock_buffer
      }
    }
  }

  # Pipe registers see the pin's arrival plus the pipe's own insertion
  proc pipe_offset {} {
    set total 0.0
    foreach entry $::pipe_pins {
      set name "[[lindex $entry 0] getName]/clk"
      set total [expr {$total + [pin_latency $name clk ss]}]
    }
    set arrival [expr {$total / [llength $::pipe_pins] + $::pipe_latency(ss)}]
    return [expr {$arrival - [mean_latency clk ss]}]
  }

  # Delay whichever side is early, a stage at a time, until the pipes' registers meet the top's
  set root_pins {}
  foreach term [$clk_net getITerms] {
    if {[[$term getInst] getName] ne "pipe_clock_spine"} {
      lappend root_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    set offset [pipe_offset]
    puts [format "cts: pipe registers %.1f ps from the top's clk registers at SS" $offset]
    if {abs($offset) < 8.0} {
      break
    }
    set stages [expr {max(1, int(abs($offset) / 25.0))}]
    if {$offset > 0} {
      delay_loads $root_pins $stages $delay_buffer clk_delay
    } else {
      delay_loads {pipe_clock_spine/A} $stages $delay_buffer pipe_clock_delay
    }
  }

  # Give axi_clk the insertion of the clk registers
  set axi_pins {}
  foreach term [$axi_net getITerms] {
    lappend axi_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  for {set round 0} {$round < 60} {incr round} {
    set offset [expr {[mean_latency clk ss] - [mean_latency axi_clk ss]}]
    puts [format "cts: axi_clk registers %.1f ps ahead of clk registers at SS" $offset]
    if {$offset < 10.0} {
      break
    }
    delay_loads $axi_pins [expr {max(1, int($offset / 25.0))}] $delay_buffer axi_clk_delay
  }
}

# Port registers on the leaves nearest the mean insertion (flow/port_leaves.tcl gives the reason)
source [file dirname [info script]]/port_leaves.tcl
set port_leaf_ps [expr {[info exists ::env(PORT_LEAF_PS)] && $::env(PORT_LEAF_PS) ne "" ? $::env(PORT_LEAF_PS) : 25.0}]
set port_leaf_um [expr {[info exists ::env(PORT_LEAF_UM)] && $::env(PORT_LEAF_UM) ne "" ? $::env(PORT_LEAF_UM) : 40.0}]
foreach clock [expr {$design eq "ccs_top" ? {clk axi_clk} : {clk}}] {
  for {set round 0} {$round < 3} {incr round} {
    if {[balance_port_registers $clock ss $port_leaf_ps $port_leaf_um] == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Time against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
write_db $::env(OUT_DIR)/7_cts_tree.odb
puts [format "cts: before repair, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] [worst_slack -corner ss -min]]

# Repair setup at SS, then hold at both corners. Scan paths are repaired too, since SI is timed in this mode.
# With HOLD_SETUP_MARGIN set, hold repair keeps that much setup slack instead of being allowed to break setup.
# Allowed, it put hold buffers for cfg_addr[2]_reg ahead of request_addr[2]_reg's inverter, which also starts
# the read path to response_rdata, and left the top's tree at -96.9 ps of setup where setup repair alone
# had met it (build/hb).
repair_timing -setup -repair_tns 100 -max_passes 8
set hold_setup [expr {[info exists ::env(HOLD_SETUP_MARGIN)] && $::env(HOLD_SETUP_MARGIN) ne "" ? \
  [list -setup_margin $::env(HOLD_SETUP_MARGIN)] : {-allow_setup_violations}}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_setup -max_buffer_percent 50

# Legalize. Mirroring is left to the routing stage: here, at the end of a long session, optimize_mirroring
# mirrored 19,445 cells in r40 and 19,438 in r38 from the same database (same HPWL before), and the layouts
# parted from there; run on a database loaded afresh it gave the same count every time (r40 record).
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: after repair, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(OUT_DIR)/cts_timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(OUT_DIR)/cts_timing.rpt

write_db $::env(OUT_DB)
puts "cts: wrote $::env(OUT_DB)"

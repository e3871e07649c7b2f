# Port registers on leaves at the mean insertion
#
# The specification bounds the clock arrival at every port register (a register that an input port reaches, or
# that reaches an output port, through logic; scan ports left out) to 5% of the period from the mean arrival of
# the clock's registers. The tree builder balances for skew, not for the mean: r19's pipe had port registers up
# to 57.4 ps from the mean at SS and r17's top up to 96.8 ps. After the tree, each port register further than
# PORT_LEAF_PS from the mean is moved to the leaf net of its own tree (the same gate above it, buffers only in
# between) whose registers lie nearest the mean, within PORT_LEAF_UM of it.

proc port_path_registers {} {
  set block [ord::get_db_block]
  # Sign-off times a chain's last flop to its scan_out port in the functional mode and counts the first flop,
  # behind scan_in, as a port register too, so with PORT_SCAN=1 both are balanced (cfg_wdata[108]_reg, the end
  # of a chain, read 55.8 ps after the mean on r28's top)
  set with_scan [expr {[info exists ::env(PORT_SCAN)] && $::env(PORT_SCAN) eq "1"}]
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {$name in {clk axi_clk scan_en} || ([string match scan_* $name] && !$with_scan) ||
          [$term getNet] eq "NULL" || [$term getIoType] ne $direction} {
        continue
      }
      lappend nets [$term getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {$direction eq "INPUT" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          dict set registers $name 1
        } elseif {![$master isBlock] && ![regexp {^(ICG|DHL|DLL)} [$master getName]] && ![dict exists $seen $name]} {
          dict set seen $name 1
          foreach other [$inst getITerms] {
            if {($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# The net at the top of a clock net's buffer chain
proc buffer_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set term [net_driver $net]
    if {$term eq "NULL" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
  return $net
}

proc balance_port_registers {clock corner limit_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Pin names without the escapes that the database puts before brackets
  set latencies [dict create]
  dict for {pin value} [dict get [register_latencies] $clock $corner] {
    dict set latencies [string map {\\ ""} $pin] $value
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set moved 0
  set unclocked {}
  set stuck {}
  set worst 0.0
  foreach name [port_path_registers] {
    set pin [string map {\\ ""} $name]/CLK
    if {![dict exists $latencies $pin]} {
      lappend unclocked $name
      continue
    }
    set own [dict get $latencies $pin]
    if {abs($own - $mean) <= $limit_ps} {
      continue
    }
    set inst [$block findInst $name]
    set term [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best NULL
    set best_gap [expr {abs($own - $mean)}]
    foreach leaf [register_leaves [buffer_root [$term getNet]]] {
      lassign $leaf net leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_um * $dbu} {
        continue
      }
      # The leaf's arrival is that of a register already on it
      set arrival ""
      foreach load [$net getITerms] {
        set load_pin [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[dict exists $latencies $load_pin]} {
          set arrival [dict get $latencies $load_pin]
          break
        }
      }
      if {$arrival ne "" && abs($arrival - $mean) < $best_gap - 5.0} {
        set best $net
        set best_gap [expr {abs($arrival - $mean)}]
      }
    }
    if {$best ne "NULL"} {
      $term disconnect
      $term connect $best
      lappend ::port_registers_moved $name
      incr moved
    } else {
      lappend stuck [format "%s %.1f" $name [expr {$own - $mean}]]
      set worst [expr {max($worst, abs($own - $mean))}]
    }
  }
  if {[llength $unclocked]} {
    puts "cts: [llength $unclocked] port registers have no $clock arrival, first [lindex $unclocked 0]"
  }
  puts [format "cts: %s port registers: %d moved to leaves nearer the mean of %.1f ps at %s, %d left over %.1f ps (worst %.1f ps)" \
    $clock $moved $mean $corner [llength $stuck] $limit_ps $worst]
  foreach entry [lrange $stuck 0 9] {
    puts "cts: port register left off the mean: $entry ps"
  }
  return $moved
}

# Clock insertion at port registers
set root [file normalize [file dirname [info script]]/..]
set balance_limit_ps 30.0

proc verdict {passed figure reason} {
  if {$passed} {
    puts "CHECK PASS port_skew $figure"
    exit 0
  }
  puts [string trimright "CHECK FAIL port_skew $figure $reason"]
  exit 1
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Read the database
if {![info exists ::env(PORT_SKEW_DB)]} {
  verdict 0 - "set PORT_SKEW_DB to a placed or routed database"
}
set db_file $::env(PORT_SKEW_DB)
puts "port_skew: reading $db_file"
if {![file isfile $db_file]} {
  verdict 0 - "missing $db_file"
}
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
puts "port_skew: block $level"

# Read SS Liberty, and the pipe's own view at the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}
if {[info exists ::env(PORT_SKEW_LIBS)]} {
  lappend libraries {*}$::env(PORT_SKEW_LIBS)
} elseif {$level eq "ccs_top"} {
  lappend libraries $root/build/ccs_pipe/ccs_pipe_ss.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    verdict 0 - "missing Liberty $library"
  }
  read_liberty $library
}
set sdc $root/constraints/${level}_func.sdc
if {![file isfile $sdc]} {
  verdict 0 - "missing $sdc"
}
read_sdc $sdc

# Find the clock ports
set clock_ports {}
foreach port [get_ports -quiet {clk axi_clk}] {
  lappend clock_ports [get_full_name $port]
}
if {$clock_ports eq {}} {
  verdict 0 - "no clock port in $level"
}

# Count buffers and inverters between the clock ports and the registers
set tree_cells 0
set visited [dict create]
set nets {}
foreach port $clock_ports {
  lappend nets [[$block findBTerm $port] getNet]
}
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [$term getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[dict exists $visited $name] || [is_flop $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set visited $name 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      incr tree_cells
    } elseif {![regexp {^ICG} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "port_skew: $tree_cells buffers and inverters in the clock network"

# Registers reached from input ports through logic
# The scan ports are left out: scan_en reaches every flop, and the shift mode runs at 10 ns.
set registers [dict create]
set nets {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[lsearch -exact $clock_ports $name] >= 0 || [string match scan_* $name] || [$term getNet] eq "NULL"} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    lappend nets [$term getNet]
  }
}
set seen [dict create]
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[is_flop $inst]} {
      dict set registers $name 1
    } elseif {[is_logic $inst] && ![dict exists $seen $name]} {
      dict set seen $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Registers that drive output ports through logic
set nets {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "OUTPUT" && ![string match scan_* [$term getName]] && [$term getNet] ne "NULL"} {
    lappend nets [$term getNet]
  }
}
set seen [dict create]
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[is_flop $inst]} {
      dict set registers $name 1
    } elseif {[is_logic $inst] && ![dict exists $seen $name]} {
      dict set seen $name 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
puts "port_skew: [dict size $registers] registers on port paths"
if {[dict size $registers] == 0} {
  verdict 0 - "no register on a port path of $level"
}

# Propagate the clocks over extracted or estimated wires
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SKEW_SPEF)]} {
  read_spef $::env(PORT_SKEW_SPEF)
  puts "port_skew: parasitics from $::env(PORT_SKEW_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "port_skew: parasitics estimated from placement"
}

# Insertion delay at every register clock pin, by clock
proc insertion {pin_name} {
  set pin [get_pins $pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  return [list [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
}

set port_arrivals [dict create]
set all_arrivals [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set result [insertion $name/CLK]
  if {$result eq {}} {
    incr unclocked
    continue
  }
  lassign $result clock arrival
  dict lappend all_arrivals $clock $arrival
  if {[dict exists $registers $name]} {
    dict lappend port_arrivals $clock $arrival
  }
}
if {$unclocked} {
  verdict 0 - "$unclocked registers of $level have no single clock"
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

set worst_skew 0.0
foreach clock [dict keys $port_arrivals] {
  lassign [summary [dict get $port_arrivals $clock]] low high mean
  set skew [expr {$high - $low}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  puts [format "port_skew: %s %s: %d port registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $level $clock [llength [dict get $port_arrivals $clock]] $low $high $mean $skew]
}

# Pipe clock pins at the top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccs_pipe"} {
    puts [format "port_skew: %s/clk arrival %.1f ps" [$inst getName] \
      [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}

# Balance of axi_clk against clk leaves
set balance_ok 1
if {[dict exists $all_arrivals clk] && [dict exists $all_arrivals axi_clk]} {
  set clk_mean [lindex [summary [dict get $all_arrivals clk]] 2]
  set axi_mean [lindex [summary [dict get $all_arrivals axi_clk]] 2]
  set balance [expr {abs($clk_mean - $axi_mean)}]
  puts [format "port_skew: mean insertion clk %.1f ps, axi_clk %.1f ps, difference %.1f ps" $clk_mean $axi_mean $balance]
  set balance_ok [expr {$balance <= $balance_limit_ps}]
}

set figure [format "%.1fps" $worst_skew]
if {$tree_cells == 0} {
  verdict 0 $figure "no clock tree is built in $level, so the figures above are of an unbuffered clock net"
}
if {!$balance_ok} {
  verdict 0 $figure [format "axi_clk insertion differs from clk by %.1f ps, above %.0f ps" $balance $balance_limit_ps]
}
verdict 1 $figure ""

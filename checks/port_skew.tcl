# Clock insertion at port registers
set root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
set balance_limit_ps 30.0

proc verdict {passed figure reason} {
  if {$passed} {
    puts "CHECK PASS port_skew $figure"
    exit 0
  }
  puts [string trimright "CHECK FAIL port_skew $figure $reason"]
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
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

# Read one corner's Liberty, and the pipe's own view at the top
set corner [string toupper [setting PORT_SKEW_CORNER SS]]
set views {SS slow TT typical FF fast}
if {![dict exists $views $corner]} {
  verdict 0 - "PORT_SKEW_CORNER must be one of [dict keys $views], not $corner"
}
source [file dirname [info script]]/kit_liberty.tcl
set libraries [kit_liberty_files $corner]
if {[info exists ::env(PORT_SKEW_LIBS)]} {
  lappend libraries {*}$::env(PORT_SKEW_LIBS)
} elseif {$level eq "ccs_top"} {
  lappend libraries $root/build/ccs_pipe/views/ccs_pipe_[dict get $views $corner].lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    verdict 0 - "missing Liberty $library"
  }
  read_liberty $library
}
puts "port_skew: Liberty at $corner"
set sdc [setting PORT_SKEW_SDC $root/constraints/${level}_func.sdc]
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

# Find whether the database is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Propagate the clocks over extracted or estimated wires
# A routed database is never timed on estimates: its SPEF is named, or else taken from beside it.
set_propagated_clock [all_clocks]
set spef [setting PORT_SKEW_SPEF ""]
if {$spef eq "" && $routed} {
  set spef [file rootname $db_file].spef
  if {![file isfile $spef]} {
    verdict 0 - "$db_file is routed and has no SPEF: set PORT_SKEW_SPEF"
  }
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    verdict 0 - "missing $spef"
  }
  read_spef $spef
  puts "port_skew: parasitics from $spef"

  # Count loaded drivers left without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict 0 - "report_parasitic_annotation gave no counts"
  }
  set loaded {}
  set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      verdict 0 - "report_parasitic_annotation names $name, which the database does not hold"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  puts "port_skew: $unannotated drivers without parasitics ([llength $loaded] with a load), $partial partly annotated"
  if {[llength $loaded] || $partial} {
    verdict 0 - "[llength $loaded] loaded drivers without parasitics and $partial partly annotated in $spef"
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "port_skew: parasitics estimated from placement"
}

# Insertion delay at a clock pin, midway between its early and late rising arrival
proc insertion {pin_name} {
  set pin [sta::get_port_pin_error pin $pin_name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_of {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  return [get_full_name [lindex $clocks 0]]
}

# Insertion at every register clock pin, by clock
set port_arrivals [dict create]
set all_arrivals [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_of $name/CLK]
  if {$clock eq {}} {
    incr unclocked
    continue
  }
  set arrival [insertion $name/CLK]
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

# Report each clock's sinks, and the port registers' window around its mean
set means [dict create]
foreach clock [lsort [dict keys $all_arrivals]] {
  set arrivals [dict get $all_arrivals $clock]
  lassign [summary $arrivals] low high mean
  dict set means $clock $mean
  puts [format "port_skew: %s %s at %s: %d registers, insertion %.1f min, %.1f mean, %.1f max, skew %.1f ps" \
    $level $clock $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  if {[dict exists $port_arrivals $clock]} {
    lassign [summary [dict get $port_arrivals $clock]] port_low port_high
    puts [format "port_skew: %s %s at %s: %d port registers from %+.1f to %+.1f ps around the mean" \
      $level $clock $corner [llength [dict get $port_arrivals $clock]] [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
  }
}

# Report macro clock pins against their clock's registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ccs_pipe"} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    if {[$term getNet] eq "NULL" || ![$term isInputSignal] && [$term getSigType] ne "CLOCK"} {
      continue
    }
    set clock [clock_of $pin_name]
    if {$clock eq {} || ![dict exists $means $clock]
        || ![string match -nocase *clk* [[$term getMTerm] getName]]} {
      continue
    }
    set arrival [insertion $pin_name]
    puts [format "port_skew: %s %s at %s: macro pin %s %.1f ps, %+.1f ps from the mean" \
      $level $clock $corner $pin_name $arrival [expr {$arrival - [dict get $means $clock]}]]
  }
}

# The pipe's own insertion from its clk pin
if {$level eq "ccs_pipe" && [dict exists $means clk]} {
  set pipe_insertion [expr {[dict get $means clk] - [insertion clk]}]
  puts [format "port_skew: pipe insertion from the clk pin at %s: %.1f ps" $corner $pipe_insertion]
}

# Find the pipe copies
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccs_pipe"} {
    lappend pipes [$inst getName]
  }
}

# Take the pipe's insertion from the flow's file, or measure the pipe's database in a session of its own
set offsets [dict create]
if {[llength $pipes]} {
  if {![dict exists $means clk]} {
    verdict 0 - "no clk register in $level to compare the pipes with"
  }
  set latency_file [setting PORT_SKEW_PIPE_LATENCY $root/build/ccs_pipe/clock_latency.tcl]
  set corner_key [string tolower $corner]
  if {[file isfile $latency_file]} {
    set file [open $latency_file]
    set text [read $file]
    close $file
    if {![regexp "pipe_latency\\($corner_key\\)\\s+(-?\[0-9.\]+)" $text -> pipe_insertion]} {
      verdict 0 - "$latency_file gives no pipe insertion at $corner"
    }
    puts "port_skew: pipe insertion from $latency_file at $corner: $pipe_insertion ps"
  } elseif {[info exists ::env(PORT_SKEW_PIPE_DB)]} {
    puts "port_skew: measuring the pipe in $::env(PORT_SKEW_PIPE_DB)"
    set child_env [list PORT_SKEW_DB=$::env(PORT_SKEW_PIPE_DB) PORT_SKEW_SPEF=[setting PORT_SKEW_PIPE_SPEF ""] \
      PORT_SKEW_LIBS= PORT_SKEW_SDC= PORT_SKEW_CORNER=$corner]
    catch {exec env {*}$child_env [info nameofexecutable] -exit -no_splash -threads 2 $script 2>@1} output
    if {![regexp {pipe insertion from the clk pin at \S+: (-?[0-9.]+) ps} $output -> pipe_insertion]} {
      puts $output
      verdict 0 - "the pipe's own run gave no insertion"
    }
    puts "port_skew: pipe insertion measured at $corner: $pipe_insertion ps"
  } else {
    verdict 0 - "no pipe insertion: $latency_file is missing and PORT_SKEW_PIPE_DB is not set"
  }

  # Compare each pipe's registers (pin arrival plus the pipe's insertion) with the top's clk registers
  set top_mean [dict get $means clk]
  foreach pipe $pipes {
    set pin_arrival [insertion $pipe/clk]
    set total [expr {$pin_arrival + $pipe_insertion}]
    set offset [expr {$total - $top_mean}]
    dict set offsets $pipe $offset
    puts [format "port_skew: %s at %s: clk pin %.1f ps, registers %.1f ps, %+.1f ps from the top's clk registers (%.1f ps)" \
      $pipe $corner $pin_arrival $total $offset $top_mean]
  }
}

# Balance of axi_clk against clk leaves
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means clk]}]
  dict set offsets axi_clk $offset
  puts [format "port_skew: mean insertion at %s clk %.1f ps, axi_clk %.1f ps, difference %+.1f ps" \
    $corner [dict get $means clk] [dict get $means axi_clk] $offset]
}

# Judge the tree and the balances
if {[dict size $offsets]} {
  set worst 0.0
  set over {}
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $balance_limit_ps} {
      lappend over [format "%s %+.1f ps" $name $offset]
    }
  }
  set figure [format "%.1fps" $worst]
} elseif {[info exists pipe_insertion]} {
  set figure [format "%.1fps" $pipe_insertion]
} else {
  set figure -
}
if {$tree_cells == 0} {
  verdict 0 $figure "no clock tree is built in $level, so the figures above are of an unbuffered clock net"
}
if {[dict size $offsets] && [llength $over]} {
  verdict 0 $figure [format "clock arrival differs from the top's clk registers by more than %.0f ps at %s: %s" \
    $balance_limit_ps $corner [join $over {, }]]
}
verdict 1 $figure ""

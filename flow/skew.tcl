# Clock skew and insertion
read_db $::env(IN_DB)
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/clock_util.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set report_file $::env(SKEW_REPORT)
set report [open $report_file w]

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed [file rootname $report_file].spef
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

proc say {line} {
  puts "skew: $line"
  puts $::report $line
}

say "Clock skew and insertion of $::env(DESIGN), $::env(IN_DB), parasitics from $source, times in ps"
say ""

# Registers by clock and corner
set latencies [register_latencies]
set means {}
say [format "%-8s %-6s %8s %8s %8s %8s %8s" clock corner registers min mean max skew]
dict for {clock corners} $latencies {
  dict for {corner pins} $corners {
    set values [dict values $pins]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    say [format "%-8s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
say ""

# Macro clock pins against their clock's registers
say "Macro clock pins, latency and offset from the registers' mean"
foreach entry [macro_clock_pins] {
  lassign $entry inst pin net
  set name "[$inst getName]/$pin"
  dict for {clock corners} $means {
    dict for {corner mean} $corners {
      if {[catch {pin_latency $name $clock $corner} latency]} {
        continue
      }
      say [format "  %-60s %-8s %-4s %8.1f %+8.1f" $name $clock $corner $latency [expr {$latency - $mean}]]
    }
  }
}
say ""

# Registers on port paths, against the mean of their clock
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk axi_clk scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  if {[string match {*DF*} [get_property $inst ref_name]]} {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {[string match {*DF*} [get_property $inst ref_name]]} {
    dict set port_registers [get_full_name $inst] 1
  }
}
say "Registers on port paths: [dict size $port_registers]"
dict for {clock corners} $latencies {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  dict for {corner pins} $corners {
    set mean [dict get $means $clock $corner]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin latency} $pins {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $port_registers $inst]} {
        continue
      }
      incr count
      if {abs($latency - $mean) > abs($worst)} {
        set worst [expr {$latency - $mean}]
        set worst_pin $pin
      }
    }
    say [format "  %-8s %-4s %5d registers, worst %+7.1f ps from the mean (%s), allowance %.1f ps" \
      $clock $corner $count $worst $worst_pin $limit]
  }
}
say ""

# Pipe insertion from its clock pin, for the top's tree
if {$::env(DESIGN) eq "ccs_pipe" && [info exists ::env(LATENCY_FILE)]} {
  set file [open $::env(LATENCY_FILE) w]
  puts $file "# Pipe clock insertion from its clk pin, in ps, by $::env(IN_DB)"
  dict for {corner mean} [dict get $means clk] {
    set insertion [expr {$mean - [pin_latency clk clk $corner]}]
    puts $file [format "set pipe_latency(%s) %.1f" $corner $insertion]
    say [format "Pipe insertion from the clk pin at %s: %.1f ps" $corner $insertion]
  }
  close $file
}

# Pipes and clock domains at the top
if {$::env(DESIGN) eq "ccs_top"} {
  source $::env(PIPE_LATENCY)
  say "Pipe registers (pin arrival plus the pipe's own insertion) against the top's clk registers"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ccs_pipe"} {
      continue
    }
    foreach corner [dict keys [dict get $means clk]] {
      set arrival [pin_latency "[$inst getName]/clk" clk $corner]
      set pipe_mean [expr {$arrival + $pipe_latency($corner)}]
      say [format "  %-8s %-4s pin %7.1f, registers %7.1f, offset %+7.1f" [$inst getName] $corner $arrival \
        $pipe_mean [expr {$pipe_mean - [dict get $means clk $corner]}]]
    }
  }
  if {[dict exists $means axi_clk]} {
    foreach corner [dict keys [dict get $means clk]] {
      set offset [expr {[dict get $means axi_clk $corner] - [dict get $means clk $corner]}]
      say [format "axi_clk registers against clk registers at %s: %+7.1f ps (balance target within 30 ps)" $corner $offset]
    }
  }
}
close $report

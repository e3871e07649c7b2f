# Clock latency helpers
source /opt/signoff/sdc.tcl

# Latency of every register clock pin in ps, as {clock {corner {pin value ...}}}
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set found $clock $corner [sta::get_full_name $pin] [sta::time_sta_ui $seconds]
      }
    }
  }
  return $found
}

# Mean latency in ps of one clock's registers at one corner
proc mean_latency {clock corner} {
  set values [dict values [dict get [register_latencies] $clock $corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Rising-edge latency in ps of any clock pin, at one corner
proc pin_latency {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Clock pins of macros and hardened blocks, as {instance pin net}
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] ne "CLOCK" && ![string match -nocase *clk* [[$term getMTerm] getName]]} {
        continue
      }
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lappend found [list $inst [[$term getMTerm] getName] $net]
    }
  }
  return $found
}

# Find the driver of a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# True when a net hangs from the given net through buffers only, no clock gate between
proc below_through_buffers {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set term [net_driver $net]
    if {$term eq "NULL" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf nets of the ungated register tree, with their drivers' positions
proc register_leaves {root} {
  set leaves {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set term [net_driver $net]
    if {$term ne "NULL" && [below_through_buffers $net $root]} {
      lassign [[$term getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

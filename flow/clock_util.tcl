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

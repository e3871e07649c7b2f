# Flat timing across the hierarchy
set root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc verdict {passed figure reason} {
  if {$passed} {
    puts "CHECK PASS flat_timing $figure"
    exit 0
  }
  puts [string trimright "CHECK FAIL flat_timing $figure $reason"]
  exit 1
}

set corners {SS TT FF}
set modes {func shift}
set threads [setting FLAT_THREADS 2]

# Run each mode and corner in a process of its own
# One Liberty corner a session, because the clock latencies that the SDC measures follow the loaded corner.
if {[setting FLAT_CORNER ""] eq "" || [setting FLAT_MODE ""] eq ""} {
  set run_corners [setting FLAT_CORNER $corners]
  set run_modes [setting FLAT_MODE $modes]
  set runs 0
  set worst {}
  set failures {}
  foreach mode $run_modes {
    foreach corner $run_corners {
      puts "flat_timing: run $mode at $corner"
      incr runs
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_REPORT) [setting FLAT_REPORT_DIR $root/build/flat]/timing_${mode}_[string tolower $corner].rpt
      set last ""
      set child [open |[list [info nameofexecutable] -no_splash -exit $script 2>@1] r]
      while {[gets $child line] >= 0} {
        puts "  $line"
        if {[string match "CHECK *" $line]} {
          set last $line
        }
      }
      set status [catch {close $child}]
      if {![regexp {^CHECK (PASS|FAIL) flat_timing (\S+)} $last -> result figure]} {
        lappend failures "$mode $corner gave no verdict"
        continue
      }
      if {[regexp {^(-?[0-9.]+)ps$} $figure -> slack] && ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
      if {$result ne "PASS" || $status} {
        lappend failures "$mode $corner $figure"
      }
    }
  }
  set figure [expr {$worst eq {} ? "-" : [format "%.1fps" $worst]}]
  if {[llength $failures]} {
    verdict 0 $figure "[llength $failures] of $runs runs failed: [join $failures {, }]"
  }
  verdict 1 $figure ""
}

# Run a command with its messages held, so that its warnings can be counted
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    error $message
  }
  return $text
}

# Add a heading to the report
proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text\n"
  close $channel
}

# Name the region of a path's start or end
proc region {pin} {
  if {[regexp {^(u_pipe\d+)/} [get_full_name $pin] -> pipe]} {
    return $pipe
  }
  return top
}

# The mode's SDC with its port budgets counted from the registers that the top's own sign-off counts them
# from. In a flat session at_mean_arrival would take the mean over every register, the pipes' (most of them)
# included, where the top's sign-off takes it over the top's own registers with the pipes as macros; the
# port budgets are the top's boundary, so the flat session keeps the top's reference registers. r35's flat
# runs counted from pipe registers (u_pipe3/seed_load_reg/CLK, u_pipe0/...threshold...) with the SDC's own
# choice. FLAT_REFERENCE=sdc keeps that choice (the small bad-input cases have no database).
proc top_reference_sdc {sdc corner report_file} {
  global root
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set clocks {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
    lappend clocks $clock
  }
  set clocks [lsort -unique $clocks]
  if {![llength $clocks]} {
    verdict 0 - "FLAT_REFERENCE=top: $sdc has no port budget by at_mean_arrival"
  }
  set view [dict get {SS slow TT typical FF fast} $corner]
  set ::env(FLAT_PIPE_VIEW) [string map [list "{view}" $view] \
    [setting FLAT_PIPE_VIEW $root/build/ccs_pipe/views/ccs_pipe_{view}.lib]]
  set ::env(FLAT_TOP_DB) [setting FLAT_TOP_DB $root/build/ccs_top/6_final.odb]
  # The reference session reads the top's own extraction, as the flat session below does. make's recipe
  # left it unset, and r38's check failed in all six runs on that alone.
  set ::env(FLAT_TOP_SPEF) [string map [list "{corner}" [string tolower $corner]] \
    [setting FLAT_TOP_SPEF $root/build/ccs_top/6_final.spef]]
  set ::env(FLAT_SDC) $sdc
  if {[catch {exec openroad -exit -no_splash -threads 1 $root/checks/flat_reference.tcl 2>@1} output]} {
    verdict 0 - "the top's reference session failed: [lrange [split [string trim $output] \n] end-4 end]"
  }
  set pins [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^reference: error: (.*)} $line -> message]} {
      verdict 0 - "the top's reference session: $message"
    }
    if {[regexp {^reference: (\S+) (\S+)$} $line -> clock pin]} {
      dict set pins $clock $pin
    }
  }
  foreach clock $clocks {
    if {![dict exists $pins $clock]} {
      verdict 0 - "the top's reference session chose no register for $clock"
    }
    set pin [dict get $pins $clock]
    set escaped [string map {[ \\[ ] \\]} $pin]
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"] $text]
    puts "flat_timing: port budgets count from $clock at $pin, as in the top's own session at $corner"
  }
  if {[regexp {at_mean_arrival} $text]} {
    verdict 0 - "FLAT_REFERENCE=top: at_mean_arrival left in the SDC after substitution"
  }
  set out [file rootname $report_file]_reference.sdc
  set channel [open $out w]
  puts $channel "# Generated by checks/flat_timing.tcl from $sdc: port budgets from the top's own reference registers"
  puts -nonewline $channel $text
  close $channel
  return $out
}

# Time one mode at one corner
proc measure {} {
  global root corners modes threads

  # Settings of this run
  set corner [string toupper [setting FLAT_CORNER SS]]
  set mode [setting FLAT_MODE func]
  if {$corner ni $corners} {
    verdict 0 - "FLAT_CORNER must be one of $corners, not $corner"
  }
  if {$mode ni $modes} {
    verdict 0 - "FLAT_MODE must be one of $modes, not $mode"
  }
  set corner_tag [string tolower $corner]
  set pipe_netlist [setting FLAT_PIPE_NETLIST $root/build/ccs_pipe/6_final.v]
  set top_netlist [setting FLAT_TOP_NETLIST $root/build/ccs_top/6_final.v]
  set pipe_spef [string map [list "{corner}" $corner_tag] [setting FLAT_PIPE_SPEF $root/build/ccs_pipe/6_final.spef]]
  set top_spef [string map [list "{corner}" $corner_tag] [setting FLAT_TOP_SPEF $root/build/ccs_top/6_final.spef]]
  set sdc [setting FLAT_SDC $root/constraints/ccs_top_${mode}.sdc]
  set report_file [setting FLAT_REPORT $root/build/flat/timing_${mode}_${corner_tag}.rpt]
  puts "flat_timing: $mode mode at $corner, [expr {$threads == 1 ? "1 thread" : "$threads threads"}]"
  foreach file [list $pipe_netlist $top_netlist $pipe_spef $top_spef $sdc] {
    if {![file isfile $file]} {
      verdict 0 - "missing $file"
    }
  }
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "Flat timing of ccs_top, $mode mode at $corner, times in ps"
  puts $report "Netlists: $top_netlist, $pipe_netlist"
  puts $report "Parasitics: $top_spef, $pipe_spef"
  close $report
  sta::set_thread_count $threads

  # Read the kit's Liberty of one corner
  if {![info exists ::env(FLOW_HOME)]} {
    verdict 0 - "set FLOW_HOME to the flow's installation, which holds the ASAP7 platform"
  }
  source [file join $root checks kit_liberty.tcl]
  set libraries [kit_liberty_files $corner]
  # The FF RVT SIMPLE view has extra XOR arcs (1111) and the kit's views time some groups from output pins (1212).
  suppress_msg 1111 1212
  foreach library $libraries {
    if {![file isfile $library]} {
      verdict 0 - "missing Liberty $library"
    }
    read_liberty $library
  }
  puts "flat_timing: read [llength $libraries] Liberty files of $corner"

  # Link the top with the pipe as a module
  read_verilog $pipe_netlist
  read_verilog $top_netlist
  set link_log [capture {
    set linked [link_design ccs_top]
  }]
  puts -nonewline $link_log
  if {!$linked} {
    verdict 0 - "ccs_top does not link"
  }
  # Taps, fillers and decaps have no Liberty view and no signal pin, so they may stay black boxes.
  set missing {}
  foreach {all module} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      lappend missing $module
    }
  }
  if {[llength $missing]} {
    verdict 0 - "modules left as black boxes: [join $missing {, }]"
  }
  set pipes {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "ccs_pipe"} {
      if {![get_property $cell is_hierarchical]} {
        verdict 0 - "[get_full_name $cell] is not linked to the pipe's netlist"
      }
      lappend pipes [get_full_name $cell]
    }
  }
  if {![llength $pipes]} {
    verdict 0 - "no ccs_pipe instance in ccs_top"
  }
  puts "flat_timing: linked ccs_top with [llength $pipes] pipes ([join $pipes {, }])"

  # Read the top's parasitics, then each pipe copy's
  set spef_log [capture {
    read_spef $top_spef
    foreach pipe $pipes {
      read_spef -path $pipe $pipe_spef
    }
  }]
  puts -nonewline $spef_log
  set spef_warnings [regexp -all -line {^Warning} $spef_log]
  if {$spef_warnings} {
    verdict 0 - "$spef_warnings warnings while reading the parasitics"
  }
  puts "flat_timing: read $top_spef, and $pipe_spef for each pipe"

  # Count drivers left without parasitics
  # A driver with no load has no wire to annotate: unconnected spare outputs and dangling buffers.
  set annotation [capture {
    report_parasitic_annotation -report_unannotated
  }]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict 0 - "report_parasitic_annotation gave no counts"
  }
  set loaded {}
  set unloaded 0
  set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      verdict 0 - "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] ne "output"} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "flat_timing: $unannotated drivers without parasitics ($unloaded with no load), $partial partly annotated"
  if {[llength $loaded] || $partial} {
    verdict 0 - "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, first: [lrange $loaded 0 4]"
  }

  # Read the mode's constraints on the built clock tree, with the top's port budget references
  set reference [setting FLAT_REFERENCE top]
  if {$reference ni {top sdc}} {
    verdict 0 - "FLAT_REFERENCE must be top or sdc, not $reference"
  }
  if {$reference eq "top"} {
    set sdc [top_reference_sdc $sdc $corner $report_file]
  }
  set ::clock_tree_built 1
  set sdc_log [capture {
    read_sdc $sdc
  }]
  puts -nonewline $sdc_log
  set sdc_warnings [regexp -all -line {^Warning} $sdc_log]
  if {$sdc_warnings} {
    verdict 0 - "$sdc_warnings warnings while reading $sdc"
  }
  set_propagated_clock [all_clocks]

  # Shift mode holds scan_en at 1. OpenSTA passes no rising edge through a clock gate whose SE pin is
  # held at 1, which leaves every register behind a gate without a timed path (52,802 unconstrained
  # endpoints in r34). scan_en reaches only the scan flops' and the clock gates' SE pins (through
  # buffers), so hold the scan flops' SE pins at 1 instead of the port: each flop shifts from SI as
  # before, and each gate passes the clock with its SE pin left free, as an open gate does.
  if {$mode eq "shift"} {
    set scan_en [get_ports -quiet scan_en]
    if {$scan_en eq ""} {
      verdict 0 - "shift mode: no scan_en port"
    }
    unset_case_analysis $scan_en
    set flop_se {}
    set gate_se 0
    set other {}
    foreach pin [get_pins -hierarchical */SE] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match SDFH* $ref]} {
        lappend flop_se $pin
      } elseif {[string match ICG* $ref]} {
        incr gate_se
      } else {
        lappend other "[get_full_name $pin] ($ref)"
      }
    }
    if {[llength $other]} {
      verdict 0 - "shift mode: SE pins of cells that are neither scan flops nor clock gates: [lrange $other 0 4]"
    }
    if {![llength $flop_se]} {
      verdict 0 - "shift mode: no scan flop's SE pin found"
    }
    set_case_analysis 1 $flop_se
    puts "flat_timing: shift mode holds the SE pins of [llength $flop_se] scan flops at 1 in place of the scan_en port; $gate_se clock gates' SE pins left free"
  }

  # In function mode the top's SDC holds the scan inputs at a constant, in place of a false path, so that
  # their paths (r38: -30.2 ps at SS from scan_in[0] across the die into u_pipe0) are not timed. That stands
  # only if a scan input reaches nothing but SI pins of scan flops whose SE is held at 0, so that each flop's
  # multiplexer selects D. Trace every scan input's fanout through the flat netlist and check each endpoint.
  if {$mode eq "func"} {
    set scan_inputs {}
    foreach port [get_ports -quiet scan_in*] {
      if {[regexp {^scan_in\[\d+\]$} [get_full_name $port]]} {
        lappend scan_inputs $port
      }
    }
    if {[llength $scan_inputs]} {
      set from_pins {}
      foreach port $scan_inputs {
        lappend from_pins [sta::get_port_pin $port]
      }
      set ends [get_fanout -from $from_pins -endpoints_only -flat -trace_arcs all]
      set held 0
      set bad {}
      foreach pin $ends {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
          lappend bad "$name (a port)"
          continue
        }
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {![string match SDFH* $ref] || [get_property $pin lib_pin_name] ne "SI"} {
          lappend bad "$name ($ref)"
          continue
        }
        set se [get_pins -quiet [get_full_name $cell]/SE]
        set value [expr {$se eq "" ? "none" : [sta::pin_sim_logic_value $se]}]
        if {$value ne "0"} {
          lappend bad "$name (SE at $value)"
          continue
        }
        incr held
      }
      if {[llength $bad] || !$held} {
        verdict 0 - "function mode: the scan inputs reach [llength $bad] pins that are not SI pins of scan flops with SE at 0 ($held are), first: [lrange $bad 0 4]"
      }
      puts "flat_timing: function mode: the [llength $scan_inputs] scan inputs reach $held SI pins of scan flops with SE at 0, and nothing else"
    }
  }

  # Carry the pipe's macro derate, which is in the pipe's SDC and not the top's. The ring and vote macros have a
  # typical view only, so their delays carry 10% at every corner.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  puts "flat_timing: read $sdc"
  foreach {name pin} [array get ::clock_arrival::chosen] {
    puts "flat_timing: port budgets count from [lindex [split $name ,] 0] at [lindex [split $name ,] 1]"
  }

  # Check that every register has a clock and every endpoint a constraint
  set setup_log [capture {
    check_setup -verbose -no_clock -unconstrained_endpoints
  }]
  set unclocked 0
  set unconstrained 0
  set heading ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading] || [string trim $line] eq ""} {
      continue
    }
    if {[string match "*no clock*" $heading]} {
      incr unclocked
    } elseif {[string match "*unconstrained*" $heading]} {
      incr unconstrained
    }
  }
  puts "flat_timing: $unclocked register clock pins without a clock, $unconstrained unconstrained endpoints"
  set problems {}
  if {$unclocked || $unconstrained} {
    lappend problems "$unclocked register clock pins without a clock and $unconstrained unconstrained endpoints"
  }

  # Worst slack, total negative slack and violating endpoints
  set summary {}
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    if {$wns > 1e6} {
      verdict 0 - "no path is timed for $check"
    }
    dict set summary $check $wns
    puts [format "flat_timing: %s %s at %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
      $mode $check $corner $wns $tns $count]
  }

  # Slack by region among the worst endpoints
  set ranked 2000
  foreach {check side} {setup max hold min} {
    set regions [dict create]
    set paths [find_timing_paths -path_delay $side -group_path_count $ranked -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set from [region [get_property $path startpoint]]
      set to [region [get_property $path endpoint]]
      if {$from eq $to} {
        set name "inside $from"
      } elseif {$from eq "top"} {
        set name "into $to"
      } elseif {$to eq "top"} {
        set name "out of $from"
      } else {
        set name "$from to $to"
      }
      set slack [get_property $path slack]
      if {![dict exists $regions $name] || $slack < [dict get $regions $name]} {
        dict set regions $name $slack
      }
    }
    set line {}
    foreach name [lsort [dict keys $regions]] {
      lappend line [format "%s %.1f" $name [dict get $regions $name]]
    }
    puts "flat_timing: $check by region, worst of the [llength $paths] worst endpoints: [join $line {, }]"
  }

  # Write the worst paths
  heading $report_file "Worst setup paths"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $report_file
  heading $report_file "Worst hold paths"
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report_file

  # Paths across each pipe's boundary
  set boundary_worst {}
  foreach pipe $pipes {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $pipe/*] {
      if {[get_full_name $pin] eq "$pipe/clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    foreach {direction pins} [list inputs $inputs outputs $outputs] {
      if {![llength $pins]} {
        continue
      }
      set line {}
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.0]
        set worst [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
          lappend line "$check no path"
          continue
        }
        set slack [get_property [lindex $worst 0] slack]
        if {![dict exists $boundary_worst $check] || $slack < [dict get $boundary_worst $check]} {
          dict set boundary_worst $check $slack
        }
        lappend line [format "%s %.1f ps (%d violating)" $check $slack [llength $paths]]
        heading $report_file "Worst $check path through the $direction of $pipe"
        report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $report_file
      }
      puts "flat_timing: $pipe $direction: [join $line {, }]"
    }
  }
  puts "flat_timing: worst paths in $report_file"

  # Judge both checks at this corner
  set setup [dict get $summary setup]
  set hold [dict get $summary hold]
  set worst [expr {min($setup, $hold)}]
  set figure [format "%.1fps" $worst]
  set boundary [list]
  foreach check {setup hold} {
    if {[dict exists $boundary_worst $check]} {
      lappend boundary [format "%s %.1f ps" $check [dict get $boundary_worst $check]]
    }
  }
  set detail [format "setup %.1f ps, hold %.1f ps, across the pipe boundaries %s" $setup $hold [join $boundary {, }]]
  if {$worst < 0} {
    set problems [linsert $problems 0 "negative slack in $mode at $corner: $detail"]
  }
  if {[llength $problems]} {
    verdict 0 $figure [join $problems {; }]
  }
  puts "flat_timing: $detail"
  verdict 1 $figure ""
}

if {[catch measure message]} {
  puts stderr $::errorInfo
  verdict 0 - "stopped: $message"
}

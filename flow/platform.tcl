# ASAP7 views
set_thread_count $::env(THREADS)

# Marks a flow session for the SDCs, which take the scan inputs out differently for sign-off
# (constraints/ccs_top_func.sdc)
set ::flow_session 1

# Quiet the Liberty readers. The FF RVT SIMPLE view has extra XOR arcs (1111), each corner reads
# the same fakeram view (1140), and the kit's views time some groups from output pins (1212).
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
suppress_message PPL 70

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}

# Read the LEFs unless a database already holds them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {$::env(DESIGN) eq "ccs_top"} {
    read_lef $::env(BUILD_DIR)/ccs_pipe/abstract/ccs_pipe.lef
  }
}

# Liberty by corner
set corner_names {ss SS ff FF tt TT}
set view_names {ss slow ff fast tt typical}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_names $corner]
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  }
  # The fakeram views are typical only, so both corners read the same file.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$::env(DESIGN) eq "ccs_top"} {
    read_liberty -corner $corner $::env(BUILD_DIR)/ccs_pipe/abstract/ccs_pipe_[dict get $view_names $corner].lib
  }
}

# Wire parasitics and repair cells, once a design is loaded
if {[ord::get_db_block] ne "NULL"} {
  source $platform/setRC.tcl

  # M8 and M9 have no resistance in the platform, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires on M5
  set_wire_rc -clock -layer M5

  # Scan flops stay free to size (SDFHx1 to x4); only their falling-edge twins are barred
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* SDFL* TIE*}
}

# Read an SDC and stop on any warning, so that a pattern that matches nothing ends the stage
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_saved
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_saved ::sta::sta_warn
  if {$failed} {
    error "constraints: $file: $result"
  }
  puts "constraints: read $file"
}

# Stop on unconstrained endpoints, unclocked registers and other setup faults. The one exception is
# a top output fed straight from a pipe's scan_out, which has no arc until the chains are stitched.
proc check_constraints {} {
  set report $::env(OUT_DIR)/check_setup.rpt
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops \
    -generated_clocks -multiple_clock > $report]
  if {$clean} {
    puts "constraints: check_setup is clean"
    return
  }
  set faults {}
  set unstitched {}
  set heading ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading] || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    if {[string match "*unconstrained endpoints*" $heading] && [from_pipe_scan_out $name]} {
      lappend unstitched $name
    } else {
      lappend faults "$heading $name"
    }
  }
  close $file
  if {[llength $faults]} {
    error "constraints: check_setup found [llength $faults] faults, first: [lrange $faults 0 4]"
  }
  puts "constraints: check_setup is clean but for [llength $unstitched] outputs from unstitched pipe scan chains"
}

proc from_pipe_scan_out {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 0
  }
  set sources [get_fanin -to $port -startpoints_only -flat]
  if {![llength $sources]} {
    return 0
  }
  foreach pin $sources {
    if {[get_property $pin is_port] || ![string match "*/scan_out*" [get_full_name $pin]]
        || [get_property [get_cells -of_objects $pin] ref_name] ne "ccs_pipe"} {
      return 0
    }
  }
  return 1
}

# Extract the routed wires and give them to timing. extract_parasitics alone annotates nothing: after it,
# every net read 0 fF of wire, so the routed pipe of r16 read +117.3 ps of setup where its SPEF gives
# -185.0 ps (r17). The SPEF is therefore written and read back for every corner of the session (the kit has
# one set of RC rules), and the stage stops if a loaded driver is left without parasitics.
# extract_parasitics also drops the detailed router's patches from the database in memory ('signoff help
# layout'), so a session that writes or routes the database again extracts only after its write_db, or
# reads a SPEF extracted in a session of its own (flow/extract.tcl, read_routed_spef)
proc extract_routed {spef_file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_routed_spef $spef_file
}

# Read a routed level's SPEF for every corner of the session, and stop if a loaded driver has no parasitics
proc read_routed_spef {spef_file} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "extract_routed: report_parasitic_annotation gave no counts"
  }
  set block [ord::get_db_block]
  set loaded 0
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
      error "extract_routed: report_parasitic_annotation names $name, which the database does not hold"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  if {$loaded || $partial} {
    error "extract_routed: $loaded loaded drivers without parasitics and $partial partly annotated in $spef_file"
  }
  puts "extract_routed: $spef_file read for [join $corners {, }]; $unannotated unloaded drivers without parasitics"
}

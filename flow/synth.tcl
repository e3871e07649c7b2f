# Synthesis
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# SS libraries, LVT first
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]

# DFFHQx4 has no scan twin and the other flops are not wanted, so only DFFHQN is left to dfflibmap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* TIE* TAPCELL* FILLER* DECAP*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read cells and macros as blackboxes
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# read the RTL
set blackboxes {ccs_clock_gate}
if {$design eq "ccs_top"} {
  lappend blackboxes ccs_pipe
}
set slang_args [list --top $design --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
setattr -unset init
hierarchy -check -top $design

# keep the vote nets that the revision B change is made on
setattr -set keep 1 w:*vote_stale w:*vote_replace

# Keep the registers that the RTL copies for fanout, so that each can be placed by its loads: the per-pipe
# resets and the core reset stage beside them, each unit's own reset register, and the counters' event
# register, which has the same D and clock as the units' reset registers and would otherwise absorb them.
# With equal D and clock and no enable, synthesis keeps one register of each such group.
yosys proc
foreach wire {pipe_rst_n_q core_stage_q reset_n_q count_event} {
  setattr -set keep 1 w:*$wire %ci1 c:* %i
}

# map the clock gate wrapper to an ICG with its test enable on scan_en
techmap -map [file dirname [info script]]/clock_gate_map.v t:ccs_clock_gate

# coarse and fine generic synthesis
synth -top $design -flatten -run :fine
synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
opt -purge

splitnets

# gate register enables of eight or more flops
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys cd $design
foreach cell [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd

# name registers after the nets they drive
yosys rename -wire -suffix _reg t:*DFF*

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic for delay at SS
setundef -zero
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D 943 -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Each register kept above is still a register of its own
set kept_registers(ccs_top) {core_rst_n_reg pipe_rst_n[0]_reg pipe_rst_n[1]_reg pipe_rst_n[2]_reg pipe_rst_n[3]_reg}
set kept_registers(ccs_pipe) {u_vote.reset_n_q_reg u_cand.reset_n_q_reg u_regs.count_event[10]_reg}
yosys cd $design
foreach name $kept_registers($design) {
  set found [tee -q -s result.string select -list t:DFF* n:[string map {[ \[ ] \]} $name] %i]
  if {[llength $found] != 1} {
    error "synth: register $name is not in the netlist (merged with an equal register?)"
  }
}
yosys cd

# report and write
tee -o $out_dir/synth_check.rpt check -mapped
set stat_libs {}
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

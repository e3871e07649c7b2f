# Revision B top: netlist against its synthesis
yosys -import

set gold_file $::env(GOLD)
set gate_file $::env(GATE)
set work $::env(WORK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Write the models of the registers and clock gates
# Every register is cut into a state input and next-state and clock outputs, and a clock gate is taken as
# CLK & (ENA | SE), which is how a gated register behaves at its rising edge. The register that holds
# revision B's flag in the edited netlist stores its complement, so it gets an inverting model.
set models [open $work/models.v w]
foreach vt {L R SL} {
  foreach size {1 2 3 4} {
    puts $models "module SDFHx${size}_ASAP7_75t_$vt (input CLK, D, SE, SI, output QN);\
      reg state; always @(posedge CLK) state <= SE ? SI : D; assign QN = ~state; endmodule"
    puts $models "module DFFHQNx${size}_ASAP7_75t_$vt (input CLK, D, output QN);\
      reg state; always @(posedge CLK) state <= D; assign QN = ~state; endmodule"
  }
  foreach size {1 2 3 4 5 6p67DC 8DC 2p67DC 4DC 5p33DC} {
    puts $models "module ICGx${size}_ASAP7_75t_$vt (input CLK, ENA, SE, output GCLK);\
      assign GCLK = CLK & (ENA | SE); endmodule"
  }
  puts $models "module TAPCELL_ASAP7_75t_$vt (); endmodule"
}
puts $models "module eco_inverted_flop (input CLK, D, SE, SI, output QN);\
  reg state; wire state_n = ~state; always @(posedge CLK) state <= ~(SE ? SI : D); assign QN = ~state_n; endmodule"
close $models

# Read the cells' functions, and the macros and the pipe as blackboxes
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty -lib $lib_dir/$macro.lib
}
read_slang --top ccs_top --ignore-assertions --blackboxed-module ccs_pipe --blackboxed-module ccs_clock_gate \
  {*}[glob $::env(RTL_DIR)/*.sv]
delete ccs_top
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -overwrite -ignore_miss_func {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_verilog $work/models.v

# Read both netlists
puts "equiv: gold $gold_file"
puts "equiv: gate $gate_file"
read_verilog $gold_file
yosys rename ccs_top gold
read_verilog $gate_file
yosys rename ccs_top gate

# Map the flag's register onto the synthesized one
if {[info exists ::env(FLAG_FLOP)] && $::env(FLAG_FLOP) ne ""} {
  yosys cd gate
  yosys rename $::env(FLAG_FLOP) $::env(FLAG_REGISTER)
  chtype -set eco_inverted_flop $::env(FLAG_REGISTER)
  yosys cd
  puts "equiv: $::env(FLAG_FLOP) compared with $::env(FLAG_REGISTER), inverted"
}

# Flatten, cut registers and macros, and hold scan_en low
yosys proc -noopt
flatten gold gate
opt_clean gold gate
foreach module {gold gate} {
  yosys cd $module
  expose -evert-dff {t:$dff}
  expose -evert t:ccs_pipe t:fakeram_256x128
  delete -port w:scan_en w:scan_out
  connect -set scan_en 1'b0
  yosys cd
}

# Spare registers are free in the edited netlist: their states are inputs that gold also gets, and their
# next states are not compared
yosys cd gate
set spare_states [tee -q -s result.string select -list w:spare_*.state.q]
yosys cd
foreach wire $spare_states {
  add -input [regsub {^gate/} $wire {}] 1 gold
}
delete -port gate/w:spare_*.state.d gate/w:spare_*.state.c
puts "equiv: [llength $spare_states] spare register states left free"

# Compare port by port
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -q -o $work/equiv_status.txt equiv_status
set report [open $work/equiv_status.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {Of those cells (\d+) are proven and (\d+) are unproven} $line -> proven unproven]} {
    puts "equiv: $proven points proven, $unproven unproven"
  } elseif {[string match "*Unproven*" $line]} {
    puts "equiv: [string trim $line]"
  }
}
close $report
equiv_status -assert
puts "equiv: PASS"

# Revision B top with two ECO connections swapped
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Find a pin of the spare gate that drives a net
proc gate_pin {net_name pin} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "swap: no net $net_name"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] findITerm $pin]
    }
  }
  error "swap: $net_name has no driver"
}

# Swap the clear's write data bit with the read term's write flag
set first [gate_pin eco_b_clear_n B]
set second [gate_pin eco_b_read_flag A1]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swap: [[$first getInst] getName]/B on [$second_net getName], [[$second getInst] getName]/A1 on [$first_net getName]"

write_verilog $::env(OUT_VERILOG)
puts "swap: wrote $::env(OUT_VERILOG)"

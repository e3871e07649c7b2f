# Port budgets of the top's own sign-off, for checks/flat_timing.tcl (run in openroad by it)
#
# The top's SDC counts its port budgets from the register nearest the mean clock arrival (at_mean_arrival).
# In the top's own sign-off that mean runs over the top's registers, with the pipes and SRAMs as macros. This
# session loads the top as its sign-off does (routed database, its SPEF, the pipe's timing view and the kit's
# Liberty of one corner), reads the mode's SDC and prints the register that at_mean_arrival chose for each
# clock, as 'reference: CLOCK PIN'.
foreach name {FLAT_CORNER FLAT_SDC FLAT_TOP_DB FLAT_TOP_SPEF FLAT_PIPE_VIEW FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reference: error: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
suppress_message STA 1111
suppress_message STA 1212
source [file dirname [info script]]/kit_liberty.tcl
set libraries [kit_liberty_files $corner]
lappend libraries $::env(FLAT_PIPE_VIEW)
foreach file [concat $libraries [list $::env(FLAT_TOP_DB) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]] {
  if {![file isfile $file]} {
    puts "reference: error: missing $file"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(FLAT_TOP_DB)
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set found 0
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock name
  puts "reference: $clock $name"
  incr found
}
if {!$found} {
  puts "reference: error: the SDC chose no reference register"
  exit 1
}

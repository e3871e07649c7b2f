# Drop the wires of the nets on the pins that earlier detailed-route tries could not reach (DRT-1231 in
# the logs of ACCESS_LOGS), so that the router lays those nets again on their kept global routes. Prints
# each net with the given prefix and returns the dropped nets' names.
proc drop_unreachable_nets {block prefix} {
  set dropped {}
  foreach log [expr {[info exists ::env(ACCESS_LOGS)] ? $::env(ACCESS_LOGS) : ""}] {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
        continue
      }
      set cut [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "$prefix: no instance for the pin $pin_name in $log"
      }
      set term [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$prefix: no net on the pin $pin_name in $log"
      }
      set net [$term getNet]
      if {[lsearch -exact $dropped [$net getName]] < 0} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend dropped [$net getName]
        puts "$prefix: $pin_name had no access point, its net [$net getName] routed again"
      }
    }
    close $file
  }
  return $dropped
}

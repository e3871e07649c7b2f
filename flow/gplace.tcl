# Global placement
read_db $::env(OUT_DIR)/3_pdn.odb
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/array_place.tcl
read_constraints $::env(SDC_FILE)
check_constraints

# Keep revision B's named nets, whose buffers the timing-driven placement would otherwise remove: vote_replace
# was gone from the placed pipe of r19 and r23, and with it the anchor of the spares beside the V4 logic
foreach name {u_vote.vote_replace u_vote.vote_stale u_snapshot.snapshot_taken} {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set_dont_touch $net
    puts "gplace: $name kept"
  }
}

# Registers that drive a block's pin (PIN_REGISTERS, a pattern of register names): each is set just outside
# the block's edge at the pin that it drives, through at most one inverter or buffer, and held FIRM while
# global placement runs, then set back to PLACED so that legalization may move it a site or two. The top's
# per-pipe reset registers go beside their pipes' rst_n pins, so that the long wire of the reset is timed
# between two of the top's registers and the pin sees one short net.
proc block_pin_load {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return $term
    }
    if {[regexp {^(INV|BUF)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach next [[$out getNet] getITerms] {
            if {[$next isInputSignal] && [[[$next getInst] getMaster] isBlock]} {
              return $next
            }
          }
        }
      }
    }
  }
  return NULL
}

proc place_by_block_pins {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set held {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set pin [block_pin_load [$term getNet]]
      }
    }
    if {$pin eq "NULL"} {
      error "gplace: [$inst getName] drives no block pin"
    }
    set box [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set gap [expr {int(1.0 * $dbu)}]
    # the nearest edge of the block
    set edges [list \
      [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
      [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]] \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}]] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    puts [format "gplace: %s placed at (%.3f, %.3f) um beside %s/%s" [$inst getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
  }
  return $held
}

set pin_held {}
if {[info exists ::env(PIN_REGISTERS)] && $::env(PIN_REGISTERS) ne ""} {
  set pin_held [place_by_block_pins $::env(PIN_REGISTERS)]
  if {[llength $pin_held] == 0} {
    error "gplace: no register matches PIN_REGISTERS $::env(PIN_REGISTERS)"
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Register arrays (ARRAY_GATES, a pattern of clock-gate names): each gate is laid out among its own registers
# in a compact block on the box that the first placement gave the array, and the rest of the design is placed
# again around the blocks (flow/array_place.tcl gives the reason)
if {[info exists ::env(ARRAY_GATES)] && $::env(ARRAY_GATES) ne ""} {
  lassign [split $::env(ARRAY_BLOCK) x] per_row columns
  set held [array_blocks $::env(ARRAY_GATES) $::env(ARRAY_GATE_CELL) $per_row $columns]
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $pin_held {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUT_DIR)/4_gplace.odb

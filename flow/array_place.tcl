# Register-array blocks: each clock gate of an array is placed among its own registers
#
# The threshold array of the pipe's intake holds 128 entries of 20 registers, each entry behind a clock gate of
# its own. Global placement lays the array out by bit (each bit's 128 registers beside that bit's read logic),
# so that each entry's 20 registers span about 100 um (half perimeter, r19's placement) and its gate's net is
# the longest clock net of the block: without a tree under the gates the entries' clock slew was 489.6 ps at TT
# (r19), and with a tree under each of the 128 gates the patch did not route (r16, r20).
#
# array_blocks lays out every gate whose name matches a pattern, with its registers, as one compact block:
# the registers in rows of $per_row flops, in the same slot for the same bit in every block, and the gate in
# the middle of the block. The blocks form a grid over the box that global placement gave the array, in the
# order of their index, $columns to a grid row. The blocks are then held FIRM while global placement runs again
# for the rest of the design, and set back to PLACED, so that legalization may still move them a site or two.
#
# Returns the list of instances that it placed.

proc array_gate_index {name} {
  if {[regexp {\[(\d+)\]} [string map {\\ ""} $name] -> index]} {
    return $index
  }
  return -1
}

proc array_bit_index {name} {
  if {[regexp {\[(\d+)\]_reg$} [string map {\\ ""} $name] -> index]} {
    return $index
  }
  return -1
}

# 0, 1, -1, 2, -2 ... reach, -reach
proc array_offsets {reach} {
  set offsets {0}
  for {set i 1} {$i <= $reach} {incr i} {
    lappend offsets $i -$i
  }
  return $offsets
}

proc array_blocks {pattern gate_master_name per_row columns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_master [[ord::get_db] findMaster $gate_master_name]
  if {$gate_master eq "NULL"} {
    error "array_blocks: no master $gate_master_name"
  }

  # The array's gates and their registers
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set regs {}
    foreach term [$gclk getITerms] {
      if {[$term isInputSignal]} {
        set load [$term getInst]
        if {[string match ICG* [[$load getMaster] getName]]} {
          error "array_blocks: gate [$inst getName] drives another gate"
        }
        lappend regs [list [array_bit_index [$load getName]] $load]
      }
    }
    lappend groups [list [array_gate_index [$inst getName]] $inst [lmap entry [lsort -integer -index 0 $regs] {lindex $entry 1}]]
  }
  if {[llength $groups] == 0} {
    error "array_blocks: no clock gate matches $pattern"
  }
  set groups [lsort -integer -index 0 $groups]

  # The box that global placement gave the array's registers
  set xs {}
  set ys {}
  set reg_master ""
  set most 0
  foreach group $groups {
    set most [expr {max($most, [llength [lindex $group 2]])}]
    foreach reg [lindex $group 2] {
      lassign [$reg getLocation] x y
      lappend xs $x
      lappend ys $y
      set width [[$reg getMaster] getWidth]
      if {$reg_master eq "" || $width > [$reg_master getWidth]} {
        set reg_master [$reg getMaster]
      }
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]

  # Slots: one register or the gate each, as wide as the widest register
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set slot [expr {max([$reg_master getWidth], [$gate_master getWidth])}]
  set slot [expr {int(ceil(double($slot) / $site_width)) * $site_width}]
  set block_rows [expr {int(ceil(double($most + 1) / $per_row))}]
  set block_width [expr {$per_row * $slot}]
  set block_height [expr {$block_rows * $row_height}]
  set grid_rows [expr {int(ceil(double([llength $groups]) / $columns))}]
  set pitch_x [expr {int(($x1 - $x0) / $columns / $site_width) * $site_width}]
  set pitch_y [expr {int(($y1 - $y0) / $grid_rows / $row_height) * $row_height}]
  if {$pitch_x < $block_width || $pitch_y < $block_height} {
    error "array_blocks: blocks of [expr {double($block_width) / $dbu}] x [expr {double($block_height) / $dbu}] um do not fit a pitch of [expr {double($pitch_x) / $dbu}] x [expr {double($pitch_y) / $dbu}] um"
  }

  # Row segments and fixed cells (taps, macros) by row height
  foreach row $rows {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend fixed($y) [list [$box xMin] [$box xMax]]
    }
  }

  # A block fits where each slot lies on a row segment and on no fixed cell. The rows carry the tap cells,
  # so a block is moved by sites and rows from the middle of its cell of the grid until it fits.
  proc slot_free {x y width} {
    upvar segments segments fixed fixed
    if {![info exists segments($y)]} {
      return ""
    }
    set orient ""
    foreach segment $segments($y) {
      lassign $segment sx0 sx1 o
      if {$x >= $sx0 && $x + $width <= $sx1 && ($x - $sx0) % $::array_site == 0} {
        set orient $o
      }
    }
    if {$orient eq "" || ![info exists fixed($y)]} {
      return $orient
    }
    foreach box $fixed($y) {
      if {$x < [lindex $box 1] && $x + $width > [lindex $box 0]} {
        return ""
      }
    }
    return $orient
  }
  set ::array_site $site_width
  set site_x0 [[lindex $rows 0] getBBox]
  set site_x0 [$site_x0 xMin]
  set row_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]

  # Lay the blocks out, each centred in its cell of the grid
  set placed {}
  set middle_row [expr {$block_rows / 2}]
  set middle_slot [expr {$per_row / 2}]
  set reach_x [expr {($pitch_x - $block_width) / $site_width + 4}]
  set reach_y [expr {($pitch_y - $block_height) / $row_height + 2}]
  set index 0
  foreach group $groups {
    lassign $group number gate regs
    set column [expr {$index % $columns}]
    set grid_row [expr {$index / $columns}]
    set cx [expr {$x0 + $column * $pitch_x + ($pitch_x - $block_width) / 2}]
    set cy [expr {$y0 + $grid_row * $pitch_y + ($pitch_y - $block_height) / 2}]
    set cx [expr {$site_x0 + (($cx - $site_x0) / $site_width) * $site_width}]
    set cy [expr {$row_y0 + (($cy - $row_y0) / $row_height) * $row_height}]
    $gate swapMaster $gate_master
    set members [linsert $regs [expr {min([llength $regs], $middle_row * $per_row + $middle_slot)}] $gate]
    set found 0
    foreach dy [array_offsets $reach_y] {
      foreach dx [array_offsets $reach_x] {
        set bx [expr {$cx + $dx * $site_width}]
        set by [expr {$cy + $dy * $row_height}]
        set orients {}
        set position 0
        foreach inst $members {
          set o [slot_free [expr {$bx + ($position % $per_row) * $slot}] [expr {$by + ($position / $per_row) * $row_height}] $slot]
          if {$o eq ""} {
            break
          }
          lappend orients $o
          incr position
        }
        if {[llength $orients] == [llength $members]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      error "array_blocks: no free place for the block of [$gate getName]"
    }
    set position 0
    foreach inst $members o $orients {
      set x [expr {$bx + ($position % $per_row) * $slot}]
      set y [expr {$by + ($position / $per_row) * $row_height}]
      $inst setOrient $o
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      lappend fixed($y) [list $x [expr {$x + $slot}]]
      incr position
    }
    incr index
  }
  puts [format "array: %d gates (%s) and their registers in blocks of %d x %d slots, %.2f x %.2f um, on a grid of %d x %d at %.2f x %.2f um from (%.1f, %.1f) um" \
    [llength $groups] $gate_master_name $per_row $block_rows [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}] \
    $columns $grid_rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  return $placed
}

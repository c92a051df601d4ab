# Procedures of the top's ECO sessions (flow/pia_top/eco.tcl, eco_slew_round.tcl).
#
# The resizer puts a long wire's buffers along the wire, and the top's wires run over the
# tiles and SRAMs: on the rebuilt top 34 of 65 new buffers stood on a macro, 19 of them over
# tile 0 on the nets from the west feeder to its link inputs, and two deep in tile 7 could
# not be legalized (DPL-0036). Each such buffer moves just outside the macro: below a tile,
# into the strip, since the tiles' other sides face the die edge or row-less channels; to the
# nearest side of an SRAM. A buffer that lands in a fence joins the fence's group.
proc group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}
proc move_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set gap [ord::microns_to_dbu 0.5]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $::masters [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      if {[[$macro getMaster] getName] eq "pia_tile"} {
        set y [expr {[$box yMin] - $height - $gap}]
      } else {
        set sides [list \
          [list [expr {$x + $width - [$box xMin]}] [expr {[$box xMin] - $width - $gap}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
          [list [expr {$y + $height - [$box yMin]}] $x [expr {[$box yMin] - $height - $gap}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
      }
      $inst setLocation $x $y
      set group [group_at $x $y]
      if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr moved
      break
    }
  }
  return $moved
}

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

# A delay cell is first placed at its load's origin, which for an SRAM is the macro's corner,
# tens of um from the pin: in runs/010 such cells drove up to 26 fF with 0.50 ns of slew at
# SS, over the library's limits. Delay cells that drive a macro pin move onto that pin, and
# legalizing puts them at the nearest free site beside it.
# Called after the delay cells are added, with ::moved and ::delay_cells set.
proc place_delay_cells {} {
  set at_pins 0
  set at_drivers 0
  foreach inst $::moved {
    if {[[$inst getMaster] getName] ni $::delay_cells} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {![$master isBlock]} {
          continue
        }
        # A tile's pins stand over its own cells or in a channel without rows, so a delay
        # cell in front of one goes to the cell that drives it, and joins that cell's fence.
        if {[$master getName] eq "pia_tile"} {
          set box ""
          foreach other [[[$inst findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
              set box [[$other getInst] getBBox]
              set group [[$other getInst] getGroup]
              if {$group ne "NULL"} {
                $group addInst $inst
              }
            }
          }
          if {$box eq ""} {
            error "[$inst getName] drives a tile pin from another macro, and has no place to go"
          }
          incr at_drivers
        } else {
          set box [$load getBBox]
          incr at_pins
        }
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  puts "$at_pins delay cells moved onto the SRAM pins that they drive, $at_drivers to the drivers of tile pins"
}

# The logic cells of a path that still misses the setup target take the faster flavour too,
# from the endpoint back, each kept only while hold through it stays at the target. The
# flavours share their footprints, so nothing moves. Global route of the rebuilt top read
# -30 ps on a path from the halo port into the collector, which the buffers alone may not
# make up.
proc path_logic_cells {pin} {
  set end [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set cells {}
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port] || [sta::pin_direction $path_pin] ne "output"} {
      continue
    }
    set cell [$path_pin instance]
    set master [[$cell liberty_cell] name]
    if {[[$cell liberty_cell] is_buffer] || ![string match *_ASAP7_75t_L $master]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $master]} {
      continue
    }
    set cells [linsert $cells 0 $cell]
  }
  return $cells
}
proc eco_setup_logic {setup_ends} {
  set swapped 0
  foreach pin $setup_ends {
    foreach cell [path_logic_cells $pin] {
      if {[endpoint_slack $pin max] >= $::setup_target} {
        break
      }
      if {[flavour_swap $cell L SL]} {
        if {[through_slack $cell min] < $::hold_target} {
          flavour_swap $cell SL L
        } else {
          incr swapped
        }
      }
    }
  }
  puts "setup: $swapped logic cells to slvt"
}

# endpoints under a target, at the slow corner for setup and the fast one for hold
proc timing_ends {side target} {
  set corner [dict get {max slow min fast} $side]
  return [lmap end [find_timing_paths -path_delay $side -corner $corner -slack_max $target -group_path_count 1000] { $end pin }]
}

# The second session's repair on the extracted wires of the first session's route. Setup
# first: the faster flavour on the buffers and logic cells of each path, each kept only
# while hold through the cell stays at the target, since a cell carries other paths than
# the one repaired; then the resizer's sizing and pin swaps, which keep every net as it is
# and so keep the extraction of its wires. Hold last, by a delay cell in front of the
# capture pin alone, which changes no other endpoint's paths, sized while the pin's setup
# stays at the target. A trial of this round on the run-020 top, with the first session's
# hold repair (slower flavour on path buffers, judged at the hold endpoint alone), turned a
# buffer of the worst setup path back and left -5.2 ps where -4.1 ps had been.
proc mend_routed_timing {setup_target hold_target} {
  set saved [list $::setup_target $::hold_target]
  set ::setup_target $setup_target
  set ::hold_target $hold_target
  set swapped 0
  foreach pin [timing_ends max $setup_target] {
    set cells [concat [path_cells $pin max] [path_logic_cells $pin]]
    foreach cell $cells {
      if {[endpoint_slack $pin max] >= $setup_target} {
        break
      }
      if {[string match HB* [[$cell liberty_cell] name]]} {
        continue
      }
      if {[flavour_swap $cell L SL]} {
        if {[through_slack $cell min] < $hold_target} {
          flavour_swap $cell SL L
        } else {
          lappend ::moved [sta::sta_to_db_inst $cell]
          incr swapped
        }
      }
    }
  }
  puts "routed timing: $swapped cells to slvt on setup paths"
  set setup_ends [timing_ends max $setup_target]
  if {[llength $setup_ends] > 0} {
    puts "routed timing: [llength $setup_ends] endpoints under the setup target after the flavours, the resizer sizes"
    repair_timing -setup -setup_margin $setup_target -sequence sizeup,swap -skip_last_gasp
  }
  unset_dont_use [get_lib_cells $::delay_cells]
  set added 0
  foreach pin [timing_ends min $hold_target] {
    # an output port has no capture pin to put a delay cell before
    if {[$pin is_top_level_port]} {
      puts "routed timing: [get_full_name $pin] is a port under the hold target, left to sign-off"
      continue
    }
    add_delay_cell $pin [regsub -all {[^A-Za-z0-9]+} [get_name [$pin instance]] _]
    incr added
  }
  puts "routed timing: $added delay cells"
  place_delay_cells
  puts "routed timing: setup worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] ps, hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] ps before the route"
  lassign $saved ::setup_target ::hold_target
}

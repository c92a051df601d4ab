# Procedures of the scripted ECO on a routed database, shared by both levels.
# The caller sets ::hold_target, ::setup_target and ::delay_cells, collects the cells it
# changes in ::moved, and records every cell's master in ::masters before the edits.

proc eco_record_masters {} {
  set ::masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::moved {}
}

proc endpoint_slack {pin side} {
  set corner [dict get {max slow min fast} $side]
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# worst slack of the paths through a cell's output
proc through_slack {cell side} {
  set corner [dict get {max slow min fast} $side]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set ends [find_timing_paths -through $output -path_delay $side -corner $corner]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# the buffers on the worst path to a pin
proc path_cells {pin side} {
  set corner [dict get {max slow min fast} $side]
  set end [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  set cells {}
  foreach path_pin [[$end path] pins] {
    if {![$path_pin is_top_level_port] && [sta::pin_direction $path_pin] eq "output"} {
      set cell [$path_pin instance]
      if {![[$cell liberty_cell] is_buffer]} {
        continue
      }
      lappend cells $cell
    }
  }
  return $cells
}

proc flavour_swap {cell from to} {
  set master [[$cell liberty_cell] name]
  if {![string match *_$from $master]} {
    return 0
  }
  replace_cell $cell [regsub "_$from\$" $master "_$to"]
  return 1
}

# a delay cell in front of the capture pin, taken no larger than the hold miss needs
proc add_delay_cell {pin name} {
  set flop [sta::sta_to_db_inst [$pin instance]]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_delay -net_name ${name}_delayed
  # the new cell is found as the load's driver, since the tool appends a number to the given
  # names and puts the cell in the load's module
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [$driver instance]
  set previous [lindex $::delay_cells 0]
  foreach master [lrange $::delay_cells 1 end] {
    if {[endpoint_slack $pin min] >= $::hold_target} {
      break
    }
    replace_cell $cell $master
    if {[endpoint_slack $pin max] < $::setup_target} {
      replace_cell $cell $previous
      break
    }
    set previous $master
  }
  lappend ::moved [sta::sta_to_db_inst $cell]
}

# hold misses, slow hold buffers first and a delay cell only where that is short
proc eco_hold {} {
  set hold_ends [lmap end [find_timing_paths -path_delay min -corner fast -slack_max $::hold_target -group_path_count 1000] { $end pin }]
  puts "[llength $hold_ends] endpoints under the hold target"
  set hold_added 0
  set hold_swapped 0
  foreach pin $hold_ends {
    foreach cell [path_cells $pin min] {
      if {[endpoint_slack $pin min] >= $::hold_target} {
        break
      }
      if {[flavour_swap $cell SL L]} {
        incr hold_swapped
        if {[endpoint_slack $pin max] < $::setup_target} {
          flavour_swap $cell L SL
          incr hold_swapped -1
        }
      }
    }
    if {[endpoint_slack $pin min] < $::hold_target} {
      add_delay_cell $pin [regsub -all {[^A-Za-z0-9]+} [get_name [$pin instance]] _]
      incr hold_added
    }
  }
  puts "hold: $hold_swapped buffers to lvt, $hold_added delay cells"
}

# setup misses that are left, faster flavour on the non-delay buffers
proc eco_setup_flavour {setup_ends} {
  foreach pin $setup_ends {
    foreach cell [path_cells $pin max] {
      if {[endpoint_slack $pin max] >= $::setup_target} {
        break
      }
      if {[string match HB* [[$cell liberty_cell] name]]} {
        continue
      }
      if {[flavour_swap $cell L SL] && [endpoint_slack $pin min] < $::hold_target} {
        flavour_swap $cell SL L
      }
    }
  }
}

# New, resized and moved cells alone are legalized: the rest are locked around the
# placement. The wires of every net on a changed cell are destroyed for the router.
proc eco_legalize {{before_placement {}}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      if {$inst ni $::moved} {
        lappend ::moved $inst
      }
    }
  }
  puts "[llength $::moved] cells new, resized or moved"
  uplevel #0 $before_placement
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst $::moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# The router can stop on a pin left without an access point by a neighbour that moved
# (DRT-1231), on a net that was not touched. That net's wires are destroyed too, and the
# route is started again.
proc eco_detailed_route {report {passes 64}} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 6 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

source flow/common/open.tcl
source flow/common/stage.tcl
source flow/pia_tile/band.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# slack and slew are judged on the final stage's extraction of the same database
read_spef -corner slow $build/views/pia_tile.spef
read_spef -corner fast $build/views/pia_tile.spef
report_stage 7_eco_start

# with both corners in one session the port budgets come out about 2 ps better for hold and
# 7 ps worse for setup than sign-off reads them, so the targets carry that margin
set hold_target 5.0
set setup_target 10.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]
set moved {}

# every cell's master before the edits, so that new and resized cells are found after them
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc endpoint_slack {pin side} {
  set corner [dict get {max slow min fast} $side]
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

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
  global delay_cells hold_target setup_target moved
  set flop [sta::sta_to_db_inst [$pin instance]]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_delay -net_name ${name}_delayed
  # the tool appends a number to the given names
  set cell [lindex [get_cells ${name}_delay*] 0]
  set previous [lindex $delay_cells 0]
  foreach master [lrange $delay_cells 1 end] {
    if {[endpoint_slack $pin min] >= $hold_target} {
      break
    }
    replace_cell $cell $master
    if {[endpoint_slack $pin max] < $setup_target} {
      replace_cell $cell $previous
      break
    }
    set previous $master
  }
  lappend moved [sta::sta_to_db_inst $cell]
}

remove_fillers
global_route -start_incremental

# long nets whose slew the routed wires pushed over the library's limit
repair_design

# hold misses, slow hold buffers first and a delay cell only where that is short
set hold_ends [lmap end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 1000] { $end pin }]
puts "[llength $hold_ends] endpoints under the hold target"
set hold_added 0
set hold_swapped 0
foreach pin $hold_ends {
  foreach cell [path_cells $pin min] {
    if {[endpoint_slack $pin min] >= $hold_target} {
      break
    }
    if {[flavour_swap $cell SL L]} {
      incr hold_swapped
      if {[endpoint_slack $pin max] < $setup_target} {
        flavour_swap $cell L SL
        incr hold_swapped -1
      }
    }
  }
  if {[endpoint_slack $pin min] < $hold_target} {
    add_delay_cell $pin [regsub -all {[^A-Za-z0-9]+} [get_name [$pin instance]] _]
    incr hold_added
  }
}
puts "hold: $hold_swapped buffers to lvt, $hold_added delay cells"

# Mesh inputs whose hold cell drives a long wire to the next stage. The cell goes next to its
# load, so that the stronger stage ahead of it drives the wire. The moved nets keep their old
# parasitics in this session, so these moves are judged at sign-off.
set setup_ends [lmap end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000] { $end pin }]
puts "[llength $setup_ends] endpoints under the setup target"
foreach pin $setup_ends {
  foreach cell [path_cells $pin max] {
    if {![string match HB* [[$cell liberty_cell] name]]} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) < [ord::microns_to_dbu 5.0]} {
      continue
    }
    $inst setLocation $x $y
    lappend moved $inst
    puts "moved [get_full_name $cell] next to [get_full_name $load]"
  }
}

# setup misses that are left, faster flavour on the non-delay buffers
foreach pin $setup_ends {
  foreach cell [path_cells $pin max] {
    if {[endpoint_slack $pin max] >= $setup_target} {
      break
    }
    if {[string match HB* [[$cell liberty_cell] name]]} {
      continue
    }
    if {[flavour_swap $cell L SL] && [endpoint_slack $pin min] < $hold_target} {
      flavour_swap $cell SL L
    }
  }
}

# new and moved cells alone are legalized, inside their fences
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {$inst ni $moved} {
      lappend moved $inst
    }
  }
}
puts "[llength $moved] cells new, resized or moved"
join_band
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# The router can stop on a pin left without an access point by a neighbour that moved
# (DRT-1231), on a net that was not touched. That net's wires are destroyed too, and the
# route is started again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
check_antennas

# fillers of both flavours alone, as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
save_stage 7_eco
write_def $build/7_eco.def

set views $build/views
file mkdir $views
write_verilog $views/pia_tile.v
write_abstract_lef -bloat_occupied_layers $views/pia_tile.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pia_tile.spef
read_spef -corner slow $views/pia_tile.spef
read_spef -corner fast $views/pia_tile.spef
report_stage 7_eco

source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl
source flow/pia_top/eco_move.tcl

# The ECO times the tiles with the model that sign-off reads (build/pia_tile/timing, see the
# Makefile), whose input checks carry the derates; the flow's stages before it read the views
# of write_timing_model, which leave them out (mesh_eb_in_data[25] into tile 0 passed there
# and missed hold by 2.6 ps at FF with the derates, runs/015).
set tile_views build/pia_tile/timing

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
# slack and slew are judged on the final stage's extraction of the same database
open_top_corners 6_final $build/6_final.spef
free_scan_enable
set_propagated_clock [all_clocks]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
report_stage 7_eco_start

# Both corners in one session read the tile's port budgets a few ps away from sign-off,
# which loads one corner at a time, so the targets carry a margin. The hold target also
# covers the move of delay cells onto macro pins after repair, which cost 5 ps in runs/011.
set hold_target 10.0
set setup_target 10.0
set block [ord::get_db_block]
source flow/common/eco.tcl
eco_record_masters

remove_fillers
# The nets that the router's report of the routed stage names are routed again.
proc reroute_reported_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "reroute_reported_nets: net $name of $report not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[llength $names] nets named in $report are routed again"
}

# nets at the main route's last violations are routed again
reroute_reported_nets $build/5_2_route_drc.rpt
global_route -start_incremental

# the end columns' mesh port registers brought to the mean clock arrival of the top's
# registers (flow/pia_top/eco_clock.tcl), before any repair reads the skew
source flow/pia_top/eco_clock.tcl
balance_port_branches 4

# Long nets whose slew the routed wires pushed over the library's limit, the tile pins included.
# The resizer reads no SPEF: without an estimate it judged the nets on wire-load models, and
# in runs/012 left a 65 um net into tile 0 at 431 ps of slew after the route, driven by a
# delay cell that it had taken as a repeater. It now judges placement estimates with a
# margin, with the delay cells still barred, and the extraction is read again afterwards.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Each new buffer that stands on a macro moves just off it (flow/pia_top/eco_move.tcl).
# a buffer moved off one macro may land on another, so the moves repeat until none is left
for {set pass 1} {1} {incr pass} {
  # ::moved is the ECO's list of changed cells, so the count takes another name
  set off_macros [move_off_macros]
  puts "pass $pass: $off_macros new repair buffers moved off the macros"
  if {$off_macros == 0} {
    break
  }
  if {$pass == 5} {
    error "new repair buffers still stand on macros after 5 passes"
  }
}
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
unset_dont_use [get_lib_cells $delay_cells]

# Delay cells that hold repair put on a path which misses setup are made as small as the hold
# slack of every path through them allows, down to a plain buffer. Hold repair at the tree
# stage judged them on estimated wires; the routed wires may have given the hold back.
set setup_ends [lmap end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000] { $end pin }]
puts "[llength $setup_ends] endpoints under the setup target"
set shrunk 0
foreach pin $setup_ends {
  foreach cell [path_cells $pin max] {
    if {[endpoint_slack $pin max] >= $setup_target} {
      break
    }
    set master [[$cell liberty_cell] name]
    set index [lsearch -exact $delay_cells $master]
    if {$index < 0} {
      continue
    }
    set smaller [lreverse [lrange $delay_cells 0 [expr {$index - 1}]]]
    lappend smaller BUFx2_ASAP7_75t_L
    foreach next $smaller {
      replace_cell $cell $next
      if {[through_slack $cell min] < $hold_target} {
        replace_cell $cell $master
        break
      }
      set master $next
    }
    if {$master ne [lindex $delay_cells $index]} {
      incr shrunk
      puts "[get_full_name $cell]: [lindex $delay_cells $index] to $master"
    }
  }
}
puts "setup: $shrunk delay cells made smaller"

eco_hold

# Paths into a tile from the top's own cells get delay cells up to a target above the
# design's. With write_timing_model's views the tile read hold at its input pins up to 19 ps
# (ports) and 27 ps (hops) better than flat timing (runs/012), and the target was 30 ps. The
# model that the ECO reads now carries the derates in its input checks and agrees with flat
# timing within 2.9 ps on every hop and port path (read-back of runs/015). With that model
# and the 30 ps target, 199 endpoints fell under the design's target, 18 tile pins under the
# tile pin target after that repair, 132 delay cells stood beside the drivers of tile pins,
# and the incremental global route stopped on congestion (GRT-0232). The target is now the
# design's plus the read-back's 5 ps tolerance.
set tile_pin_hold_target [expr {$hold_target + 5.0}]
set tile_ends {}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $tile_pin_hold_target -group_path_count 1000] {
  set pin [$end pin]
  # Ports, of the top or of a kept module, have no cell in the database and are passed
  # over: in runs/021 the first session stopped here on one, after its hold repair had put
  # 126 delay cells in the loads' modules.
  if {[$pin is_top_level_port]} {
    continue
  }
  set end_cell [sta::sta_to_db_inst [$pin instance]]
  if {$end_cell eq "NULL" || [[$end_cell getMaster] getName] ne "pia_tile"} {
    continue
  }
  set from_tile 0
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver_cell [sta::sta_to_db_inst [$driver instance]]
    if {$driver_cell ne "NULL" && [[$driver_cell getMaster] getName] eq "pia_tile"} {
      set from_tile 1
    }
  }
  if {!$from_tile} {
    lappend tile_ends $pin
  }
}
set design_hold_target $hold_target
set hold_target $tile_pin_hold_target
foreach pin $tile_ends {
  if {[endpoint_slack $pin min] < $hold_target} {
    add_delay_cell $pin [regsub -all {[^A-Za-z0-9]+} [get_name [$pin instance]] _]
  }
}
set hold_target $design_hold_target
puts "[llength $tile_ends] tile input pins from the top's cells under the tile pin hold target"

place_delay_cells

# setup misses that are left, faster flavour on the non-delay buffers
set setup_ends [lmap end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000] { $end pin }]
eco_setup_flavour $setup_ends

set setup_ends [lmap end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 1000] { $end pin }]
eco_setup_logic $setup_ends

eco_legalize
# Overflow that the incremental global route leaves is reported and left to the detailed
# router, rather than stopping the stage (GRT-0232).
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_route_congestion.rpt
# The router rips up every wire of a net with a non-default rule when it reads a routed
# database: in the first ECO run it routed the eight clock roots again, with double spacing
# against the M1 and M2 rails at their pins, and kept 96 violations there (runs/010). The
# roots' wires stay as the main route drew them, with its spacing, and lose the rule here.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "$ndr_nets nets lose their non-default rule before the route"
# The top's main route spent its last 30 passes moving about 35 markers around, so the
# ECO's route stops after 20 passes, and what remains is left to sign-off.
eco_detailed_route $build/7_eco_drc.rpt 20
check_antennas

# The routed-slew round runs in a session of its own (flow/pia_top/eco_slew_round.tcl),
# which reads this stage and its extraction. Fill comes in that session too.
# The database is written before the extraction, as in the final stage
# (flow/pia_top/final.tcl): extract_parasitics rewrites the routed wires and drops the
# router's patches. Written after it, this stage's database read 6,063 to 23,315 router
# markers in 15 x 12 um windows where the final stage's read 0 to 5, and the next session's
# router found 1,270,085 violations and broken nets there (runs/016); a second route in one
# session, after an extraction, left 27,000 markers (runs/015).
save_stage 7_eco_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_route.spef
read_spef -corner slow $build/7_eco_route.spef
read_spef -corner fast $build/7_eco_route.spef
report_stage 7_eco_route

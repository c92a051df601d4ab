# The top's ECO, second session: endpoints under the routed timing targets and pins still over
# the slew limit on the extracted wires of the ECO's route get their cells mended
# (flow/pia_top/eco_move.tcl, eco_slew.tcl) and the changed nets are routed again; then fill,
# extraction and the stage's outputs. It starts from the saved
# database of the first session (flow/pia_top/eco.tcl), because a second detailed_route in
# one session left the database with router markers over the whole top (runs/015).
source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl
source flow/pia_top/eco_move.tcl
source flow/pia_top/eco_slew.tcl

# the tile's model with derated input checks, as in the first session
set tile_views build/pia_tile/timing
set ::clock_tree_built 1
open_top_corners 7_eco_route $build/7_eco_route.spef
free_scan_enable
set_propagated_clock [all_clocks]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_target 10.0
set setup_target 10.0
set block [ord::get_db_block]
source flow/common/eco.tcl
report_stage 7_eco_slew_start

proc eco_extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/7_eco.spef
  read_spef -corner slow $::build/7_eco.spef
  read_spef -corner fast $::build/7_eco.spef
}
define_process_corner -ext_model_index 0 X

# The first session saved no fill, so nothing is removed here: once the router has run in a
# session, each filler removed costs a copy of the router's whole pin list (over 40 minutes
# at the top).
# The nets at the first session's last route violations are routed again with them
# (flow/pia_top/eco_slew.tcl): the one left in runs/017, an M2 end 13 nm from tile 0's
# edge, stayed through that route's last 13 passes.
set file [open $build/7_eco_drc.rpt]
set leftovers [regexp -all {violation type} [read $file]]
close $file
puts "$leftovers violations left by the first session's route"

# Timing on the extracted wires of the first session's route. That session repairs on the
# final stage's extraction to 10 ps targets, and its own route then moves the figures: in
# runs/020 an SRAM write-data pin went from +11.1 ps of hold on the final stage's wires to
# -1.3 ps on the ECO route's (its launching flop's clock 16 ps earlier, its last wire 5 fF
# lighter), and a collector path kept -4.1 ps of setup with every logic cell on it already
# in the faster flavour. Endpoints under smaller targets on this extraction are mended here,
# and this session's route changes only the nets of the cells that it touches.
set routed_setup_target 5.0
set routed_hold_target 5.0
set routed_setup_ends [timing_ends max $routed_setup_target]
set routed_hold_ends [timing_ends min $routed_hold_target]
puts "routed timing: [llength $routed_setup_ends] endpoints under the setup target, [llength $routed_hold_ends] under the hold target"
if {[llength [routed_slew_violators]] > 0 || $leftovers > 0 || [llength $routed_setup_ends] > 0 || [llength $routed_hold_ends] > 0} {
  eco_record_masters
  global_route -start_incremental
  reroute_leftover_nets $build/7_eco_drc.rpt
  mend_routed_timing $routed_setup_target $routed_hold_target
  mend_routed_slew
  for {set pass 1} {1} {incr pass} {
    set off_macros [move_off_macros]
    puts "routed slew pass $pass: $off_macros new buffers moved off the macros"
    if {$off_macros == 0} {
      break
    }
    if {$pass == 5} {
      error "new slew buffers still stand on macros after 5 passes"
    }
  }
  eco_legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt
  eco_detailed_route $build/7_eco_slew_drc.rpt 20
  # Violations that this route leaves get the same treatment, twice at most: the route's
  # result depends on the thread count, and a trial of this session at 6 threads ended
  # at 0 where the first session's route, at 10, had kept one (runs/017).
  for {set round 1} {$round <= 2} {incr round} {
    set file [open $build/7_eco_slew_drc.rpt]
    set left [regexp -all {violation type} [read $file]]
    close $file
    if {$left == 0} {
      break
    }
    puts "route round $round: $left violations left, their nets are routed again"
    global_route -start_incremental
    reroute_leftover_nets $build/7_eco_slew_drc.rpt
    global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt
    eco_detailed_route $build/7_eco_slew_drc.rpt 20
  }
  check_antennas
} else {
  puts "routed slew and timing: nothing to mend, no violation left by the first route"
}

# fillers of both flavours alone, as in the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# The database, DEF and netlist are written before the extraction, which rewrites the
# routed wires and drops the router's patches (see flow/pia_top/eco.tcl).
save_stage 7_eco
write_def $build/7_eco.def
write_verilog $build/7_eco.v
eco_extract
report_tree $build/7_clock.rpt
report_stage 7_eco
report_check_types -max_slew -max_capacitance -violators

# Sign-off judges slew on this extraction, so a pin still over the limit stops the stage here
# (its database and outputs are written above) rather than hours later in sign-off.
set left [routed_slew_violators]
if {[llength $left] > 0} {
  error "[llength $left] pins over the slew limit on the extraction of this session's route, worst [get_full_name [lindex [lindex $left 0] 0]]"
}
puts "routed slew after the route: no pin over the limit"

source flow/common/open.tcl
source flow/common/stage.tcl
source flow/pia_tile/band.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
# Slack and slew are judged on the final stage's extraction of the same database. It is read
# ahead of the SDC, which picks the port budgets' reference register from the clock arrivals.
read_libraries
read_db $build/6_final.odb
read_spef -corner slow $build/views/pia_tile.spef
read_spef -corner fast $build/views/pia_tile.spef
setup_stage
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
report_stage 7_eco_start

# with both corners in one session the port budgets come out about 2 ps better for hold and
# 7 ps worse for setup than sign-off reads them, so the targets carry that margin
set hold_target 5.0
set setup_target 10.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]
source flow/common/eco.tcl

# every cell's master before the edits, so that new and resized cells are found after them
eco_record_masters

remove_fillers
global_route -start_incremental

# long nets whose slew the routed wires pushed over the library's limit
repair_design

eco_hold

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
eco_setup_flavour $setup_ends

# new and moved cells alone are legalized, inside their fences
eco_legalize join_band
global_route -end_incremental

eco_detailed_route $build/7_eco_drc.rpt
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

source flow/common/open.tcl
source flow/common/stage.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_stage 5_2_route
free_scan_enable
set_propagated_clock [all_clocks]

# fillers of both flavours alone, because decap placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
save_stage 6_final
write_def $build/6_final.def

set views $build/views
file mkdir $views
write_verilog $views/pia_tile.v
write_abstract_lef -bloat_occupied_layers $views/pia_tile.lef

# extraction drops the router's patches, so it comes after the database is written. the kit
# has one rule set, so the same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pia_tile.spef
read_spef -corner slow $views/pia_tile.spef
read_spef -corner fast $views/pia_tile.spef
report_stage 6_final

source flow/common/open.tcl
source flow/common/stage.tcl
source flow/pia_tile/band.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_stage 4_1_cts
free_scan_enable

# hold repair may use the kit's delay cells, which give twice a buffer's delay for less area
# than two buffers, so the mesh fences keep room for their hold cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

repair_design
join_band
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
# setup repair keeps every buffer, so that it undoes no hold repair
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10
join_band
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_timing.rpt

# the kit's lef carries no antenna rules, so this is expected to find nothing
repair_antennas -iterations 5
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $build/5_1_route.guide
save_stage 5_1_grt

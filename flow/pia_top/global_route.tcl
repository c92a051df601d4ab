source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_top_corners 4_3_repair
free_scan_enable
set_propagated_clock [all_clocks]

# hold repair may use the kit's delay cells, which the platform's *xp* pattern bars
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Both full routes take the resistance of each layer into their layer assignment and give
# the most critical nets first claim on the resources. Without it a collector net from
# the west force pair to the east one (135 um, on the critical path) went round the SRAMs
# on M2 along the south edge of the core, for 230 ps at SS (runs/022).
set route_timing {-critical_nets_percentage 10 -resistance_aware}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose {*}$route_timing
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_design.rpt

# setup repair keeps every buffer, so that it undoes no hold repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement $detail_max_displacement

# A whole route again, because the incremental one after hold repair ran for over half an
# hour without ending, once it had dropped the rule of the west end column's clock root.
# The hold buffers crowd the west end column's top rows, where the mesh lanes enter, and
# overflowed M4 and M6 there by about 10% at the stage's derating. The last route takes
# less derating and leaves what remains to the detailed router.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion_repair_timing.rpt -verbose \
  -allow_congestion {*}$route_timing

check_placement -verbose
estimate_parasitics -global_routing
report_tree $build/5_1_clock.rpt
report_stage 5_1_grt
write_guides $build/5_1_route.guide
save_stage 5_1_grt

source flow/pia_top/corners.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_top_corners 5_1_grt
free_scan_enable
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_2_route

source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_top_corners 4_2_cts
free_scan_enable
set_propagated_clock [all_clocks]

# clock wires are estimated on M5 as when the tree was built, since the
# platform's clock figure is 2.7 times M5's resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold repair may use the kit's delay cells, which the platform's *xp* pattern bars
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# the second setup pass keeps every buffer, so that it undoes no hold repair
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
estimate_parasitics -placement

report_tree $build/4_3_clock.rpt
report_stage 4_3_repair
save_stage 4_3_repair

source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
open_top_corners 5_2_route
free_scan_enable
set_propagated_clock [all_clocks]

# Each clock buffer laid by script drives a net of its own name, and a Verilog reader
# refuses a cell and a wire of one name, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# fillers of both flavours alone, because decap placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# extraction drops the router's patches, so it comes after the database is
# written. The kit has one rule set, so the same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_tree $build/6_clock.rpt
report_stage 6_final

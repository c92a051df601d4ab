source flow/pia_top/load.tcl
open_top_stage placed
estimate_parasitics -placement

sta::redirect_file_begin $build/placed_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_design_area
sta::redirect_file_end

report_tns
report_wns
report_worst_slack -min

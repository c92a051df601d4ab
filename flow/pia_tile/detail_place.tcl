source flow/common/open.tcl
open_stage 3_1_global_place

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set report $build/placed.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "setup wns %.1f ps, tns %.1f ps at slow" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "hold wns %.1f ps at fast" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
report_design_area
sta::redirect_file_end

save_stage placed

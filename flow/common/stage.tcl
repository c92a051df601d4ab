# scan_en is left free from scan stitching on, so its tree is built and the shift paths get
# hold repair, while sign-off holds it at 0 in func and at 1 in shift. Its paths get four
# cycles because scan_en switches only in shift mode, at a 10 ns period, and is constant in
# func, so no single-cycle path from it exists in either mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  # cells apart from taps and fill
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match -nocase *fill* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  sta::redirect_file_begin $build/$stage.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "setup wns %.1f ps, tns %.1f ps at slow" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  puts [format "hold wns %.1f ps, tns %.1f ps at fast" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  puts [format "hold wns %.1f ps at slow" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  puts [format "%d cells, %.1f%% slvt, %.1f um2" $cells [expr {100.0 * $slvt / $cells}] $area]
  report_design_area
  sta::redirect_file_end

  set report [open $build/$stage.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^(setup wns|hold wns|\d+ cells|Design area)} $line]} {
      puts $line
    }
  }
  close $report
}

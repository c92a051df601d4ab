proc tile_insertion {corner side} {
  global tile_views
  set file [open $tile_views/pia_tile_$corner.lib]
  set text [read $file]
  close $file
  regexp [string cat $side {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}] $text -> value
  return $value
}

proc tile_pin_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins */core_clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $times core_clk $corner]]
  }
  return $arrivals
}

# register arrivals by branch: each fence's group, and the strip
proc register_arrivals {corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set group [[[sta::sta_to_db_pin $pin] getInst] getGroup]
    set branch strip
    if {$group ne "NULL"} {
      set branch [$group getName]
    }
    dict lappend arrivals $branch [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

proc strip_arrivals {corner} {
  return [concat {*}[dict values [register_arrivals $corner]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tile_register_mean {corner} {
  return [expr {[mean [tile_pin_arrivals $corner]] + ([tile_insertion $corner min] + [tile_insertion $corner max]) / 2}]
}

proc report_tree {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set pins [tile_pin_arrivals $corner]
    set early [tile_insertion $corner min]
    set late [tile_insertion $corner max]
    set strip [strip_arrivals $corner]
    set low [expr {min([tcl::mathfunc::min {*}$pins] + $early, [tcl::mathfunc::min {*}$strip])}]
    set high [expr {max([tcl::mathfunc::max {*}$pins] + $late, [tcl::mathfunc::max {*}$strip])}]
    puts $report [format "%s tile pins %s ps" $corner [join [lmap value $pins {format %.1f $value}] " "]]
    puts $report [format "%s tile pin skew %.1f ps, tile insertion %.1f to %.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $early $late]
    puts $report [format "%s tile registers %.1f to %.1f ps, mean %.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$pins] + $early}] [expr {[tcl::mathfunc::max {*}$pins] + $late}] \
      [expr {[mean $pins] + ($early + $late) / 2}]]
    puts $report [format "%s top registers %.1f to %.1f ps, mean %.1f ps, %d registers" $corner \
      [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::max {*}$strip] [mean $strip] [llength $strip]]
    dict for {branch times} [register_arrivals $corner] {
      puts $report [format "%s %s registers %.1f to %.1f ps, mean %.1f ps" $corner $branch \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    puts $report [format "%s skew across tile and top registers %.1f ps" $corner [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}

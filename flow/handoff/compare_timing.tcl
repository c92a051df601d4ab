lassign $argv tolerance
set runs [lrange $argv 1 end]
if {![string is double -strict $tolerance] || [llength $runs] == 0 || [llength $runs] % 2} {
  puts stderr "usage: compare_timing.tcl TOLERANCE_PS LIBERTY_TABLE NETLIST_TABLE ..."
  exit 2
}

proc read_table {path} {
  set rows {}
  set file [open $path]
  gets $file heading
  if {$heading ne "path\tdelay\tslack_ps\tstartpoint\tendpoint"} {
    error "$path: unexpected heading: $heading"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]} {
      error "$path: can't read line: $line"
    }
    dict set rows [lrange $fields 0 1] [lrange $fields 2 4]
  }
  close $file
  if {[dict size $rows] == 0} {
    error "$path: no paths"
  }
  return $rows
}

set failures 0
foreach {model_path flat_path} $runs {
  set model [read_table $model_path]
  set flat [read_table $flat_path]
  puts "\n[file rootname [file tail $model_path]] against [file rootname [file tail $flat_path]] (ps)"
  puts [format "%-26s %-5s %9s %9s %8s" path delay model flat difference]
  set beyond 0
  set worst_optimistic 0.0
  set worst_pessimistic 0.0
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign $key path delay
    if {![dict exists $model $key] || ![dict exists $flat $key]} {
      set side [expr {[dict exists $model $key] ? "netlist" : "model"}]
      puts [format "%-26s %-5s no path with the %s" $path $delay $side]
      incr beyond
      continue
    }
    lassign [dict get $model $key] model_slack model_start
    lassign [dict get $flat $key] flat_slack flat_start

    # a hop must start in the tile that launches it, with the model and with the netlist
    if {[regexp {^hop \S+ (\d+)>} $path -> from]} {
      foreach start [list $model_start $flat_start] {
        if {![string match "g_tile\\\[$from\\\].u_tile/*" $start]} {
          puts [format "%-26s %-5s starts at %s, outside tile %d" $path $delay $start $from]
          incr beyond
        }
      }
    }

    set difference [expr {$model_slack - $flat_slack}]
    set flag ""
    if {abs($difference) > $tolerance} {
      set flag [expr {$difference > 0 ? "model optimistic" : "model pessimistic"}]
      incr beyond
    }
    set worst_optimistic [expr {max($worst_optimistic, $difference)}]
    set worst_pessimistic [expr {min($worst_pessimistic, $difference)}]
    puts [format "%-26s %-5s %9.2f %9.2f %8.2f %s" $path $delay $model_slack $flat_slack $difference $flag]
  }
  puts [format "%d of %d paths differ by more than %.1f ps, the model up to %.1f ps optimistic and %.1f ps pessimistic" \
    $beyond [dict size $flat] $tolerance $worst_optimistic [expr {abs($worst_pessimistic)}]]
  incr failures $beyond
}

if {$failures > 0} {
  puts "compare_timing: FAIL, $failures paths differ beyond $tolerance ps or are missing"
  exit 1
}
puts "compare_timing: PASS"

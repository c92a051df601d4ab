set failures {}

proc fail {message} {
  puts stderr "flat_timing: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "$path not found"
  }
  return $path
}

# inputs
set corner [setting CORNER]
set mode [setting MODE]
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
set tile_netlist [require_file [setting TILE_NETLIST]]
set top_netlist [require_file [setting TOP_NETLIST]]
set sdc [require_file [setting SDC constraints/pia_top.$mode.sdc]]

# the placed-stage trial has neither parasitics nor a clock tree
set placed_trial [expr {[setting PLACED_TRIAL 0] eq "1"}]
if {$placed_trial} {
  set clocks [setting CLOCKS ideal]
  puts "flat_timing: PLACED-STAGE TRIAL, no parasitics read, wire delays not counted"
} else {
  set tile_spef [require_file [setting TILE_SPEF]]
  set top_spef [require_file [setting TOP_SPEF]]
  set clocks [setting CLOCKS propagated]
}
if {$clocks ni {ideal propagated}} {
  fail "CLOCKS must be ideal or propagated, not $clocks"
}
puts "flat_timing: corner $corner, mode $mode, clocks $clocks"
puts "flat_timing: tile netlist $tile_netlist"
puts "flat_timing: top netlist $top_netlist"

# libraries at one corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT SLVT} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    if {[llength $files] != 1} {
      fail "expected one $family $flavour $corner library in $library_dir, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# the macros have a typical view only, and the top's SDC derates them
foreach ram {fakeram_256x64 fakeram_256x128 fakeram_32x46} {
  read_liberty [require_file $library_dir/$ram.lib]
}

# design
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design pia_top]} {
  fail "pia_top does not link"
}
set tiles {}
for {set k 0} {$k < 8} {incr k} {
  set tile [get_cells -quiet [format {g_tile\[%d\].u_tile} $k]]
  if {[llength $tile] != 1 || [get_property [get_property $tile cell] name] ne "pia_tile"} {
    fail "g_tile\[$k\].u_tile is not a pia_tile instance"
  }
  lappend tiles $tile
}
if {[llength [get_cells -quiet -hierarchical *]] < 300000} {
  fail "the linked design holds only [llength [get_cells -hierarchical *]] cells, so a tile netlist is missing"
}

# port budgets count from the built tree's mean arrival, as in the flow after the tree
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc

if {!$placed_trial} {
  read_spef $top_spef
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path "g_tile\[$k\].u_tile" $tile_spef
  }
  puts "flat_timing: parasitics $top_spef, and $tile_spef for each tile"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "flat_timing: clocks are IDEAL, so skew and clock latency are not measured"
}

# every endpoint constrained. check_setup reports through sta's report stream, so the capture is
# proved on a report that must name the clock before its silence is read as none found.
sta::redirect_string_begin
report_clock_properties
set capture [sta::redirect_string_end]
if {![string match "*core_clk*" $capture]} {
  fail "the report stream could not be captured, so check_setup can't be read"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [string trim [sta::redirect_string_end]]
set unconstrained 0
if {$unconstrained_report ne ""} {
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
    fail "unparsed check_setup report: [lindex [split $unconstrained_report \n] 0]"
  }
  foreach line [lrange [split $unconstrained_report \n] 1 5] {
    puts "flat_timing: unconstrained [string trim $line]"
  }
  lappend failures "$unconstrained unconstrained endpoints"
}
puts "flat_timing: $mode $corner unconstrained endpoints $unconstrained"

# every register clocked
set unclocked {}
set registers [all_registers -clock_pins]
foreach pin $registers {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "flat_timing: $mode $corner registers [llength $registers], without a clock arrival [llength $unclocked]"
if {[llength $unclocked] > 0} {
  foreach name [lrange $unclocked 0 4] {
    puts "flat_timing: unclocked $name"
  }
  lappend failures "[llength $unclocked] registers without a clock arrival"
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
puts [format "flat_timing: %s %s hold WNS %.1f ps TNS %.1f ps" $mode $corner $hold_wns $hold_tns]
foreach delay {max min} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  if {$end ne ""} {
    puts [format "flat_timing: worst %s path %s to %s" $delay \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}

# hops between tiles, through the input ports of the catching tile. two -through lists on the
# tile pins of one net find no path in sta, so the launching tile is checked on each path instead.
set hops {
  rec     east rec_in_*
  mesh_eb east mesh_eb_in_*
  scan    east scan_in*
  mesh_wb west mesh_wb_in_*
}
puts [format "flat_timing: %-8s %-5s %-28s %-28s" hop way "worst setup (ps, tiles)" "worst hold (ps, tiles)"]
foreach {name direction in_pins} $hops {
  set worst [dict create max {} min {}]
  for {set k 0} {$k < 7} {incr k} {
    if {$direction eq "east"} {
      set from $k
      set to [expr {$k + 1}]
    } else {
      set from [expr {$k + 1}]
      set to $k
    }
    set through_in [get_pins -quiet [format {g_tile\[%d\].u_tile/%s} $to $in_pins]]
    if {[llength $through_in] == 0} {
      fail "no $in_pins pins on tile $to"
    }
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -through $through_in \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set start_pin [get_full_name [get_property $end startpoint]]
      set end_pin [get_full_name [get_property $end endpoint]]
      if {![string match [format {g_tile\[%d\].u_tile/*} $from] $start_pin]
          || ![string match [format {g_tile\[%d\].u_tile/*} $to] $end_pin]} {
        lappend failures "$name hop $from to $to runs from $start_pin to $end_pin, not register to register"
      }
      set previous [dict get $worst $delay]
      if {$previous eq "" || $slack < [lindex $previous 0]} {
        dict set worst $delay [list $slack "$from>$to" $start_pin $end_pin]
      }
    }
  }

  # the tiles tie scan_out low until the chains are stitched
  set columns {}
  foreach delay {max min} {
    set found [dict get $worst $delay]
    if {$found eq ""} {
      if {$name eq "scan" && $placed_trial} {
        lappend columns "no paths"
        continue
      }
      fail "no $delay path for the $name hops"
    }
    lassign $found slack tiles start_pin end_pin
    lappend columns [format "%.1f (%s)" $slack $tiles]
    if {$slack < 0} {
      lappend failures [format "%s hop %s %s slack %.1f ps, %s to %s" $name $tiles $delay $slack $start_pin $end_pin]
    }
  }
  puts [format "flat_timing: %-8s %-5s %-28s %-28s" $name $direction {*}$columns]
}

# Scan hops in shift, by kind: each scan input and lockup latch input is one hop. A tile's
# chain heads are found from its scan_in pins, and the top's flops after the array from the
# last tile's scan_out pins.
if {$mode eq "shift" && !$placed_trial} {
  set kinds [list "inside tiles" "tile to tile" "top to tile" "tile to top" "inside top"]
  set kind_of [dict create]
  for {set k 0} {$k < 8} {incr k} {
    set heads [get_fanout -from [get_pins [format {g_tile\[%d\].u_tile/scan_in*} $k]] -endpoints_only -flat]
    if {[llength $heads] == 0} {
      fail "no chain heads found after the scan inputs of tile $k"
    }
    foreach pin $heads {
      dict set kind_of [get_full_name $pin] [expr {$k == 0 ? "top to tile" : "tile to tile"}]
    }
  }
  set ends [get_fanout -from [get_pins {g_tile\[7\].u_tile/scan_out*}] -endpoints_only -flat]
  if {[llength $ends] == 0} {
    fail "no top flops found after the scan outputs of tile 7"
  }
  foreach pin $ends {
    dict set kind_of [get_full_name $pin] "tile to top"
  }
  set hop_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
  set lockup_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ DLL*"] -filter "name == D"]
  foreach kind $kinds {
    dict set hops_by_kind $kind [dict create count 0 max {} min {}]
  }
  set untimed 0
  foreach pin [concat $hop_pins $lockup_pins] {
    set name [get_full_name $pin]
    if {[dict exists $kind_of $name]} {
      set kind [dict get $kind_of $name]
    } elseif {[string match {g_tile\[[0-7]\].u_tile/*} $name]} {
      set kind "inside tiles"
    } else {
      set kind "inside top"
    }
    dict with hops_by_kind $kind {
      incr count
      foreach delay {max min} {
        set slack [get_property $pin slack_$delay]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          incr untimed
          if {$untimed <= 5} {
            puts "flat_timing: untimed scan hop ($delay) at $name"
          }
          continue
        }
        set worst [set $delay]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set $delay [list $slack $name]
        }
      }
    }
  }
  puts [format "flat_timing: %-13s %6s %-12s %-12s" "scan hops" count "setup (ps)" "hold (ps)"]
  foreach kind $kinds {
    set found [dict get $hops_by_kind $kind]
    if {[dict get $found count] == 0} {
      fail "no scan hops of the kind $kind"
    }
    set columns {}
    foreach delay {max min} {
      set worst [dict get $found $delay]
      if {$worst eq ""} {
        lappend columns "untimed"
        continue
      }
      lappend columns [format "%.1f" [lindex $worst 0]]
      if {[lindex $worst 0] < 0} {
        lappend failures [format "scan hop %s %s slack %.1f ps at %s" $kind $delay {*}$worst]
      }
    }
    puts [format "flat_timing: %-13s %6d %-12s %-12s" $kind [dict get $found count] {*}$columns]
    foreach delay {max min} {
      set worst [dict get $found $delay]
      if {$worst ne ""} {
        puts "flat_timing: worst $kind $delay at [lindex $worst 1]"
      }
    }
  }
  if {$untimed > 0} {
    lappend failures "$untimed scan hop checks untimed"
  }
}

# skew over every flop of the eight tiles, each at the midpoint of its early and late arrival
if {$clocks eq "propagated"} {
  set earliest ""
  set latest ""
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match {g_tile\[[0-7]\].u_tile/*} $name]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # a flop without an arrival has already failed above
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    incr count
  }
  if {$count == 0} {
    fail "no tile flops found for the skew"
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "flat_timing: tile flops %d, clock arrival %.1f to %.1f ps, skew %.1f ps (limit 100)" \
    $count [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "flat_timing: earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {$skew > 100} {
    lappend failures [format "skew %.1f ps across the tiles" $skew]
  }
}

# Delay from scan_en to every scan-select and clock gate SE pin, for the time that core_clk
# must stay stopped around a change of scan_en. Ports carry no arrival in sta, so it counts
# from the input pins on the port's net. Those and the gates are read before the flops' case
# value is lifted.
proc arrival_pair {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall]] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      fail "[get_full_name $pin] has no arrival from scan_en"
    }
  }
  return [list [expr {max($late, [get_property $pin arrival_max_fall])}] \
    [expr {min($early, [get_property $pin arrival_min_fall])}]]
}

proc scan_enable_spread {group pins port_late port_early} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    lassign [arrival_pair $pin] late early
    set late [expr {$late - $port_late}]
    set early [expr {$early - $port_early}]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  puts [format "flat_timing: scan_en to %s (%d pins) at %s: latest %.1f ps at %s, earliest %.1f ps" \
    $group [llength $pins] $::corner {*}$latest [lindex $earliest 0]]
}

if {$mode eq "shift" && !$placed_trial} {
  # sta reads a pin's arrival only as far as the last full search went
  worst_slack -max
  worst_slack -min
  set port_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
  if {[llength $port_loads] == 0} {
    fail "no input pin on the net of scan_en"
  }
  set port_late ""
  set port_early ""
  foreach pin $port_loads {
    lassign [arrival_pair $pin] late early
    if {$port_late eq "" || $late < $port_late} {
      set port_late $late
    }
    if {$port_early eq "" || $early < $port_early} {
      set port_early $early
    }
  }
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  if {[llength $gate_pins] == 0} {
    fail "no clock gate SE pins"
  }
  scan_enable_spread "clock gate SE" $gate_pins $port_late $port_early
  set select_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  unset_case_analysis $select_pins
  worst_slack -max
  worst_slack -min
  scan_enable_spread "scan select" $select_pins $port_late $port_early
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts stderr "flat_timing: FAIL: $failure"
  }
  exit 1
}
if {$placed_trial} {
  puts "flat_timing: PASS (placed-stage trial only, not a sign-off result)"
} else {
  puts "flat_timing: PASS"
}

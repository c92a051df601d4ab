# Clock-to-output delays and transitions of every output pin, measured at the pin over a sweep
# of external loads, and the shift of the tile's clock arrival with the slew at core_clk.
# write_timing_model's arcs start at the output buffer's input and add the buffer's table at
# the lumped load, which leaves out the wire to the pin and its slew, and they hold the late
# arrival with the derates in it. The delays here go without derates, because the top
# applies its own to every arc of the model. Sourced by flow/handoff/liberty.tcl after
# input_checks.tcl.

set clock_slews {5 20 40 80 160}
set output_loads {0.5 1 2 4 8 16 32 64}
set outputs [all_outputs]

# Clock arrival at every register against the slew at core_clk. The shift is one figure for
# the whole tile, which holds while the tree's first stage takes up the slew for every
# register alike, so a spread over 1 ps stops the run.
set clock_pins [all_registers -edge_triggered -clock_pins]
# the arrival properties read the timing as it stands, so the search is run first
proc clock_arrivals {pins} {
  worst_slack -max
  set arrivals {}
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return $arrivals
}

proc clock_shifts {pins slews} {
  set_input_transition 0 [get_ports core_clk]
  set base [clock_arrivals $pins]
  set keys {{late rise} {early rise} {late fall} {early fall}}
  set shifts {}
  foreach slew $slews {
    set spread {}
    set_input_transition $slew [get_ports core_clk]
    foreach arrivals [clock_arrivals $pins] base_arrivals $base key [lrepeat [llength $pins] {*}$keys] {
      if {[string is double -strict $arrivals] && abs($arrivals) < 1e9} {
        dict lappend spread $key [expr {$arrivals - $base_arrivals}]
      }
    }
    foreach key $keys {
      if {![dict exists $spread $key]} {
        error "output_arcs: no register clock arrivals at $slew ps of clock slew"
      }
      set values [lsort -real [dict get $spread $key]]
      set low [lindex $values 0]
      set high [lindex $values end]
      if {$high - $low > 1.0} {
        error "output_arcs: the [join $key /] clock shift at $slew ps of slew spreads from $low to $high ps"
      }
      dict lappend shifts $key [format %.3f [expr {($low + $high) / 2.0}]]
    }
  }
  set_input_transition 0 [get_ports core_clk]
  return $shifts
}

# the input checks keep the derates, the output arcs go without
set derated_shifts [clock_shifts $clock_pins $clock_slews]
unset_timing_derate
set nominal_shifts [clock_shifts $clock_pins $clock_slews]
set table [open $out/pia_tile_${corner}_clock_shift.tsv w]
puts $table "derates\tside\tedge\t[join $clock_slews \t]"
foreach {derates shifts} [list derated $derated_shifts nominal $nominal_shifts] {
  dict for {key list} $shifts {
    puts $table "$derates\t[join $key \t]\t[join $list \t]"
  }
}
close $table

# delays and transitions at the pins, from the clock edge that launches each
unset_input_delay [all_inputs -no_clocks]
set clock [get_clocks core_clk]
set edges {}
foreach port $outputs {
  set edge rise
  if {[llength [find_timing_paths -fall_from $clock -to $port -unconstrained]] > 0} {
    set edge fall
  }
  if {[llength [find_timing_paths -${edge}_from $clock -to $port -unconstrained]] == 0} {
    error "output_arcs: no path from core_clk to [get_full_name $port]"
  }
  dict set edges [get_full_name $port] $edge
}
set fall_time [expr {[get_property $clock period] / 2.0}]

set values {}
foreach load $output_loads {
  set_load $load $outputs
  # the reduced parasitics keep the load that they were built with, so the extraction is
  # read again at every load
  read_spef $spef
  worst_slack -max
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach delay {max min} {
      foreach {quantity property} {cell_rise arrival_%s_rise cell_fall arrival_%s_fall
        rise_transition slew_%s_rise fall_transition slew_%s_fall} {
        set value [get_property $pin [format $property $delay]]
        if {![string is double -strict $value] || abs($value) > 1e9} {
          error "output_arcs: $name has no $delay $quantity at $load fF"
        }
        if {[dict get $edges $name] eq "fall" && [string match cell_* $quantity]} {
          set value [expr {$value - $fall_time}]
        }
        dict lappend values [list $name $delay $quantity] [format %.3f $value]
      }
    }
  }
}

set table [open $out/pia_tile_${corner}_output_arcs.tsv w]
puts $table "pin\tedge\tdelay\tquantity\t[join $output_loads \t]"
dict for {key list} $values {
  set name [lindex $key 0]
  puts $table "$name\t[dict get $edges $name]\t[join [lrange $key 1 end] \t]\t[join $list \t]"
}
close $table
puts "output_arcs: [llength $outputs] output pins at [llength $output_loads] loads, late clock shift\
  [join [dict get $nominal_shifts {late rise}] {, }] ps at [join $clock_slews {, }] ps of clock slew"

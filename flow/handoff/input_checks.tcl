# Setup and hold of every input pin of the tile, measured with the views' derates set.
# write_timing_model leaves the derates out of the constraints that it writes for input pins
# (rec_in_data[117] at FF: 21.4 ps of hold in its model against 30.5 ps with the derates), so
# they are measured here at a few input slews, with core_clk at zero slew, and
# flow/handoff/tile_model.py writes them into the model as tables over both slews.
# Sourced by flow/handoff/liberty.tcl after write_timing_model, with the views' SDC read.

set input_slews {5 20 40 80 160}
set period [get_property [get_clocks core_clk] period]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $inputs
set table [open $::env(OUT)/pia_tile_${corner}_input_checks.tsv w]
puts $table "pin\tcheck\tdata\t[join $input_slews \t]"
set measured 0
set rows {}
foreach slew $input_slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach data {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${data}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        # input delay 0: setup = period - setup slack, hold = - hold slack
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        dict lappend values [list $name $check $data] [format %.3f $value]
        incr measured
      }
    }
  }
}
dict for {key list} $values {
  if {[llength $list] != [llength $input_slews]} {
    error "input_checks: [join $key /] measured at [llength $list] of [llength $input_slews] slews"
  }
  puts $table "[join $key \t]\t[join $list \t]"
}
close $table
puts "input_checks: $measured constraints of [llength $inputs] input pins at [llength $input_slews] slews"

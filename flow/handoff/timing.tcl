source flow/common/asap7.tcl

set model $::env(MODEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set table $::env(TABLE)
set handoff $::env(HANDOFF)
set tile_corner [dict get {SS slow FF fast} $corner]
if {$model ni {liberty netlist}} {
  error "MODEL must be liberty or netlist, not $model"
}

# libraries at one corner, the tiles as their timing model or as their netlist
foreach file [corner_libraries $corner] {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
# the tile's model of the mode: pia_tile_CORNER.lib in func, pia_tile_shift_CORNER.lib in shift
set tile_model [expr {$mode eq "shift" ? "pia_tile_shift_$tile_corner" : "pia_tile_$tile_corner"}]
if {$model eq "liberty"} {
  read_liberty -max $handoff/pia_tile/$tile_model.lib
  read_liberty -min $handoff/pia_tile/${tile_model}_min.lib
} else {
  read_verilog $handoff/pia_tile/pia_tile.v
}
read_verilog $handoff/pia_top/pia_top.v
link_design pia_top

# a name in the handed-off SDC that matches nothing stops the run
set sdc $handoff/pia_top/pia_top_${mode}_$tile_corner.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  error "$sdc: $result"
}
if {[regexp {[^\n]*(not found|no valid objects)[^\n]*} $messages line]} {
  error "$sdc: $line"
}

read_spef $handoff/pia_top/pia_top_$tile_corner.spef
if {$model eq "netlist"} {
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path "g_tile\[$k\].u_tile" $::env(TILE_SPEF)
  }
}
puts "$model $mode $corner: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

set rows {}
set report_file [file rootname $table].rpt
close [open $report_file w]

# The worst path of each group. With the model a tile input pin ends the path, while with the
# netlist the path runs through it to the register inside.
proc worst_path {key delay arguments} {
  set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return
  }
  set end [lindex $ends 0]
  lappend ::rows [list $key $delay [format %.2f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  set report [open $::report_file a]
  puts $report "path $key $delay"
  close $report
  report_checks -path_delay $delay {*}$arguments -fields {slew cap input_pins} -digits 2 >> $::report_file
}

# hops between tiles
set hops {
  rec     east rec_in_*
  mesh_eb east mesh_eb_in_*
  scan    east scan_in*
  mesh_wb west mesh_wb_in_*
}
set into [expr {$model eq "liberty" ? "-to" : "-through"}]
foreach {name direction in_pins} $hops {
  for {set k 0} {$k < 7} {incr k} {
    set from [expr {$direction eq "east" ? $k : $k + 1}]
    set to [expr {$direction eq "east" ? $k + 1 : $k}]
    set pins [get_pins [format {g_tile\[%d\].u_tile/%s} $to $in_pins]]
    foreach delay {max min} {
      worst_path "hop $name $from>$to" $delay [list $into $pins]
    }
  }
}

# every scan input check and scan output arc of each tile in shift
if {$mode eq "shift"} {
  for {set k 0} {$k < 8} {incr k} {
    foreach pin [get_pins [format {g_tile\[%d\].u_tile/scan_in*} $k]] {
      foreach delay {max min} {
        worst_path "tile $k [regsub {^.*/} [get_full_name $pin] {}]" $delay [list $into $pin]
      }
    }
    foreach pin [get_pins [format {g_tile\[%d\].u_tile/scan_out*} $k]] {
      foreach delay {max min} {
        worst_path "tile $k [regsub {^.*/} [get_full_name $pin] {}]" $delay [list -through $pin]
      }
    }
  }
}

# ports, the worst bit of each bus
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend buses [list $bus [get_property $port direction]] $port
}
dict for {key ports} $buses {
  lassign $key bus direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    worst_path "port $bus" $delay [list $side $ports]
  }
}

set file [open $table w]
puts $file [join {path delay slack_ps startpoint endpoint} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "[llength $rows] paths written to $table"

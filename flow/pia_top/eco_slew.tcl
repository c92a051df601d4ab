# Slew on the extracted wires of the ECO's route.
#
# The ECO's repair judges slew on placement estimates, and on the rebuilt top those were
# up to 1.8 times optimistic against the extraction of the routed wires (runs/014: the
# injector's inject_data[103] at 235 ps estimated and 335 ps extracted, the east feeder's
# data_q[0][0] input at 187 and 331 ps, tile 7's rec_out_data[114] into its buffer at 216
# and 348 ps). A margin wide enough to cover that would have buffered over 1,000 nets.
# Instead, the pins still over the limit on the extraction are read from the timer, and
# each net is mended at its driver: a buffer or inverter takes the next size of its kind
# until the extracted wire's slew is under the limit less a margin, since the wires stay
# as extracted. Any other net of at most slew_group_loads loads gets a buffer beside its
# driver that drives the whole net (a flop, tile or SRAM output behind a long wire); a net
# of more loads has them split by place into groups of at most slew_group_loads pins
# within slew_group_span um, with a buffer at the middle of each group. The changed nets
# are then routed again. In runs/022 one buffer beside a BUFx10 took all 69 loads of a
# configuration decode net in a 24 by 16 um patch, and the routed net still reached 399 ps
# at FF.

set routed_slew_margin 0.9
set slew_buffer BUFx6f_ASAP7_75t_L
set slew_group_loads 12
set slew_group_span 20.0
set upsizes {
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
}

# pins over the slew limit, as the timer reports them; any line of the report that is not
# a heading, a rule or a violator stops the stage
proc routed_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      error "routed_slew_violators: unparsed line of the slew report: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "routed_slew_violators: pin $name of the slew report not found"
    }
    lappend pins [list $pin $slew $limit]
  }
  return $pins
}

# The loads of a net split by place: up to slew_group_loads pins stay one group, so that a
# long wire keeps its buffer beside the driver. A larger set, and within it a set of more
# than slew_group_loads pins or wider or taller than slew_group_span um, is cut in two at the
# median of its longer side. Each group is returned as {x y pins}, x and y the middle of
# its pins' extent in um.
proc slew_groups {loads} {
  if {[llength $loads] <= $::slew_group_loads} {
    return [list [list 0 0 $loads]]
  }
  set points {}
  foreach pin $loads {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $pin]
  }
  return [slew_split $points]
}

proc slew_split {points} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $::slew_group_loads && $width <= $::slew_group_span && $height <= $::slew_group_span} {
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    return [list [list $x $y [lmap point $points { lindex $point 2 }]]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [slew_split [lrange $sorted 0 [expr {$half - 1}]]] [slew_split [lrange $sorted $half end]]]
}

proc mend_routed_slew {} {
  set block [ord::get_db_block]
  set violators [routed_slew_violators]
  set nets {}
  foreach entry $violators {
    lassign $entry pin slew limit
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name [list $net $limit]
    }
  }
  puts "routed slew: [llength $violators] pins over the limit on [dict size $nets] nets"
  set resized 0
  set buffered 0
  dict for {name entry} $nets {
    lassign $entry net limit
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      # a net driven from an input port has no cell here to mend; sign-off judges it
      puts "$name: driven by a port, left as it is"
      continue
    }
    set cell [$driver instance]
    set db_cell [sta::sta_to_db_inst $cell]
    set master [[$db_cell getMaster] getName]
    set family {}
    if {![[$db_cell getMaster] isBlock] && [regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
      foreach kind $::upsizes {
        if {[lsearch -exact $kind $size] >= 0} {
          set family [lmap next [lrange $kind [expr {[lsearch -exact $kind $size] + 1}] end] { string cat $next _ $flavour }]
        }
      }
    }
    set mended 0
    foreach next $family {
      replace_cell $cell $next
      set over 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load slew_max] > $limit * $::routed_slew_margin} {
          set over 1
        }
      }
      if {!$over} {
        set mended 1
        break
      }
    }
    if {$mended} {
      puts "$name: [get_full_name $cell] $master to [[$db_cell getMaster] getName]"
      incr resized
      continue
    }
    if {$family ne {}} {
      replace_cell $cell $master
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set base [regsub -all {[^A-Za-z0-9]+} $name _]
    set groups [slew_groups $loads]
    if {[llength $groups] == 1} {
      # a buffer beside the driving pin takes every load of the net
      set box [[$db_cell findITerm [get_property $driver lib_pin_name]] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $::slew_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name ${base}_slew_buf -net_name ${base}_slew_net
      puts "$name: $::slew_buffer beside [get_full_name $driver]"
      incr buffered
      continue
    }
    set index 0
    foreach group $groups {
      lassign $group x y members
      insert_buffer -buffer_cell $::slew_buffer -load_pins $members -location [list $x $y] \
        -buffer_name ${base}_slew_buf$index -net_name ${base}_slew_net$index
      incr index
      incr buffered
    }
    puts "$name: [llength $loads] loads split among $index ${::slew_buffer}s at their groups"
  }
  puts "routed slew: $resized drivers resized, $buffered buffers inserted"
  return [dict size $nets]
}

# The nets that a router's report names are routed again: their wires are destroyed, and
# one pin of each is connected again, since the incremental global route follows
# connections and moves but not wires, and gives new guides only to the nets it marks.
# Called between global_route -start_incremental and -end_incremental. Returns the count.
proc reroute_leftover_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "reroute_leftover_nets: net $name of $report not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "reroute_leftover_nets: net $name has no instance pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "[llength $names] nets named in $report are routed again"
  return [llength $names]
}

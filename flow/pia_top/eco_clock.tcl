# Port register balance on the routed top
#
# The clock tree stage balances each branch on placement estimates, and the routed wires
# move the branches apart: in runs/022 the strip's tree came out 55 ps slower than the
# estimate against the H-tree and the end columns, whose mesh port registers then stood
# 57 to 58 ps ahead of the mean arrival of the top's registers at SS (and 21 ps at FF),
# against the 44.4 ps that sign-off's port register skew allows. Each end column's
# branch takes delay buffers ahead of its root, one at a time on the final stage's
# extraction, while the larger of its distances from that mean at SS and at FF falls.
# The new nets are a few um long and are timed without wire; every other net keeps its
# extracted parasitics.

proc branch_distances {branch} {
  set distances {}
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    set all [concat {*}[dict values $arrivals]]
    lappend distances [expr {[mean [dict get $arrivals $branch]] - [mean $all]}]
  }
  return $distances
}

proc worst_distance {distances} {
  return [tcl::mathfunc::max {*}[lmap value $distances {expr {abs($value)}}]]
}

proc port_balance_buffer {target name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [[$target findITerm A] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set box [$target getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [$box yMin]
  $inst setPlacementStatus PLACED
  if {[$target getGroup] ne "NULL"} {
    [$target getGroup] addInst $inst
  }
  # a Verilog reader refuses a cell and a wire of one name (flow/pia_top/final.tcl)
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$target findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$target findITerm A] connect $output
  return $inst
}

proc port_balance_undo {target inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$target findITerm A] disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  [$target findITerm A] connect $input
}

proc balance_port_branches {limit} {
  set block [ord::get_db_block]
  foreach side {west east} {
    set branch end_column_$side
    set target [$block findInst clock_$branch]
    if {$target eq "NULL"} {
      error "port balance: no clock root clock_$branch"
    }
    set distances [branch_distances $branch]
    puts [format "port balance: %s registers %+.1f ps (SS) and %+.1f ps (FF) from the mean of the top's registers" \
      $branch {*}$distances]
    for {set added 0} {$added < $limit} {incr added} {
      set inst [port_balance_buffer $target clock_port_balance_${side}_$added]
      set next [branch_distances $branch]
      if {[worst_distance $next] >= [worst_distance $distances]} {
        port_balance_undo $target $inst
        break
      }
      set distances $next
      puts [format "port balance: %d buffers ahead of clock_%s, %+.1f ps (SS) and %+.1f ps (FF)" \
        [expr {$added + 1}] $branch {*}$distances]
    }
  }
}

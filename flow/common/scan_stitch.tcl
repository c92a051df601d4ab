source flow/common/open.tcl
open_stage placed

set block [ord::get_db_block]
set chains 4
set column_width 2.16
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set core [$block getCoreArea]

proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

proc place_near {inst box} {
  global core
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer beside an input pin takes over every load of the pin's net
proc buffer_input {name} {
  global block port_buffer
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block "[plain_name $name]_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set inst [odb::dbInst_create $block $port_buffer "[plain_name $name]_buffer"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  place_near $inst [$bterm getBBox]
  return $buffered
}

# scan_en had no port buffer, since the flow held it constant until now
buffer_input scan_en

# chains in horizontal stripes, chain 0 lowest like its pins, each one snaking through
# columns from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
set column_dbu [ord::microns_to_dbu $column_width]

set listing [open $build/scan_chains.txt w]
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $column_dbu}]
    lappend order [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  set previous [buffer_input scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
      $output connect $previous
    }
  }

  # the lockup latch opens on the falling edge, so the next tile's first flop
  # keeps half a period of hold margin against skew between the two trees
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [lindex [$out_net getITerms] 0]
  if {[llength [$out_net getITerms]] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by its port buffer alone"
  }
  set out_buffer [$driver getInst]
  set input [$out_buffer findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_output
  $input connect $latch_output
  place_near $latch [$out_buffer getBBox]

  # every hop leaves a flop by QN, so a chain inverts once for each flop in it
  set count [llength $order]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $count inverting [expr {$count % 2 ? "yes" : "no"}]"
  foreach flop $order {
    puts $listing [[lindex $flop 0] getName]
  }
  puts $listing "scan_lockup_$chain"
  puts $listing ""
  puts "chain $chain: $count flops, [expr {$count % 2 ? "inverting" : "not inverting"}]"
}
close $listing

# the tie cells that held scan_out low
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
global_connect

source flow/common/stage.tcl
free_scan_enable
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage 3_3_scan_chain
save_stage 3_3_scan_chain

source flow/pia_top/corners.tcl
open_top_corners placed

set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]

proc plain_name {name} {
  return [string map {[ _ ] {} \\ {}} $name]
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

proc port_buffer_of {name} {
  global block
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $name has no port buffer"
}

# tiles in index order, and the tile's own chains
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pia_tile" && [regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]

set tile_chains [dict create]
set listing [open build/pia_tile/scan_chains.txt]
set chain ""
foreach line [split [read $listing] \n] {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set tile_chains $chain {}
  } elseif {$line ne "" && $chain ne ""} {
    dict lappend tile_chains $chain $line
  }
}
close $listing

# array chains
# A flop in the east end column takes each chain from tile 7's lockup latch,
# which launches on the falling edge, so scan_out starts from a rising edge
# and meets the port budget. D and SI both take the tile's output.
set east_column [$block findGroup end_column_east]
set scan_enable_net ""
foreach inst [$east_column getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}
set chains_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  set tile_net [[[lindex $tiles end] findITerm scan_out\[$chain\]] getNet]
  set buffer [port_buffer_of scan_out\[$chain\]]
  [$buffer findITerm A] disconnect

  set flop [odb::dbInst_create $block $scan_flop scan_end_$chain]
  [$flop findITerm D] connect $tile_net
  [$flop findITerm SI] connect $tile_net
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block scan_end_${chain}_q]
  [$flop findITerm QN] connect $output
  [$buffer findITerm A] connect $output
  place_near $flop [$buffer getBBox]
  $east_column addInst $flop

  set names {}
  set count 1
  foreach tile $tiles {
    foreach name [dict get $tile_chains $chain] {
      lappend names "[$tile getName]/$name"
      if {![string match scan_lockup_* $name]} {
        incr count
      }
    }
  }
  lappend names scan_end_$chain
  puts $chains_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $count inverting [expr {$count % 2 ? "yes" : "no"}]"
  puts $chains_file [join $names \n]
  puts $chains_file ""
  puts "chain $chain: $count flops through the tiles and the east end column"
}

# the register that samples rst_n, which must not end a chain
set reset_first ""
set frontier [list [[$block findBTerm rst_n] getNet]]
while {$reset_first eq "" && [llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set reset_first $inst
      break
    }
    lappend frontier [[$inst findITerm Y] getNet]
  }
}
puts "reset first stage [$reset_first getName]"

# top chains
# The top's own flops are split at the median x, chain 4 west and chain 5
# east. Each chain runs out through the lower half of its flops and back
# through the upper half, in columns 2.16 um wide taken alternately up and
# down, so both of its ends lie near the cluster and its pins. Every flop of
# the top hangs on one balanced tree, so no lockup latch is needed, and a
# latch would launch scan_out on the falling edge.
set column [ord::microns_to_dbu 2.16]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match scan_end_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set sides [list 4 -1 [lrange $flops 0 [expr {$half - 1}]] 5 1 [lrange $flops $half end]]

foreach {chain outward members} $sides {
  set heights [lsort -integer [lmap flop $members {lindex $flop 2}]]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  set out_leg {}
  set back_leg {}
  foreach flop $members {
    lassign $flop inst x y
    set step [expr {int(floor($outward * $x / double($column)))}]
    set along [expr {$step % 2 ? -$y : $y}]
    if {$y < $median} {
      lappend out_leg [list $inst $step $along]
    } else {
      lappend back_leg [list $inst [expr {-$step}] $along]
    }
  }
  set order [concat \
    [lsort -integer -index 1 [lsort -integer -index 2 $out_leg]] \
    [lsort -integer -index 1 [lsort -integer -index 2 $back_leg]]]
  set order [lmap entry $order {lindex $entry 0}]
  if {[lindex $order end] eq $reset_first} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # scan_in is not read in the RTL, so it has no buffer yet
  set bterm [$block findBTerm scan_in\[$chain\]]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$chain\]]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_buffer]
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  place_near $buffer [$bterm getBBox]

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out was tied low in the RTL
  set buffer [port_buffer_of scan_out\[$chain\]]
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  set count [llength $order]
  puts $chains_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $count inverting [expr {$count % 2 ? "yes" : "no"}]"
  puts $chains_file [join [lmap inst $order {$inst getName}] \n]
  puts $chains_file ""
  puts "chain $chain: $count flops, last [[lindex $order end] getName]"
}
close $chains_file
global_connect

free_scan_enable
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

report_stage 4_1_scan
save_stage 4_1_scan

source flow/pia_top/corners.tcl
source flow/pia_top/clock_report.tcl
open_top_corners 4_1_scan
free_scan_enable

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The nets of the buffers laid here keep three spacings from their neighbours on M4-M7.
# Without it the H-tree's two 120 um M6 repeater branches, routed alike, extracted at
# 25.7 and 13.2 fF from their neighbours, and the east tiles and end column were clocked
# 30 to 60 ps ahead of the west after detailed routing.
create_ndr -name clock_spacing -spacing {M4 *3 M5 *3 M6 *3 M7 *3}
set clock_spacing [$block findNonDefaultRule clock_spacing]

proc clock_buffer {name master x y input} {
  global block clock_spacing
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $output setNonDefaultRule $clock_spacing
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of the port's net
set tiles {}
set rams {}
set registers {}
set fenced_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pia_tile"} {
    regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
    lappend tiles [list $index $iterm]
  } elseif {[$master isBlock]} {
    lappend rams $iterm
  } else {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict lappend fenced_registers [$group getName] $iterm
    } else {
      lappend registers $iterm
    }
  }
  $iterm disconnect
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
puts "[llength $tiles] tile clock pins, [llength $rams] SRAM clock pins, [llength $registers] registers"

# entry buffer beside the port, on the middle of the south edge
set port_box [[$block findBTerm core_clk] getBBox]
set entry_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.08]}]
set entry_net [clock_buffer clock_entry $tree_buffer [center_x $port_box] $entry_y $clock_net]

# H-tree to the tile pins
# Three levels of branches halve the row each time, so every branch of a level
# has the same length, and the tile pins see equal wire. The buffers stand in
# the strip's top rows, 3 um below the tile row. The two 242 um branches of
# the root get a repeater at their middle.
set pin_x [lmap iterm $tiles {center_x [$iterm getBBox]}]
set row_y [expr {[[[[lindex $tiles 0] getInst] getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
set leaf_x {}
for {set j 0} {$j < 4} {incr j} {
  lappend leaf_x [expr {([lindex $pin_x [expr {2 * $j}]] + [lindex $pin_x [expr {2 * $j + 1}]]) / 2}]
}
set half_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

set root_net [clock_buffer clock_htree_root $tree_buffer $root_x $row_y $entry_net]
set htree_insts [list clock_entry clock_htree_root]
foreach side {west east} half {0 1} {
  set repeater_x [expr {($root_x + [lindex $half_x $half]) / 2}]
  set repeater_net [clock_buffer clock_htree_repeater_$side $tree_buffer $repeater_x $row_y $root_net]
  set half_net [clock_buffer clock_htree_$side $tree_buffer [lindex $half_x $half] $row_y $repeater_net]
  lappend htree_insts clock_htree_repeater_$side clock_htree_$side
  foreach j [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set leaf_net [clock_buffer clock_htree_leaf_$j $tree_buffer [lindex $leaf_x $j] $row_y $half_net]
    dict set leaf_nets $j $leaf_net
    lappend htree_insts clock_htree_leaf_$j
    foreach k [list [expr {2 * $j}] [expr {2 * $j + 1}]] {
      [lindex $tiles $k] connect $leaf_net
    }
  }
}
puts [format "H-tree root at %.3f um, branches of %.3f, %.3f and %.3f um" \
  [ord::dbu_to_microns $root_x] \
  [ord::dbu_to_microns [expr {$root_x - [lindex $half_x 0]}]] \
  [ord::dbu_to_microns [expr {[lindex $half_x 0] - [lindex $leaf_x 0]}]] \
  [ord::dbu_to_microns [expr {[lindex $leaf_x 0] - [lindex $pin_x 0]}]]]

# the strip's registers on their own branch from the entry buffer; the SRAMs
# join that tree's leaves once it is built
set strip_y [expr {$entry_y + [ord::microns_to_dbu 2.16]}]
set strip_net [clock_buffer clock_strip $tree_buffer [center_x $port_box] $strip_y $entry_net]
foreach iterm $registers {
  $iterm connect $strip_net
}
lappend htree_insts clock_strip

# Fenced registers
# The feeder stages and the mesh ports stand in fences along the tile row,
# away from the cluster. Each fence gets its own tree, rooted inside the fence
# and tapped from the nearest leaf of the H-tree. From the strip's root the
# branches to the end columns crossed the tile row, which has no rows, and
# their registers were clocked up to 156 ps after the strip's mean.
set branches {}
dict for {name iterms} $fenced_registers {
  set group [$block findGroup $name]
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set fence_x [center_x $fence]
  set leaf 0
  for {set j 1} {$j < 4} {incr j} {
    if {abs([lindex $leaf_x $j] - $fence_x) < abs([lindex $leaf_x $leaf] - $fence_x)} {
      set leaf $j
    }
  }
  set tap_net [clock_buffer clock_${name}_tap $tree_buffer [lindex $leaf_x $leaf] $row_y [dict get $leaf_nets $leaf]]
  set branch_net [clock_buffer clock_$name $tree_buffer $fence_x \
    [expr {[$fence yMin] + [ord::microns_to_dbu 1.08]}] $tap_net]
  $group addInst [$block findInst clock_$name]
  foreach iterm $iterms {
    $iterm connect $branch_net
  }
  lappend htree_insts clock_${name}_tap clock_$name
  lappend branches $name
  puts "[llength $iterms] registers of $name on the H-tree's leaf $leaf"
}

# the H-tree stays where it was laid
detailed_placement -max_displacement $detail_max_displacement
foreach name $htree_insts {
  [$block findInst $name] setPlacementStatus FIRM
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat clock_strip [lmap name $branches {string cat clock_ $name}]] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable

# Tree buffers inside a fence join its group. Legalising would otherwise push
# them out of the exclusive region, away from their registers.
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkload)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [center_x $box]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach fence [$region getBoundaries] {
      if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "$joined tree buffers joined their fence"

# Each SRAM gets a leaf buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer of the register tree on that buffer's input. On a shared
# leaf, one BUFx8 drove two force SRAMs' clocks and a bank's flops at 79 ps of
# slew at TT, over the 60 ps limit (runs/010).
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [lsearch -exact $leaf_drivers [$iterm getInst]] < 0} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
foreach iterm $rams {
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    set other [$driver getBBox]
    set distance [expr {abs([center_x $other] - [center_x $box]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [string map {/u_macro {}} $sram] _]
  set input [[$best findITerm A] getNet]
  set leaf_net [clock_buffer $name [$best getMaster] [center_x $box] [$box yMin] $input]
  $iterm connect $leaf_net
  puts [format "%s clock from %s, beside a copy of %s (%s) %.1f um away" $sram $name [$best getName] \
    [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement -max_displacement $detail_max_displacement

# balance
# A tile's registers are clocked at its pin's arrival plus the tile's own
# insertion delay, the middle of its clock tree paths in the tile's view. Each
# branch gets buffers ahead of it until the mean arrival at its registers
# matches that at the slow corner. Where the strip is late, the H-tree is
# delayed instead.
proc branch_gap {branch} {
  estimate_parasitics -placement
  return [expr {[tile_register_mean slow] - [mean [dict get [register_arrivals slow] $branch]]}]
}

proc balance {name branch direction} {
  global block delay_buffer
  set target [$block findInst $name]
  set gap [branch_gap $branch]
  puts [format "%s registers %.1f ps ahead of the tiles'" $branch $gap]
  set added 0
  while {$gap * $direction > 0 && $added < 24} {
    set input [[$target findITerm A] getNet]
    [$target findITerm A] disconnect
    set box [$target getBBox]
    set buffer_name clock_balance_${name}_$added
    set delayed [clock_buffer $buffer_name $delay_buffer [center_x $box] [$box yMin] $input]
    if {[$target getGroup] ne "NULL"} {
      [$target getGroup] addInst [$block findInst $buffer_name]
    }
    [$target findITerm A] connect $delayed
    set next [branch_gap $branch]
    incr added
    puts [format "%d buffers ahead of %s, %s registers %.1f ps ahead" $added $name $branch $next]
    if {abs($next) <= abs($gap - $next) / 2.0 || $next * $gap < 0} {
      break
    }
    set gap $next
  }
}

set_propagated_clock [all_clocks]
if {[branch_gap strip] > 0} {
  balance clock_strip strip 1
} else {
  balance clock_htree_root strip -1
}
foreach name $branches {
  balance clock_$name $name 1
}
detailed_placement -max_displacement $detail_max_displacement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tree $build/4_2_clock.rpt
report_stage 4_2_cts
save_stage 4_2_cts

source flow/pia_top/settings.tcl

set checked $build/placed.odb
if { [info exists ::env(CHECK_DB)] } {
  set checked $::env(CHECK_DB)
}
if { ![file exists $checked] } {
  puts "FAIL: $checked does not exist"
  exit 1
}
read_db $checked

set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc layer_number { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance 0.001

# macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name eq "pia_tile" } {
    lappend tiles $inst
  } elseif { $master_name in $rams } {
    lappend srams $inst
  } elseif { [[$inst getMaster] isBlock] } {
    fail "[$inst getName] is an unexpected macro ($master_name)"
  }
}
set macros [concat $tiles $srams]

foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    fail "[$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "[$inst getName] is not inside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SRAM orientation and pairing
set counts [dict create]
foreach inst $srams {
  dict incr counts [[$inst getMaster] getName]
  if { [$inst getOrient] ni {R0 MY} } {
    fail "[$inst getName] is in [$inst getOrient], only R0 and MY are allowed"
  }
}
foreach {name count} {fakeram_256x64 4 fakeram_256x128 4 fakeram_32x46 1} {
  if { ![dict exists $counts $name] || [dict get $counts $name] != $count } {
    fail "expected $count instances of $name"
  }
}

# A macro's pins are on its west edge in R0 and its east edge in MY. Each
# 256-word macro must face a mirrored neighbour across a channel.
foreach inst $srams {
  set name [[$inst getMaster] getName]
  if { $name eq "fakeram_32x46" } {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $srams {
    set other_box [$other getBBox]
    if { [$other getOrient] eq [$inst getOrient] || [[$other getMaster] getName] eq "fakeram_32x46" } {
      continue
    }
    if { [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] } {
      continue
    }
    if { [$inst getOrient] eq "R0" } {
      set gap [microns [expr { [$box xMin] - [$other_box xMax] }]]
    } else {
      set gap [microns [expr { [$other_box xMin] - [$box xMax] }]]
    }
    if { $gap > 0 && $gap <= $ram_channel_width + 1.0 } {
      set partner [$other getName]
    }
  }
  if { $partner eq "" } {
    fail "[$inst getName] ([$inst getOrient]) has no mirrored neighbour across a channel of at most [expr { $ram_channel_width + 1.0 }] um"
  }
}

# 256x64 stacks, upper macro one M4 pitch above abutment
set position {}
foreach inst $srams {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend position $inst
  }
}
foreach lower $position {
  foreach upper $position {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if { [$lower_box xMin] != [$upper_box xMin] || [$upper_box yMin] <= [$lower_box yMin] } {
      continue
    }
    set gap [microns [expr { [$upper_box yMin] - [$lower_box yMax] }]]
    if { $gap < 0.048 - $tolerance } {
      fail "[$upper getName] stands [format %.3f $gap] um above [$lower getName], at least 0.048 is needed"
    }
  }
}

# tile row
if { [llength $tiles] != 8 } {
  fail "expected 8 pia_tile instances, found [llength $tiles]"
}
set tiles [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $tiles]
set row_y [[[lindex $tiles 0] getBBox] yMin]
set index 0
foreach tile $tiles {
  set box [$tile getBBox]
  if { [$tile getOrient] ne "R0" } {
    fail "[$tile getName] is in [$tile getOrient], not R0"
  }
  if { [$box yMin] != $row_y } {
    fail "[$tile getName] is not in the row of [[lindex $tiles 0] getName]"
  }
  if { [$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= [ord::microns_to_dbu $row_height] } {
    fail "[$tile getName] is not within a row of the north edge of the core"
  }
  if { ![regexp {\[([0-9]+)\]} [string map {\\ {}} [$tile getName]] -> number] || $number != $index } {
    fail "[$tile getName] is tile $index from the west"
  }
  if { $index > 0 } {
    set channel [microns [expr { [$box xMin] - [[[lindex $tiles [expr { $index - 1 }]] getBBox] xMax] }]]
    if { $channel <= 0 || $channel > $channel_limit + $tolerance } {
      fail [format "channel west of %s is %.3f um, the limit is %.1f" [$tile getName] $channel $channel_limit]
    }
  }
  incr index
}
set west_column [microns [expr { [[[lindex $tiles 0] getBBox] xMin] - [$core xMin] }]]
set east_column [microns [expr { [$core xMax] - [[[lindex $tiles end] getBBox] xMax] }]]
foreach width [list $west_column $east_column] {
  if { abs($width - $end_column_width) > 0.5 } {
    fail [format "end column is %.3f um wide, not %.1f" $width $end_column_width]
  }
}

# pins: side, layer, and the height of the tile pin faced
set west_tile [lindex $tiles 0]
set east_tile [lindex $tiles end]
set sram_west [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set sram_east [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set margin [expr { max(0, [ord::microns_to_dbu $cluster_width] - ($sram_east - $sram_west)) / 2 }]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail "port $name is not placed once"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$bterm getBBox]
  if { [layer_number $layer] > [layer_number M7] } {
    fail "port $name is on $layer, above M7"
  }
  if { [string match mesh_eb_in_* $name] || [string match mesh_wb_out_* $name] || [regexp {^scan_in\[[0-3]\]$} $name] } {
    set side west
    set tile $west_tile
  } elseif { [string match mesh_eb_out_* $name] || [string match mesh_wb_in_* $name] || [regexp {^scan_out\[[0-3]\]$} $name] } {
    set side east
    set tile $east_tile
  } elseif { [string match halo_* $name] || [regexp {^scan_(in|out)\[[45]\]$} $name] } {
    set side south
    set tile ""
    if { [$box xMin] < $sram_west - $margin || [$box xMax] > $sram_east + $margin } {
      fail "port $name is not under the memory cluster"
    }
  } elseif { $name in {core_clk rst_n scan_en} } {
    set side south
    set tile ""
    if { abs([$box xCenter] - $middle) > [ord::microns_to_dbu 2.0] } {
      fail "port $name is not at the middle of the south edge"
    }
  } else {
    fail "port $name has no side assigned"
    continue
  }
  set on_side [dict create west [expr { [$box xMin] == [$die xMin] }] \
    east [expr { [$box xMax] == [$die xMax] }] south [expr { [$box yMin] == [$die yMin] }]]
  if { ![dict get $on_side $side] } {
    fail "port $name is not on the $side edge"
  }
  if { $tile ne "" } {
    set iterm [$tile findITerm $name]
    set tile_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set tile_layer [[$tile_shape getTechLayer] getName]
    set pitch [[[ord::get_db_tech] findLayer $tile_layer] getPitchY]
    if { $tile_layer ne $layer } {
      fail "port $name is on $layer, the tile pin it faces on $tile_layer"
    }
    if { abs([$box yCenter] - [[$iterm getBBox] yCenter]) > $pitch } {
      fail "port $name is more than one track from the tile pin it faces"
    }
  }
}

# feeder stages, measured between placed cells
proc centroid { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $insts]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# cells beyond the given pins, looked for through buffers and inverters
proc reach { insts pin_names direction } {
  set found {}
  set frontier {}
  foreach inst $insts {
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set seen {}
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if { $other in $insts || [$iterm getIoType] ne $direction } {
        continue
      }
      if { [is_repeater $other] } {
        foreach next [$other getITerms] {
          if { [$next getIoType] ne $direction && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL" } {
            lappend frontier [$next getNet]
          }
        }
      } else {
        lappend found $other
      }
    }
  }
  return [lsort -unique $found]
}

proc tile_pins { tile pattern } {
  set boxes {}
  foreach iterm [$tile getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend boxes [list [$box xCenter] [$box yCenter]]
    }
  }
  set x 0.0
  set y 0.0
  foreach point $boxes {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $boxes] }] [expr { $y / [llength $boxes] }]]
}

foreach side {west east} {
  set stages {}
  foreach group [$block getGroups] {
    if { [regexp "^feeder_${side}_(\[0-9\]+)\$" [$group getName] -> stage] } {
      lappend stages [list $stage $group]
    }
  }
  if { [llength $stages] == 0 } {
    fail "no feeder stages on the $side side"
    continue
  }
  set stages [lmap pair [lsort -integer -index 0 $stages] { lindex $pair 1 }]
  set first [[lindex $stages 0] getInsts]
  set last [[lindex $stages end] getInsts]
  if { $side eq "west" } {
    set injector_outputs [reach $first {D} OUTPUT]
    set points [list [centroid $injector_outputs]]
  } else {
    set points [list [tile_pins $east_tile rec_out_*]]
  }
  foreach group $stages {
    lappend points [centroid [$group getInsts]]
  }
  if { $side eq "west" } {
    lappend points [tile_pins $west_tile rec_in_*]
  } else {
    lappend points [centroid [reach $last {QN Q} INPUT]]
  }
  set hops {}
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0
    lassign [lindex $points $i] x1 y1
    lappend hops [microns [expr { round(abs($x1 - $x0) + abs($y1 - $y0)) }]]
  }
  puts "$side feeder hops: [lmap hop $hops { format %.1f $hop }] um"
  foreach hop $hops {
    if { $hop > $feeder_spacing_limit } {
      fail [format "%s feeder hop of %.1f um is above %.1f" $side $hop $feeder_spacing_limit]
    }
  }
}

# mesh output ports in the end columns
foreach {side x0 x1} [list west [$die xMin] [[$west_tile getBBox] xMin] east [[$east_tile getBBox] xMax] [$die xMax]] {
  set group [$block findGroup end_column_$side]
  if { $group eq "NULL" || [llength [$group getInsts]] == 0 } {
    fail "no cells in the $side end column group"
    continue
  }
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] < $x0 || [$box xMax] > $x1 } {
      fail "[$inst getName] lies outside the $side end column"
    }
  }
}

# registers within a few cells downstream of the given pins
proc registers_after { inst pin_pattern } {
  set registers {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next_frontier {}
    foreach net [lsort -unique $frontier] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if { $other eq $inst || [$iterm getIoType] ne "INPUT" } {
          continue
        }
        if { [[$other getMaster] isSequential] } {
          lappend registers $other
          continue
        }
        foreach output [$other getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend next_frontier [$output getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [lsort -unique $registers]
}

# memory cluster
# The injector is the module instance whose registers feed the west feeder.
# A read distance runs from the middle of a macro's pin edge to the farthest
# injector cell that takes its read register's output.
set injector_name [[lindex $injector_outputs 0] getName]
set injector_prefix [string range $injector_name 0 [string last / $injector_name]]
foreach inst $srams {
  if { [[$inst getMaster] getName] eq "fakeram_32x46" } {
    continue
  }
  set registers [registers_after $inst rd_out*]
  set users {}
  foreach user [reach $registers {QN Q} INPUT] {
    if { [string first $injector_prefix [$user getName]] == 0 } {
      lappend users $user
    }
  }
  if { [llength $users] == 0 } {
    fail "no injector cell takes the read data of [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  set edge_x [expr { [$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] }]
  set edge_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set farthest 0
  foreach user $users {
    lassign [centroid [list $user]] x y
    set farthest [expr { max($farthest, abs($x - $edge_x) + abs($y - $edge_y)) }]
  }
  set distance [microns [expr { round($farthest) }]]
  puts [format "%s read data reaches the injector within %.1f um" [$inst getName] $distance]
  if { $distance > $read_distance_limit } {
    fail [format "%s read data travels %.1f um to the injector, above %.1f" [$inst getName] $distance $read_distance_limit]
  }
}
set span [microns [expr { $sram_east - $sram_west }]]
puts [format "memory cluster %.1f um wide" $span]
if { $span > $cluster_width } {
  fail [format "the SRAMs span %.1f um, above the %.1f um cluster" $span $cluster_width]
}

# utilization: own cells with taps, SRAMs and tiles over the core
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
}
set utilization [expr { 100.0 * $cell_area / ([$core dx] * double([$core dy])) }]
puts [format "utilization %.2f%%, core %.3f x %.3f um" $utilization [microns [$core dx]] [microns [$core dy]]]
if { abs($utilization - $utilization_target) > $utilization_tolerance } {
  fail [format "utilization %.2f%% is outside %.1f +/- %.1f%%" $utilization $utilization_target $utilization_tolerance]
}

# routing layers: signals up to M7, M8 and M9 for the supplies alone
foreach setting [list $signal_layers $clock_layers] {
  if { [layer_number [lindex [split $setting -] end]] > [layer_number M7] } {
    fail "routing layers $setting reach above M7"
  }
}
if { [$block getMaxRoutingLayer] > [layer_number M7] } {
  fail "the block's top routing layer is above M7"
}
foreach layer {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $layer } {
          if { [$net getSigType] ni {POWER GROUND} } {
            fail "signal net [$net getName] has a special wire on $layer"
          }
          set found 1
        }
      }
    }
  }
  if { !$found } {
    fail "no supply strap on $layer"
  }
}
foreach obstruction [[[lindex $tiles 0] getMaster] getObstructions] {
  set layer [$obstruction getTechLayer]
  if { $layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6] } {
    fail "the tile abstract uses [$layer getName], above M6"
  }
}

if { $failures > 0 } {
  puts "floorplan check: $failures failures in $checked"
  exit 1
}
puts "floorplan check: passed for $checked"

source flow/common/open.tcl

# the specification's targets for each level
set targets {
  pia_tile {
    utilization 0.58
    tolerance 0.02
    sides {
      west {mesh_eb_in_* mesh_wb_out_* rec_in_* scan_in*}
      east {mesh_eb_out_* mesh_wb_in_* rec_out_* scan_out*}
      south {core_clk rst_n scan_en}
    }
    facing {_in _out _out _in}
    edge_layers {M4 M6}
    supply_pin_layer M6
    exclusive {mesh_eb west mesh_wb east mesh_feedthrough {}}
  }
}
set target [dict get $targets $::env(LEVEL)]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_libraries
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# routing layers, from the limits file and the flow's settings
set limits [open signoff/$::env(LEVEL).limits.toml]
regexp {top_layer\s*=\s*"(M\d+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
if {$highest > $top_level} {
  fail "signal routing reaches [lindex [split $signal_layers -] end], above $top_layer"
}
set supply_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      dict lappend supply_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a shape on [$layer getName], above $top_layer"
      }
    }
  }
}

# utilization: cells and taps over the core, fill and decap out
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f (%.1f um2 of cells over a core of %.1f um2)" $utilization $cell_area $core_area]
if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
  fail [format "utilization %.3f is outside %.2f +/- %.2f" $utilization [dict get $target utilization] [dict get $target tolerance]]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# pin sides
set die [$block getDieArea]
proc side_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set expected {}
dict for {side patterns} [dict get $target sides] {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      dict set expected [get_full_name $port] $side
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_pin_layer]} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    fail "pin $name is not placed once"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [side_of $box]
  set layer [[$box getTechLayer] getName]
  if {[dict exists $supply_shapes $layer]} {
    foreach shape [dict get $supply_shapes $layer] {
      lassign $shape x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "pin $name overlaps a supply shape on $layer"
        break
      }
    }
  }
  dict set pins $name [list $side [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {![dict exists $expected $name]} {
    fail "pin $name has no side in the targets"
  } elseif {$side ne [dict get $expected $name]} {
    fail "pin $name is on the $side edge, not the [dict get $expected $name]"
  }
}

# facing pins: same layer, same height within one track
set facing 0
dict for {name pin} $pins {
  lassign $pin side layer y
  if {$side ne "west"} {
    continue
  }
  if {$layer ni [dict get $target edge_layers]} {
    fail "pin $name is on $layer, not on [join [dict get $target edge_layers] { or }]"
  }
  set partner [string map [dict get $target facing] $name]
  if {![dict exists $pins $partner]} {
    fail "pin $name has no partner $partner"
    continue
  }
  lassign [dict get $pins $partner] partner_side partner_layer partner_y
  set pitch [[$tech findLayer $layer] getPitch]
  if {$partner_side ne "east" || $partner_layer ne $layer || abs($partner_y - $y) > $pitch} {
    fail "pin $name and $partner do not face each other ([um $y] on $layer, [um $partner_y] on $partner_layer)"
  }
  incr facing
}
puts "$facing facing pairs"

# south pins centred
set south {}
dict for {name pin} $pins {
  if {[lindex $pin 0] eq "south"} {
    lappend south [lindex $pin 3]
  }
}
if {[llength $south] > 0} {
  set middle [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$south]) / 2}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs($middle - $centre) > [ord::microns_to_dbu 2.0]} {
    fail "south pins are centred at [um $middle], not at [um $centre]"
  }
}

# exclusive regions: members inside, nothing else inside
set regions {}
foreach region [$block getRegions] {
  dict set regions [$region getName] $region
}
dict for {name edge} [dict get $target exclusive] {
  if {![dict exists $regions $name]} {
    fail "region $name is missing"
    continue
  }
  set region [dict get $regions $name]
  set boxes [$region getBoundaries]
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    fail "region $name is not exclusive"
  }
  set box [lindex $boxes 0]
  if {$edge eq "west" && [$box xMin] != [$core xMin] || $edge eq "east" && [$box xMax] != [$core xMax]} {
    fail "region $name is not at the $edge edge"
  }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set bbox [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        fail "[$inst getName] lies outside its region $name"
      }
    }
  }
  if {$members == 0 && $edge ne ""} {
    fail "region $name holds no cell"
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] eq $region || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin] && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
        fail "[$inst getName] intrudes into region $name"
      }
    }
  }
}

# scan flops: every register swapped and on scan_en
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master] || [string match DFFHQx4* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr loose
    }
  }
}
puts "$scan scan flops, $plain flops without scan"
if {$plain > 0} {
  fail "$plain flops have not been swapped to scan flops"
}
if {$scan == 0} {
  fail "no scan flop found"
}
if {$loose > 0} {
  fail "$loose scan flops have no scan enable"
}
set sources [get_fanin -to [get_pins -hierarchical */SE] -startpoints_only -flat]
set names [lsort -unique [lmap source $sources {get_full_name $source}]]
if {$names ne "scan_en"} {
  fail "scan enables are driven from [join $names {, }], not from scan_en alone"
}

# placement legality
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

if {[llength $failures] > 0} {
  puts "floorplan check of $database: [llength $failures] violations"
  exit 1
}
puts "floorplan check of $database: pass"

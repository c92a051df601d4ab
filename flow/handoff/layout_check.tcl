source flow/common/asap7.tcl
source flow/handoff/instances.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set handoff $::env(HANDOFF)
set facts $::env(FACTS)
set views $handoff/$level
set failures 0

proc fail {message} {
  puts "layout_check: FAIL: $message"
  incr ::failures
}

# pins as {name {direction use shapes}}, shapes counted from the lower-left corner of the outline
proc pin_table {terms origin} {
  lassign $origin x0 y0
  set table {}
  foreach term $terms {
    set shapes {}
    if {[string match *dbBTerm* $term]} {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        }
      }
    } else {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set table [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
  }
  return $table
}

# obstructions as one merged shape a layer, since an abstract may cover an area with several boxes
proc obstruction_table {master} {
  set layers {}
  foreach box [$master getObstructions] {
    set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$box getTechLayer] getName]
    dict set layers $layer [expr {[dict exists $layers $layer] ? [odb::orSet [dict get $layers $layer] $shape] : $shape}]
  }
  return $layers
}

proc same_obstructions {first second} {
  set one [obstruction_table $first]
  set other [obstruction_table $second]
  if {[lsort [dict keys $one]] ne [lsort [dict keys $other]]} {
    return 0
  }
  dict for {layer shape} $one {
    if {[llength [odb::getRectangles [odb::subtractSet $shape [dict get $other $layer]]]] > 0
        || [llength [odb::getRectangles [odb::subtractSet [dict get $other $layer] $shape]]] > 0} {
      return 0
    }
  }
  return 1
}

# differences between two tables, a few of them named
proc compare_tables {what expected found} {
  set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
  set changed [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  foreach {count names} [list [llength $missing] $missing [llength $extra] $extra [llength $changed] $changed] \
          kind {missing extra different} {
    if {$count > 0} {
      fail "$what: $count $kind, such as [lrange $names 0 4]"
    }
  }
  if {[llength $changed] > 0} {
    set name [lindex $changed 0]
    puts "layout_check: $name expected [string range [dict get $expected $name] 0 200]"
    puts "layout_check: $name found [string range [dict get $found $name] 0 200]"
  }
  return [expr {[llength $missing] + [llength $extra] + [llength $changed] == 0}]
}

# the signed-off database
set signed_db [odb::dbDatabase_create]
odb::read_db $signed_db build/$level/$stage.odb
set signed [[$signed_db getChip] getBlock]
# the tile's abstract declares its clock pin USE CLOCK (flow/handoff/views.tcl)
if {$level eq "pia_tile"} {
  [$signed findBTerm core_clk] setSigType CLOCK
}
set die [$signed getDieArea]
set micron [$signed getDbUnitsPerMicron]
set origin [list [$die xMin] [$die yMin]]

# the handed-off abstract, read alone as the chip's floorplan reads it
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $tech_lef
set abstract_lib [odb::read_lef $abstract_db $views/$level.lef]
set abstract [$abstract_lib findMaster $level]
if {$abstract eq "NULL"} {
  fail "$views/$level.lef holds no macro $level"
} else {
  if {[$abstract getType] ne "BLOCK"} {
    fail "$level.lef: class [$abstract getType], not BLOCK"
  }
  if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    fail "$level.lef: size [$abstract getWidth] x [$abstract getHeight] against the die's [$die dx] x [$die dy]"
  }
  set pins [pin_table [$abstract getMTerms] {0 0}]
  if {[compare_tables "$level.lef pins" [pin_table [$signed getBTerms] $origin] $pins]} {
    puts [format "layout_check: %s.lef %.3f x %.3f um, %d pins with their shapes as in the database" \
      $level [expr {double([$abstract getWidth]) / $micron}] [expr {double([$abstract getHeight]) / $micron}] [dict size $pins]]
  }
}

# the handed-off tile abstract against the one that the top was built with
if {$level eq "pia_top"} {
  set tile_db [odb::dbDatabase_create]
  odb::read_lef $tile_db $tech_lef
  set tile [[odb::read_lef $tile_db $handoff/pia_tile/pia_tile.lef] findMaster pia_tile]
  set built [$signed_db findMaster pia_tile]
  if {[$tile getWidth] != [$built getWidth] || [$tile getHeight] != [$built getHeight]} {
    fail "pia_tile.lef: size differs from the tile master in build/$level/$stage.odb"
  }
  set same_pins [compare_tables "pia_tile.lef pins against the top's tile master" \
    [pin_table [$built getMTerms] {0 0}] [pin_table [$tile getMTerms] {0 0}]]
  if {![same_obstructions $tile $built]} {
    fail "pia_tile.lef: obstructions differ from the tile master in build/$level/$stage.odb"
  } elseif {$same_pins} {
    puts "layout_check: pia_tile.lef has the size, pins and obstructions of the top's tile master"
  }
}

write_instances $signed $::env(INSTANCES)

# die and macros for the GDS check
set file [open $facts w]
puts $file [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $micron] \t]
foreach inst [$signed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [join [list macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $file

if {$failures > 0} {
  puts "layout_check: $level FAIL, $failures problems"
  exit 1
}
puts "layout_check: $level PASS"

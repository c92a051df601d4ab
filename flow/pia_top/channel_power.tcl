# Power shapes in the channels between tiles, cut back below the tiles' mesh band.
#
# The channels carry the hops between facing tile pins, on M4 and M6. In the band at the
# top of the tile that holds the M6 hop pins, the grid's M6 stubs cross the channels at
# the same heights as those pins, and some M7 straps stand within 0.2 um of a tile edge.
# The router then had to jog hop wires around them at the tile edge, and left its last
# violations and two supply shorts there (runs/009). No cell stands in a channel, so the
# grid's shapes there feed nothing in the band: the M6 stubs and the vias on them are
# removed above the band's lower edge, and the M5 and M7 straps in the channels end at it.
# A strap closer to a tile edge than the clearance ends at the tile row instead, with its
# vias. The straps keep their vias to M8 and to the stubs below.
proc trim_channel_power {margin clearance} {
  set block [ord::get_db_block]
  # the band starts a margin below the lowest signal pin on M6 of the tile's abstract
  set master [[ord::get_db] findMaster pia_tile]
  set band_low {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6" && ($band_low eq {} || [$geometry yMin] < $band_low)} {
          set band_low [$geometry yMin]
        }
      }
    }
  }
  if {$band_low eq {}} {
    error "trim_channel_power: the tile has no signal pin on M6"
  }
  set band_low [expr {$band_low - [ord::microns_to_dbu $margin]}]
  puts "channel power: band from [expr {$band_low / 1000.0}] um above the tile's south edge"
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pia_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != 8} {
    error "trim_channel_power: [llength $tiles] tiles found, 8 expected"
  }
  set regions {}
  for {set k 0} {$k < 7} {incr k} {
    set west [[lindex $tiles $k 1] getBBox]
    set east [[lindex $tiles [expr {$k + 1}] 1] getBBox]
    set y0 [expr {[$west yMin] + $band_low}]
    lappend regions [list [$west xMax] $y0 [$east xMin] [[$block getDieArea] yMax] [$west yMin]]
  }
  set removed 0
  set cut 0
  set vias 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        foreach region $regions {
          lassign $region rx0 ry0 rx1 ry1 row_y
          set end_y $ry0
          if {min([$box xMin] - $rx0, $rx1 - [$box xMax]) < [ord::microns_to_dbu $clearance]} {
            set end_y $row_y
          }
          if {[$box xMax] <= $rx0 || [$box xMin] >= $rx1 || [$box yMax] <= $end_y || [$box yMin] >= $ry1} {
            continue
          }
          if {[$box isVia]} {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx > $rx0 && $cx < $rx1 && $cy > $end_y} {
              odb::dbSBox_destroy $box
              incr vias
            }
            break
          }
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M5 M6 M7}} {
            break
          }
          if {[$box xMin] < $rx0 || [$box xMax] > $rx1} {
            error "trim_channel_power: $name $layer shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] leaves its channel"
          }
          if {$layer ne "M6" && [$box yMin] < $end_y} {
            set shape [$box getWireShapeType]
            set direction [$box getDirection]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set tech_layer [$box getTechLayer]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $end_y $shape $direction
            incr cut
          } else {
            odb::dbSBox_destroy $box
            incr removed
          }
          break
        }
      }
    }
  }
  puts "channel power: $removed shapes removed, $cut straps cut back, $vias vias removed"
  if {$removed == 0} {
    error "trim_channel_power: no shape found in the channels' band"
  }
}

source flow/common/open.tcl

read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# cell area, with every flop already on its scan twin
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set height [um [$master getHeight]]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * $height}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [um [expr {[$twin getWidth] - [$master getWidth]}]] * $height}]
  }
}
set core_area [expr {($cell_area + $scan_growth) / $utilization}]
puts [format "cell area %.1f um2, scan growth %.1f um2, core %.1f um2" $cell_area $scan_growth $core_area]

# tile outline from the top's: the widest tile that keeps the strip at least as tall as the SRAMs
set fixed [expr {($top_tiles - 1) * $top_channel + 2 * $top_end_column}]
set footprint $core_area
foreach pass {1 2 3} {
  set top_area [expr {($top_tiles * $footprint + $top_macro_area + $top_logic_area) / $top_utilization}]
  set top_width [expr {sqrt($top_aspect * $top_area)}]
  set width [expr {($top_width - $fixed) / $top_tiles}]
  if {$top_width / $top_aspect - $footprint / $width < $top_strip} {
    set a [expr {$top_tiles * $top_strip}]
    set b [expr {$top_tiles * $footprint + $fixed * $top_strip - $top_area}]
    set c [expr {$fixed * $footprint}]
    set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  }
  set width [snap $width $width_grid]
  set core_width [expr {$width - 2 * $core_margin_x}]
  set core_height [snap [expr {$core_area / $core_width}] $height_grid]
  set height [expr {$core_height + 2 * $core_margin_y}]
  set footprint [expr {$width * $height}]
}
set top_width [expr {$top_tiles * $width + $fixed}]
set top_height [expr {($top_tiles * $footprint + $top_macro_area + $top_logic_area) / $top_utilization / $top_width}]
puts [format "tile %.3f x %.3f um, top %.1f x %.1f um, strip %.1f um, aspect %.2f" \
  $width $height $top_width $top_height [expr {$top_height - $height}] [expr {$top_width / $top_height}]]

# the rails must lie inside the die, or pdngen drops their vias at the edge
set core_box [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area $core_box
source $platform/openRoad/make_tracks.tcl
setup_stage
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# west and east edges
proc tracks_of {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lmap track [$grid getGrid$direction] {ord::dbu_to_microns $track}]
}

proc ordered_ports {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $name $index]
  }
  return [lmap bit [lsort -integer -decreasing -index 1 [lsort -index 0 $bits]] {lindex $bit 0}]
}

proc pin_width {layer} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

proc place_facing {west east layer y} {
  global pin_length width
  set size [list $pin_length [pin_width $layer]]
  place_pin -pin_name $west -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size $size
  place_pin -pin_name $east -layer $layer -location [list [expr {$width - $pin_length / 2}] $y] -pin_size $size
}

# mesh band along the north edge, eastbound lane above westbound: a pin on every track of both edge
# layers, clear of the m6 straps
lassign $core_box core_left core_bottom core_right core_top
lassign $m6_strap strap_width strap_spacing strap_pitch strap_offset
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set slots {}
foreach layer $edge_layers {
  foreach y [tracks_of $layer Y] {
    if {$y > $core_top - $band_margin} {
      continue
    }
    set phase [expr {fmod($y - $core_bottom - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$layer eq "M6" && ($phase < $strap_pair + $band_margin || $phase > $strap_pitch - $band_margin)} {
      continue
    }
    lappend slots [list $y $layer]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set mesh_pins {}
foreach lane {mesh_eb_in_ mesh_wb_out_} {
  lappend mesh_pins {*}[ordered_ports ${lane}valid] {*}[ordered_ports ${lane}data*]
}
set placed 0
foreach west $mesh_pins slot [lrange $slots 0 [expr {[llength $mesh_pins] - 1}]] {
  lassign $slot y layer
  place_facing $west [string map {_in_ _out_ _out_ _in_} $west] $layer $y
  if {[incr placed] == [llength $mesh_pins] / 2} {
    set lane_split [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  }
}
set band_bottom [expr {$core_bottom + floor(($y - $band_margin - $core_bottom) / $row_height) * $row_height}]

# link and scan chains, centred below the band
set link_pins [concat [ordered_ports rec_in_valid] [ordered_ports rec_in_kind*] [ordered_ports rec_in_data*] [ordered_ports scan_in*]]
set layer [lindex $edge_layers 0]
set tracks [tracks_of $layer Y]
set track [expr {[lsearch -bisect -real $tracks [expr {($core_bottom + $band_bottom) / 2}]] + [llength $link_pins] * $link_pin_tracks / 2}]
foreach west $link_pins {
  place_facing $west [string map {_in _out} $west] $layer [lindex $tracks $track]
  incr track -$link_pin_tracks
}

# south edge, centred
set tracks [tracks_of $south_pin_layer X]
set track [expr {[llength $tracks] / 2 - $south_pin_tracks}]
foreach name {rst_n core_clk scan_en} {
  set x [lindex $tracks $track]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list [pin_width $south_pin_layer] $pin_length]
  incr track $south_pin_tracks
}

# the band is the mesh stages' own: registers at their input edges, feedthrough between
proc fence {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap v $box {ord::microns_to_dbu $v}]
  }
  return [odb::dbGroup_create $region $name]
}

set east_end [expr {$core_right - $mesh_fence_width}]
set west_end [expr {$core_left + $mesh_fence_width}]
set eb [fence mesh_eb [list [list $core_left $lane_split $west_end $core_top]]]
set wb [fence mesh_wb [list [list $east_end $band_bottom $core_right $lane_split]]]
fence mesh_feedthrough [list [list $west_end $lane_split $core_right $core_top] [list $core_left $band_bottom $east_end $lane_split]]
source flow/pia_tile/band.tcl
join_band
puts [format "band %.2f to %.2f um, %d cells in mesh_eb, %d in mesh_wb" $band_bottom $core_top \
  [llength [$eb getInsts]] [llength [$wb getInsts]]]

save_stage 2_1_floorplan

# Each west or east port takes the layer, height and shape of the pin of the
# same name on the end tile it faces, so its wire crosses the end column
# straight.
proc face_tile { tile port_pattern edge_x } {
  set placed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $port_pattern $name] } {
      continue
    }
    set iterm [$tile findITerm $name]
    if { $iterm eq "NULL" } {
      error "[$tile getName] has no pin $name to face"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set length [microns [$shape getDX]]
    set x [expr { $edge_x == 0 ? $length / 2 : $edge_x - $length / 2 }]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list $x [microns [[$iterm getBBox] yCenter]]] \
      -pin_size [list $length [microns [$shape getDY]]]
    incr placed
  }
  if { $placed == 0 } {
    error "no port matches $port_pattern"
  }
}

set tile_first [lindex $tiles 0]
set tile_last [lindex $tiles end]
foreach pattern {mesh_eb_in_* mesh_wb_out_* {scan_in\[[0-3]\]}} {
  face_tile $tile_first $pattern 0
}
foreach pattern {mesh_eb_out_* mesh_wb_in_* {scan_out\[[0-3]\]}} {
  face_tile $tile_last $pattern $die_width
}

# clock, reset and scan enable at the middle of the south edge
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set middle [lsearch -bisect -integer $tracks [dbu $center]]
foreach name {rst_n core_clk scan_en} offset {-9 0 9} {
  set x [microns [lindex $tracks [expr { $middle + $offset }]]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
}

# Halo port and the top's own scan chains on the south edge under the cluster,
# spread over nine tenths of its width in whole M5 tracks.
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match halo_* $name] || [regexp {^scan_(in|out)\[[45]\]$} $name] } {
    lappend south_ports $name
  }
}
set pin_pitch [expr { 0.048 * floor(0.9 * ($cluster_east - $cluster_west) / [llength $south_ports] / 0.048) }]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" $cluster_west $cluster_east]
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch

source flow/pia_top/load.tcl

read_top_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
read_lef $tile_lef
read_verilog $netlist
link_design pia_top

set block [ord::get_db_block]

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc dbu { value } {
  return [ord::microns_to_dbu $value]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc area_of { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# tile row
set tiles [instances_of pia_tile]
if { [llength $tiles] != 8 } {
  error "expected 8 pia_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set end_column [snap_up $end_column_width $grid_x]
set tile_pitch [snap_up [expr { $tile_width + $channel_width }] $grid_x]
set row_east [expr { $end_column + 7 * $tile_pitch + $tile_width }]
set die_width [snap_up [expr { $row_east + $end_column_width }] $grid_x]

# SRAMs
set position_rams [instances_of fakeram_256x64]
set force_rams [instances_of fakeram_256x128]
set table_rams [instances_of fakeram_32x46]
if { [llength $position_rams] != 4 || [llength $force_rams] != 4 || [llength $table_rams] != 1 } {
  error "expected 4 fakeram_256x64, 4 fakeram_256x128 and 1 fakeram_32x46"
}
set ram_width [microns [[[lindex $force_rams 0] getMaster] getWidth]]
set position_height [microns [[[lindex $position_rams 0] getMaster] getHeight]]

# strip height
# The strip is at least as tall as a 256x64 stack with its bands, and is made
# taller where the specification's utilization needs more area. Own cells
# count with every flop on its scan twin. The core is a whole number of rows,
# so the tiles end within one row of its north edge.
set own_area 0.0
set macro_area [expr { 8 * [area_of $tile_master] }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [$master getName] ne "pia_tile" } {
      set macro_area [expr { $macro_area + [area_of $master] }]
    }
    continue
  }
  set own_area [expr { $own_area + [area_of $master] }]
  if { [dict exists $scan_twins [$master getName]] } {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set own_area [expr { $own_area + [area_of $twin] - [area_of $master] }]
  }
}
set core_width [expr { $die_width - 2 * $core_margin_x }]
set core_needed [expr { ($own_area + $macro_area) / ($utilization_target / 100.0) }]
set utilization_strip [expr { $core_needed / $core_width - $tile_height + $core_margin_y }]
set stack_top [expr { $ram_y + 2 * $position_height + $ram_gap }]
set strip_height [snap_up [expr { max($stack_top + $north_band, $utilization_strip) }] $grid_y]
set core_height [snap_up [expr { $strip_height + $tile_height - $core_margin_y }] $row_height]
set die_height [expr { $core_height + 2 * $core_margin_y }]
puts [format "own cells %.1f um2 with scan twins, macros %.1f um2" $own_area $macro_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr { $die_width - $core_margin_x }] [expr { $die_height - $core_margin_y }]]
source $platform/openRoad/make_tracks.tcl
setup_stage

set index 0
foreach tile $tiles {
  place_fixed $tile [expr { $end_column + $index * $tile_pitch }] $strip_height R0
  incr index
}

# memory cluster
# Each pair of macros shares one logic channel. The west macro is mirrored, so
# both pin edges (a macro's west edge in R0) open into the channel.
set center [snap_up [expr { $die_width / 2 }] $grid_x]

proc pair_columns { axis } {
  global ram_width ram_channel_width grid_x
  set west [snap_up [expr { $axis - $ram_channel_width / 2 - $ram_width }] $grid_x]
  set east [snap_up [expr { $west + $ram_width + $ram_channel_width }] $grid_x]
  return [list $west $east]
}

# position banks in two stacks at the centre
lassign [pair_columns $center] west east
set upper_y [expr { $ram_y + $position_height + $ram_gap }]
place_fixed [lindex $position_rams 0] $west $ram_y MY
place_fixed [lindex $position_rams 1] $west $upper_y MY
place_fixed [lindex $position_rams 2] $east $ram_y R0
place_fixed [lindex $position_rams 3] $east $upper_y R0
set position_east [expr { $east + $ram_width }]

# force banks, a pair each side
lassign [pair_columns [expr { $center - $force_pair_offset }]] west east
place_fixed [lindex $force_rams 0] $west $ram_y MY
place_fixed [lindex $force_rams 1] $east $ram_y R0
set cluster_west $west
lassign [pair_columns [expr { $center + $force_pair_offset }]] west east
place_fixed [lindex $force_rams 2] $west $ram_y MY
place_fixed [lindex $force_rams 3] $east $ram_y R0
set cluster_east [expr { $east + $ram_width }]

# F' table in the logic between the position and east force pairs
set table_x [snap_up [expr { ($position_east + $west) / 2 }] $grid_x]
place_fixed [lindex $table_rams 0] $table_x $ram_y R0

# rows
# Rows are cut around every macro, and those left between the tiles are
# removed. The channels carry only the abutting hops.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [dbu $strip_height] && [$box xMin] >= [dbu $end_column] && [$box xMax] <= [dbu $row_east] } {
    odb::dbRow_destroy $row
  }
}

source flow/pia_top/place_pins.tcl
source flow/pia_top/place_groups.tcl

puts [format "outline %.3f x %.3f um, aspect %.2f, strip %.3f um, tile %.3f x %.3f um, channel %.3f um, end columns %.3f and %.3f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $strip_height $tile_width $tile_height \
  [expr { $tile_pitch - $tile_width }] $end_column [expr { $die_width - $row_east }]]
puts [format "memory cluster %.3f to %.3f um, %.1f um wide" $cluster_west $cluster_east [expr { $cluster_east - $cluster_west }]]
puts [format "utilization at floorplan %.1f%%" \
  [expr { 100.0 * ($own_area + $macro_area) / ($core_width * $core_height) }]]

save_stage 2_1_floorplan

source flow/common/asap7.tcl
source flow/pia_tile/settings.tcl

# views of the placed tile for the top's early checks, one corner a session and with an
# ideal clock, because the tree is not built yet
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS typical TT fast FF} $corner]
set views $::env(VIEW_DIR)
file mkdir $views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners $corner
foreach file [corner_libraries $library] {
  read_liberty -corner $corner $file
}
read_db $build/placed.odb
source $platform/setRC.tcl

read_sdc flow/pia_tile/views.sdc
estimate_parasitics -placement
write_timing_model -library_name pia_tile_$corner $views/pia_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pia_tile.lef
}

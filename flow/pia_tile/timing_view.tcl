source flow/common/asap7.tcl
source flow/pia_tile/settings.tcl

# one corner a session, or the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS typical TT fast FF} $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners $corner
foreach file [corner_libraries $library] {
  read_liberty -corner $corner $file
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set views $build/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
read_db $build/$stage.odb

read_sdc flow/pia_tile/views.sdc
set_propagated_clock [all_clocks]
read_spef $views/pia_tile.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pia_tile_$corner $views/pia_tile_$corner.lib

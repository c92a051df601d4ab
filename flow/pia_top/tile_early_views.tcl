source flow/common/asap7.tcl
source flow/pia_top/settings.tcl

# one corner a session, or the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set library [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners $corner
foreach file [corner_libraries $library] {
  read_liberty -corner $corner $file
}
# the tile's global-routed database; its wires are estimated from placement, the clock's on
# M5 as in the tile's own clock tree stage (the guides file gives no parasitics)
read_db build/pia_tile/5_1_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

read_sdc flow/pia_tile/views.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -library_name pia_tile_$corner $build/tile_early/pia_tile_$corner.lib

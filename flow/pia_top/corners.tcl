source flow/common/open.tcl
source flow/common/stage.tcl

proc open_top_corners {stage {spef ""}} {
  global platform rams build tile_views
  define_corners slow fast
  foreach {corner library} {slow SS fast FF} {
    foreach file [corner_libraries $library] {
      read_liberty -corner $corner $file
    }
    foreach ram $rams {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
    read_liberty -corner $corner $tile_views/pia_tile_$corner.lib
  }
  read_db $build/$stage.odb

  # The SDC picks the port budgets' reference register from the clock arrivals, so with a
  # routed stage the parasitics go in first, as in sign-off.
  if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  setup_stage
  # The tile's timing views carry no slew limit on their input pins, so repair would leave a
  # long top net into the tiles at any slew (the reset to all eight tiles reached 1.4 ns).
  # The cell libraries' own limit is applied to every pin.
  set_max_transition 320 [current_design]
  puts "tile views from $tile_views"
}

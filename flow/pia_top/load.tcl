source flow/common/open.tcl

# slow corner only: placement and its timing report are setup work
proc read_top_libraries {} {
  global platform rams tile_lib
  foreach liberty [corner_libraries SS] {
    read_liberty $liberty
  }
  foreach ram $rams {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
  read_liberty $tile_lib
}

proc open_top_stage {stage} {
  global build
  read_top_libraries
  read_db $build/$stage.odb
  setup_stage
}

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# flop and clock buffer flavour first
set flavours {LVT SLVT}

proc corner_libraries {corner} {
  global platform flavours
  set files {}
  foreach flavour $flavours {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*]
    }
  }
  return $files
}

# the platform bars fractional drives to ease congestion, and DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# dffhqn to its scan twin of the same drive
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

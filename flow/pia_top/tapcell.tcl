source flow/pia_top/load.tcl
open_top_stage 2_1_floorplan

# The kit's tap cell also serves as end cap. A pitch of 25 um keeps every
# cell within the kit's 30 um of a tap on both wells.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_2_tapcell

source flow/common/open.tcl
open_stage 2_1_floorplan

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_2_tapcell

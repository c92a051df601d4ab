source flow/pia_top/load.tcl
open_top_stage 2_2_tapcell

source flow/pia_top/grid.tcl

save_stage 2_3_pdn

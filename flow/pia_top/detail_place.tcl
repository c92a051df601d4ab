source flow/pia_top/load.tcl
open_top_stage 3_1_global_place

# Repair buffers on nets that leave a tile's edge pins can sit over the tile,
# up to half its height from the nearest row.
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage placed

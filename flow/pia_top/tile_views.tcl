source flow/pia_top/load.tcl
foreach liberty [corner_libraries SS] {
  read_liberty $liberty
}
read_db $tile_odb
source $platform/setRC.tcl

# M1 to M6 are blocked whole, so the top routes over the tile on M7 only
write_abstract_lef -bloat_occupied_layers $tile_lef

# The model is written from the clock alone. The tile's own SDC sets a driving
# cell, which write_timing_model would count into every arc, and the top's SDC
# applies the derates to the tile's arcs.
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_timing_model -library_name pia_tile_slow -cell_name pia_tile $tile_lib

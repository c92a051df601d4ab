set design pia_tile
set build build/pia_tile
set netlist $build/1_synth.v
set sdc constraints/pia_tile.func.sdc

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# core
set utilization 0.58
set width_grid 0.432
set height_grid 0.54
set core_margin_x 0.432
set core_margin_y 0.54

# top outline that sets the tile's aspect
set top_tiles 8
set top_channel 6.0
set top_end_column 10.0
set top_strip 84.0
set top_utilization 0.52
set top_aspect 6.0
set top_macro_area 8495.0
set top_logic_area 2080.0

# edge pins
set edge_layers {M4 M6}
set link_pin_tracks 4
set south_pin_layer M5
set south_pin_tracks 4
set pin_length 0.24

# placement
set place_density 0.68

# mesh band
set mesh_fence_width 21.6
set band_margin 0.54

# power grid
set rail_width 0.018
# m5 pairs every 2.7 um and an m6 pair close under the core's top edge, because the mesh band's
# rows above the last m6 pair dropped 0.63% through 5 um of m5 alone
set m5_strap {0.12 0.072 2.7}
set m6_strap {0.288 0.096 5.4 1.44}

# files
set build build/pia_top
set netlist $build/1_synth.v
set sdc constraints/pia_top.func.sdc
set tile_views build/pia_tile/views
set tile_lef $tile_views/pia_tile.lef
set tile_lib $tile_views/pia_tile_slow.lib
set rams {fakeram_256x64 fakeram_256x128 fakeram_32x46}

# floorplan
# Sites (0.054), M3 (0.036) and M5 (0.048) tracks coincide every 0.432 um, and
# M4 (0.048) and M6 (0.064) tracks every 0.192 um, so macros on these grids
# have their pins on the top's tracks.
set grid_x 0.432
set grid_y 0.192
set row_height 0.27
set core_margin_x 0.432
set core_margin_y 0.54
set end_column_width 10.0
set channel_width 6.0
set utilization_target 52.0

# The SRAMs stand on a row boundary that is also on the M4 grid, 14 rows
# above the core. A 256x64 stacks one M4 pitch above its lower neighbour.
set ram_y 4.32
set ram_gap 0.048
set north_band 4.0
set ram_channel_width 20.0
set force_pair_offset 75.0
set macro_halo 1.0
set cluster_width 300.0
set feeder_spacing_limit 250.0

# tapcell
set tap_distance 25

# placement
set place_density 0.60
set signal_layers M2-M7
# Clock nets keep off M4: on M4-M7 the H-tree's east branches took M4 and the west ones
# M6, and the tile pins spread over 45 ps (runs/012). M5 and M7 run north-south, so every
# branch of the tree runs on M6.
set clock_layers M5-M7
set detail_max_displacement {100 100}

# checks
set utilization_tolerance 2.0
set channel_limit 10.0
set read_distance_limit 150.0

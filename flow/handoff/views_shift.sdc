# The scan shift mode for the tile's shift timing model, read after flow/pia_tile/views.sdc:
# the shift clock and the flops' scan select held at 1, as constraints/pia_tile.shift.sdc sets
# them, with the clock gates' SE left free so that the gated flops stay clocked. The
# functional model leaves scan_en free, which at the top in shift read hold on the scan hops
# 12 ps and setup at scan_in 19 ps pessimistic against flat timing.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

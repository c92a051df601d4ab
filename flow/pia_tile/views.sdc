create_clock -name core_clk -period 888.8 [get_ports core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the clock port has no driving cell, because write_timing_model would count its delay into
# every arc. scan_en is left free so that the model keeps the scan arcs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

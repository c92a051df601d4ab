create_clock -name core_clk -period 888.8 [get_ports core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# no driving cell on any port, because write_timing_model would count its delay into every
# arc and the top drives each pin with its own cells. scan_en is left free so that the model
# keeps the scan arcs.
set_load 5 [all_outputs]

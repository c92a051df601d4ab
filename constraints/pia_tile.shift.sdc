create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is on in shift mode. The value is set on the flops' scan-select pins, not on
# scan_en: held at the clock gates' SE it would pass no edge through them in OpenSTA, whose
# arc from CLK to GCLK carries the condition ENA + !ENA * SE, and leave the gated flops
# unclocked. The gates' SE keeps its clock-gating check against the shift clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

source [file join [file dirname [info script]] pia_tile.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# link and mesh hops
set hop_inputs [get_ports {rec_in_* mesh_eb_in_* mesh_wb_in_* rst_n}]
set hop_outputs [get_ports {rec_out_* mesh_eb_out_* mesh_wb_out_*}]
set_input_delay {*}$outside -max 2500 $hop_inputs
set_output_delay {*}$outside -max 2500 $hop_outputs

# the negative minimum delays keep 50 ps of hold margin at the capturing register for skew
# between two tile trees
set_input_delay {*}$outside -min -30 $hop_inputs
set_output_delay {*}$outside -min -20 $hop_outputs

# scan chains and enable
set_input_delay {*}$outside -max 2500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

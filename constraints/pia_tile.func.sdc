create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pia_tile.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# link and mesh hops. The input side keeps 50 ps more than the output side, because its
# hold cells are sized at the fast corner and take about 2.5 times as long at the slow one.
set hop_inputs [get_ports {rec_in_* mesh_eb_in_* mesh_wb_in_* rst_n}]
set hop_outputs [get_ports {rec_out_* mesh_eb_out_* mesh_wb_out_*}]
set_input_delay {*}$outside -max 550 $hop_inputs
set_output_delay {*}$outside -max 600 $hop_outputs

# the negative minimum delays keep 50 ps of hold margin at the capturing register for skew
# between two tile trees
set_input_delay {*}$outside -min -30 $hop_inputs
set_output_delay {*}$outside -min -20 $hop_outputs

# scan hop, launched by the lockup latch on the falling edge
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift is on in shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pia_top.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

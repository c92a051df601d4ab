create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pia_top.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# halo port
set halo_inputs [get_ports {halo_in_valid halo_in_data* halo_out_ready}]
set halo_outputs [get_ports {halo_in_ready halo_out_valid halo_out_data*}]
set_input_delay {*}$outside -max 400 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 400 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs

# mesh channel, reset and scan
set other_inputs [get_ports {mesh_*_in_* rst_n scan_en scan_in*}]
set other_outputs [get_ports {mesh_*_out_* scan_out*}]
set_input_delay {*}$outside -max 445 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 445 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

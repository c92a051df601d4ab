# times in ps and loads in fF, the units of the asap7 libraries

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

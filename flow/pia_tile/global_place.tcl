source flow/common/open.tcl
source flow/pia_tile/band.tcl
open_stage 2_4_scan

buffer_ports
join_band
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_last_gasp
join_band
global_connect

set faults [stage_faults]
if {[llength $faults] > 0} {
  save_stage 3_1_global_place_failed
  error "global placement: [join $faults {, }]"
}
save_stage 3_1_global_place

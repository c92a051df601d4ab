# Diagnostic, not part of the flow: the worst hold at FF and setup at SS from the halo
# input ports, timed as the top's second ECO session times them (the tile's derated model,
# the stage's SPEF read before the SDC picks the port budgets' reference register). Run
# from the checkout with LEVEL=pia_top; STAGE defaults to 7_eco.
#   LEVEL=pia_top openroad -no_init -exit -threads 2 flow/probe/port_hold.tcl
source flow/pia_top/corners.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set tile_views build/pia_tile/timing
set ::clock_tree_built 1
open_top_corners $stage $build/$stage.spef
free_scan_enable
set_propagated_clock [all_clocks]
foreach bus {halo_in_data halo_in_valid halo_out_ready} {
  if {[llength [get_ports $bus*]] == 0} {
    error "port_hold: no port $bus"
  }
  puts "port_hold: $bus"
  report_checks -from [get_ports $bus*] -path_delay min -corner fast -format end
  report_checks -from [get_ports $bus*] -path_delay max -corner slow -format end
}
puts "port_hold: halo_in_data\[125\]"
report_checks -from [get_ports {halo_in_data[125]}] -path_delay min -corner fast -format end

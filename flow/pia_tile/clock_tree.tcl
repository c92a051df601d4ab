source flow/common/open.tcl
source flow/common/stage.tcl
source flow/pia_tile/band.tcl
open_stage 3_3_scan_chain
free_scan_enable

# hold repair may use the kit's delay cells, which give twice a buffer's delay for less area
# than two buffers, so the mesh fences keep room for their hold cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# clock wires are estimated on m5, whose resistance is well under the platform's clock figure
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# the port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# hold cells of the mesh lanes join their fences, or legalisation pushes them out of the band.
# the second setup pass keeps every buffer, so that it undoes no hold repair.
# the chains reach the scan inputs straight from the port, where hold repair inserts nothing
foreach port [get_ports scan_in*] {
  set index [regsub {.*\[(\d+)\]} [get_full_name $port] {\1}]
  set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst [[lindex $loads 0] instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered
}
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
join_band
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10
join_band
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_1_cts
save_stage 4_1_cts

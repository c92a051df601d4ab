source flow/pia_top/load.tcl
open_top_stage 2_4_scan
set block [ord::get_db_block]

# Synthesis buffers stay. When they were removed, repair put back about as
# many, and the timing-driven placement took 19 minutes instead of 11.
buffer_ports

# the buffers of west and east ports join their end column
foreach {side pattern} {
  west {^(mesh_eb_in_|mesh_wb_out_|scan_in\[[0-3]\])}
  east {^(mesh_eb_out_|mesh_wb_in_|scan_out\[[0-3]\])}
} {
  set group [$block findGroup end_column_$side]
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" } {
        $group addInst $inst
      }
    }
  }
}

# Routability mode is left off. Its congestion estimate spreads the tile row's
# nets over the tiles, where only M7 is free, and reads 45% of the die as
# overflowing while the strip holds a few percent of cells.
global_placement -density $place_density -timing_driven

# The resizer leaves constant nets alone. Each tie cell therefore gets one
# load, and scan_en, which the functional constraints hold at 0, is freed for
# the repair that buffers its fanout to every scan flop. It is held again for
# timing repair, where its paths do not exist.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
global_connect
report_design_area

# Unconstrained endpoints, open supplies and misplaced macros stop the flow.
# The array's scan outputs are left out: the tiles tie their scan outputs low
# until the chains are stitched, so those ports have no path yet.
set faults [lsearch -all -inline -not -regexp [stage_faults] {^unconstrained endpoint scan_out\[[0-3]\]$}]
if {[llength $faults] > 0} {
  save_stage 3_1_global_place_failed
  error "global placement: [join $faults {; }]"
}
save_stage 3_1_global_place

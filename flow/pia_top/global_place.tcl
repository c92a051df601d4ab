source flow/pia_top/load.tcl
open_top_stage 2_4_scan
set block [ord::get_db_block]

# synthesis buffers go, ports get one each
remove_buffers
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
estimate_parasitics -placement

repair_design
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

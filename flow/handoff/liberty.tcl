source flow/common/asap7.tcl
suppress_message STA 1212

# one corner a session, or the fast model takes the slow clock-to-output
set corner $::env(CORNER)
set out $::env(OUT)
define_corners $corner
foreach file [corner_libraries [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty -corner $corner $file
}
read_db build/pia_tile/$::env(STAGE).odb

# the views' SDC sets no driving cell, because write_timing_model would count it into every arc
read_sdc flow/pia_tile/views.sdc
set_propagated_clock [all_clocks]
# the tile's extraction: the hand-off's own SPEF, or the flow's (SPEF) for the top's sign-off model
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out/pia_tile_$corner.spef"}]
read_spef $spef
set_clock_latency -source 0 [all_clocks]
# The model as the tool writes it, the input pins' setup and hold with the derates, and the
# clock-to-output arcs measured at the pins, which flow/handoff/tile_model.py joins into
# pia_tile_$corner.lib. The output arcs come last because they take the derates off.
write_timing_model -library_name pia_tile_$corner $out/pia_tile_${corner}_model.lib
source flow/handoff/input_checks.tcl
source flow/handoff/output_arcs.tcl

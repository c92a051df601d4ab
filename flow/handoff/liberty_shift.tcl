# The tile's timing model in the scan shift mode: flow/handoff/liberty.tcl with
# flow/handoff/views_shift.sdc read after each SDC that it reads. liberty.tcl itself stays as
# it is, since the top's ECO and sign-off read its functional model (scan_en free, so that
# the model keeps the scan arcs for both modes).
rename read_sdc read_sdc_views
proc read_sdc {args} {
  read_sdc_views {*}$args
  read_sdc_views flow/handoff/views_shift.sdc
}
source flow/handoff/liberty.tcl

# Diagnostic, not part of the flow: the router's checker (drt::check_drc) on a few windows
# of a saved database, each counted from its marker report.
#   ODB=DB.odb BOXES="x1 y1 x2 y2;..." (um) THREADS=N OUT=PREFIX openroad -exit flow/probe/drc_windows.tcl
# check_drc takes its box in database units, so the windows are converted from um.
# A report that is not written stops the script with an error.
read_db $::env(ODB)
set_thread_count $::env(THREADS)
set i 0
foreach box [split $::env(BOXES) ";"] {
  set dbu [lmap v $box {ord::microns_to_dbu $v}]
  set rpt $::env(OUT).$i.rpt
  file delete $rpt
  drt::check_drc -box $dbu -output_file $rpt
  if {![file exists $rpt]} {
    error "drc_windows: no report $rpt"
  }
  set f [open $rpt]
  set text [read $f]
  close $f
  set n [llength [regexp -all -inline {violation type} $text]]
  puts "drc_windows: window {$box}: $n markers"
  incr i
}

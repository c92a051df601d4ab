# Diagnostic, not part of the flow: reads a routed database, extracts it when EXTRACT is 1,
# and writes it again, so that flow/probe/drc_windows.tcl can compare a database written
# after an extraction with one written without it.
#   ODB=IN.odb EXTRACT=0|1 OUT=OUT.odb openroad -exit flow/probe/extract_save.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
if {$::env(EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_db $::env(OUT)

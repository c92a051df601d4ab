source flow/common/asap7.tcl
source flow/handoff/instances.tcl

set level $::env(LEVEL)
set handoff $::env(HANDOFF)

# the integrator's libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "pia_top"} {
  foreach ram {fakeram_256x64 fakeram_256x128 fakeram_32x46} {
    read_lef $platform/lef/$ram.lef
  }
  read_lef $handoff/pia_tile/pia_tile.lef
}

read_verilog $handoff/$level/${level}_lvs.v
link_design $level
write_instances [ord::get_db_block] $::env(INSTANCES)
puts "netlist_check: ${level}_lvs.v links with [llength [[ord::get_db_block] getInsts]] instances"

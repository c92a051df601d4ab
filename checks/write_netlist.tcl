foreach name {DB NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts stderr "write_netlist: $::env(DB) not found"
  exit 1
}

read_db $::env(DB)

# taps, fill and decap have no timing views
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp -nocase {TAPCELL|FILLER|DECAP} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: $::env(DB) -> $::env(NETLIST)"

source flow/common/open.tcl
open_stage 2_2_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# m5 pairs stand half a pitch from core_clk, so the south pins sit mid-gap
lassign $m5_strap width spacing pitch
set clock_pin [[[ord::get_db_block] findBTerm core_clk] getBBox]
set clock_x [ord::dbu_to_microns [expr {[$clock_pin xCenter] - [[[ord::get_db_block] getCoreArea] xMin]}]]
set offset [expr {fmod($clock_x + $pitch / 2 - $width - $spacing / 2, $pitch)}]
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage 2_3_pdn

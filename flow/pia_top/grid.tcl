add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip, end columns and the mesh over all
# The straps on M5 and M6 are trimmed at the tiles, whose abstracts block M1
# to M6, so over the tile row only M7 and up remain.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# The end columns beside the tile row hold the mesh ports, whose output registers stand
# packed at the die's short edges, 20 to 28 um from the nearest bump row, and draw their
# current along M1 and M2 rails of about 45 to 70 ohms a um to the nearest M5 strap. On the
# run-020 top the static drop on VDD reached 11.9 mV (1.70%) at the east port's registers
# (sign-off's ir). Each end column takes two more M5 straps of each rail between the mesh's,
# which halves the rails' run: the run-020 final database with its grid drawn again so read
# 8.07 mV (1.15%), its worst then at the SRAM cluster, the M7 straps that were tried
# alongside changing nothing more.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 2
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$core_width - 6.504}] -number_of_straps 2

# M8 and M9 carry no signals and are as resistive as M7, so they are filled
# with straps of the deck's 2 um maximum width. M8 alternates the rails every
# 3 um, so that both cross every SRAM and tile. Each bump stands over a group of
# three M9 straps of its rail, 14 um wide, and the rails' groups alternate 25 um
# apart, under the node's bumps at a 50 um pitch. Straps of one rail 1 um apart
# are not drawn by pdngen, so the group's straps stand 4 um apart.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
foreach offset {5.8 11.8 17.8} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches on V6 and V8 keep the via arrays to the deck's cut spacing,
# which pdngen's default arrays break above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs, M5 straps across their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The F' table SRAM draws 4 mW in 68 um2 at sign-off's power, 14 times the
# density of the banks' SRAMs, and dropped 36 mV through the strip's M6 and M7
# (runs/010). Its own dense grid reaches from its M4 pins to the M8 straps
# above it.
define_pdn_grid -name fprime_sram -voltage_domains CORE -macro \
  -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fprime_sram -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.24
add_pdn_stripe -grid fprime_sram -layer M6 -width 0.288 -spacing 0.288 -pitch 1.152 -offset 0.3
add_pdn_stripe -grid fprime_sram -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 0.5
add_pdn_connect -grid fprime_sram -layers {M4 M5}
add_pdn_connect -grid fprime_sram -layers {M5 M6}
add_pdn_connect -grid fprime_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fprime_sram -layers {M7 M8}

# tiles, M7 straps onto their M6 pins
define_pdn_grid -name tile -voltage_domains CORE -macro -cells pia_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# the channels' mesh band stays free of power shapes
source flow/pia_top/channel_power.tcl
trim_channel_power 0.408 0.5

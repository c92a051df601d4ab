include = ["signoff/pia_top.limits.toml", "signoff/pia_top.bumps.toml"]
design = "designs/pia_top.json"

# eight tile netlists under the top make every tool run several times longer than at the tile
patience = 4

# the routed tile's views; the early run in CI points them at views of the placed tile
[vars]
top_stage = "7_eco"
top_odb = "build/pia_top/$top_stage.odb"
tile_build = "build/pia_tile"
tile_views = "build/pia_tile/views"
# the tile's timing model with derated input checks, one Liberty a corner (see the Makefile)
tile_timing = "build/pia_tile/timing"

[files]
synth = "build/pia_top/1_synth.v"
odb = "$top_odb"
gds = "build/pia_top/$top_stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/pia_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# bits 123:122 of halo_out_data are zero in every answer the port sends (READ, RPOS and DONE)
[[allow]]
what = "constant_output"
names = ["halo_out_data[122]", "halo_out_data[123]"]
reason = "bits 123:122 are zero in every answer flit (READ, RPOS and DONE answer formats of the specification), so synthesis ties them to 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and the flop that ends each array chain in the east end column are added after placement"

# the hardened tile, with its own sign-off run for the levels check and its power
[[macro]]
name = "pia_tile"
lef = "$tile_views/pia_tile.lef"
gds = "$tile_build/7_eco.gds"
lib = { slow = "$tile_timing/pia_tile_slow.lib", typical = "$tile_timing/pia_tile_typical.lib", fast = "$tile_timing/pia_tile_fast.lib" }
report = "$tile_build/signoff/report.json"

# reads and position reads back to back at the halo port, with answers checked under stalls and a reset
[[extra_bench]]
top = "pia_rate_tb"
files = ["tb/pia_rate_tb.sv"]
plusargs = ["+test=rate", "+test=mix", "+test=mix +seed=2", "+test=mix +seed=3"]

include = "signoff/pia_tile.limits.toml"
design = "designs/pia_tile.json"

[files]
synth = "build/pia_tile/1_synth.v"
odb = "build/pia_tile/6_final.odb"
gds = "build/pia_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pia_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_tile.shift.sdc"]

# the top's memories, which the tile's bench runs around it
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

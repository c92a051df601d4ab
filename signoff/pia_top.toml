include = "signoff/pia_top.limits.toml"
design = "designs/pia_top.json"

[files]
synth = "build/pia_top/1_synth.v"
odb = "build/pia_top/6_final.odb"
gds = "build/pia_top/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and the flop that ends each array chain in the east end column are added after placement"

# the hardened tile; its views (lef, gds, lib at slow, typical and fast, and its report)
# are named once the tile flow writes a typical view, because the early run of a clean
# checkout has none and refuses a lib without one
[[macro]]
name = "pia_tile"

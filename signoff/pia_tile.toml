include = "signoff/pia_tile.limits.toml"
design = "designs/pia_tile.json"

[files]
synth = "build/pia_tile/1_synth.v"
odb = "build/pia_tile/7_eco.odb"
gds = "build/pia_tile/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/pia_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_tile.shift.sdc"]

# port budgets derived from the top's floorplan (doc/floorplan.rst); the negative minimum
# delays of the hops keep hold margin for skew between neighbouring tile trees
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.55]
output_ns = [-0.02, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 2.5]
output_ns = [-0.02, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while core_clk is low, so the hop to the next tile launches on the falling edge"

# the tile alone, with record sums at both 24-bit limits on its link input
[[extra_bench]]
top = "pia_tile_tb"
files = ["tb/pia_tile_tb.sv"]
plusargs = ["+test=tile_saturate"]

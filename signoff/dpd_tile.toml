include = ["signoff/dpd_tile.limits.toml", "signoff/dpd_tile.sources.toml"]
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/synth/dpd_tile.v"
def = "build/dpd_tile/final/final.def"
gds = "build/dpd_tile/final/final.gds"

# scan flops are swapped in after the floorplan and stitched after global
# placement; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

# memories of the top, which the bench around the tile simulates
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# bits 3:1 of each weight entry are reserved, written as zero and ignored
[[allow]]
what = "unread_input"
names = ["wt_data[1]", "wt_data[2]", "wt_data[3]", "wt_data[17]", "wt_data[18]", "wt_data[19]",
         "wt_data[33]", "wt_data[34]", "wt_data[35]", "wt_data[49]", "wt_data[50]", "wt_data[51]"]
reason = "control bits 3:1 of each weight entry are reserved and the tile ignores them"

# outline of release 1.1: no larger than the tile of release 1.0
[[goal]]
figure = "die_area_um2"
max = 8424.8

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.shift.sdc"]

# tile port budgets: 35% of the period on the top's side of each tile port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

include = "signoff/dpd_top.limits.toml"
design = "design.json"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/dpd_top/dpl/dpl.def"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "dpd_tile"
lef = "build/dpd_top/views/dpd_tile.lef"
lib = { slow = "build/dpd_top/views/dpd_tile_ss.lib", typical = "build/dpd_top/views/dpd_tile_tt.lib", fast = "build/dpd_top/views/dpd_tile_ff.lib" }

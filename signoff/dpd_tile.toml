include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/synth/dpd_tile.v"
def = "build/dpd_tile/dpl/dpl.def"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.shift.sdc"]

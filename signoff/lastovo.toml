include = "signoff/lastovo.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lastovo.v"
def = "build/flow/final/lastovo.def"
gds = "build/flow/final/lastovo.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lastovo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_shift.sdc"]

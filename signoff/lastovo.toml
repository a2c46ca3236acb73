include = ["signoff/lastovo.limits.toml", "signoff/lastovo_common.toml"]
design = "design.json"

# Modes of releases 1.0 and 1.1
[[mode]]
name = "func"
sdc = ["constraints/lastovo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_shift.sdc"]

[files]
synth = "build/flow/synth/lastovo.v"
def = "build/flow/final/lastovo.def"
gds = "build/flow/final/lastovo.gds"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/lastovo.lef"
built = "build/views/lastovo.lef"

[[rebuilt]]
committed = "views/lastovo_ss.lib"
built = "build/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_ff.lib"
built = "build/views/lastovo_ff.lib"

include = ["signoff/lastovo_compact.limits.toml", "signoff/lastovo_common.toml"]
design = "build/compact/design.json"

# Modes of release 1.0, at 1.0 ns and 200 MHz
[[mode]]
name = "func"
sdc = ["constraints/lastovo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_shift.sdc"]

# Release 2.0's patched copy, synthesized at 1.0 ns and laid out in the compact outline
[files]
synth = "build/compact/synth/lastovo.v"
def = "build/compact/flow/final/lastovo.def"
gds = "build/compact/flow/final/lastovo.gds"

# Ports and pin order of release 1.0; the outline, and with it every pin's position, is new
[frozen]
start = "build/flow/final/lastovo.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 is a new part with a smaller outline, so its pins stand where the new edges put them, but it keeps release 1.0's ports on the same edges in the same order along each edge"

# The derivative's own abstract and timing models, with sign-off's derates in the models' delay
# arcs as release 1.3's have
[[rebuilt]]
committed = "views/lastovo_2_0.lef"
built = "build/compact/views/lastovo.lef"

[[rebuilt]]
committed = "views/lastovo_2_0_ss.lib"
built = "build/compact/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_2_0_ff.lib"
built = "build/compact/views/lastovo_ff.lib"

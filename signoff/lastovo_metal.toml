include = ["signoff/lastovo_1200.limits.toml", "signoff/lastovo_common.toml"]
design = "build/metal/design.json"

# Modes of the 1,200 MHz grade, which release 1.4 keeps
[[mode]]
name = "func"
sdc = ["constraints/lastovo_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_1200_shift.sdc"]

[files]
synth = "build/metal/synth/lastovo.v"
def = "build/metal/flow/final/lastovo.def"
gds = "build/metal/flow/final/lastovo.gds"

# Release 1.4 on the routed base of release 1.3
[frozen]
start = "build/spares/flow/final/lastovo.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 1.4 adds the counter clear as a metal-only ECO on release 1.3, with spare cells only and new wiring on M1 to M5, so the base layers, the clock tree and the upper metal stay those of release 1.3"

# Timing models of release 1.4, with sign-off's derates in their delay arcs; make metal-views holds
# its abstract equal to release 1.0's
[[rebuilt]]
committed = "views/lastovo_1_4_ss.lib"
built = "build/metal/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_1_4_ff.lib"
built = "build/metal/views/lastovo_ff.lib"

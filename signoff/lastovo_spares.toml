include = ["signoff/lastovo_1200.limits.toml", "signoff/lastovo_common.toml"]
design = "build/grade/design.json"

# Modes of the 1,200 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/lastovo_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_1200_shift.sdc"]

# The grade's netlist, laid out again with spare cells
[files]
synth = "build/grade/synth/lastovo.v"
def = "build/spares/flow/final/lastovo.def"
gds = "build/spares/flow/final/lastovo.gds"

# Outline and pins of release 1.0, which release 1.3 keeps as the grade does
[frozen]
start = "build/flow/final/lastovo.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is the 1,200 MHz grade laid out again with spare cells, a drop-in replacement for release 1.2 inside the outline and pins of release 1.0"

# Timing models of release 1.3, with sign-off's derates in their delay arcs; make spares-views holds
# its abstract equal to release 1.0's
[[rebuilt]]
committed = "views/lastovo_1_3_ss.lib"
built = "build/spares/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_1_3_ff.lib"
built = "build/spares/views/lastovo_ff.lib"

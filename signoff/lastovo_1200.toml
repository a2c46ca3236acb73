include = ["signoff/lastovo_1200.limits.toml", "signoff/lastovo_common.toml"]
design = "build/grade/design.json"

# Modes of the 1,200 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/lastovo_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lastovo_1200_shift.sdc"]

[files]
synth = "build/grade/synth/lastovo.v"
def = "build/grade/flow/final/lastovo.def"
gds = "build/grade/flow/final/lastovo.gds"

# Outline and pins of release 1.0, which the grade replaces in place
[frozen]
start = "build/flow/final/lastovo.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,200 MHz grade is a drop-in replacement for release 1.1, laid out again inside the outline and pins of release 1.0"

# Timing models of the grade; make grade-views holds its abstract equal to release 1.0's
[[rebuilt]]
committed = "views/lastovo_1_2_ss.lib"
built = "build/grade/views/lastovo_ss.lib"

[[rebuilt]]
committed = "views/lastovo_1_2_ff.lib"
built = "build/grade/views/lastovo_ff.lib"

# Lastovo layout settings, 1,200 MHz grade

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints
export FUNC_SDC = $(PROJECT_DIR)/constraints/lastovo_1200_func.sdc

# Placement
# The core reset synchronizer stands in the stream corner, between out_valid
# (x = 307.1 um) and in_ready (x = 321.5 um) on the south edge.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/grade_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/grade_gp_post.tcl
export RESET_SYNC_X = 314.0
export RESET_SYNC_Y = 2.4

# The register port's reg_clk registers are held within this depth of the
# west edge, um, below the highest of its pins.
export REGISTER_PORT_DEPTH = 20

# Clock tree
# The macros take their clock three buffer levels above the register leaves,
# one more than in release 1.0. The faster logic of the grade left 383 macro
# inputs under the hold margin with two levels, and 771 hold buffers ahead of
# them, while the write paths into the macros kept 100 ps of slack.
export MACRO_LEAD_LEVELS = 3

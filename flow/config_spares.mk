# Lastovo layout settings, release 1.3 with spare cells

include $(dir $(DESIGN_CONFIG))config_1200.mk

# SRAM views marked as macros, made by spares/spares.mk
ifeq ($(SPARES_MACRO_VIEWS),)
$(error config_spares.mk: SPARES_MACRO_VIEWS names no folder of marked SRAM views)
endif
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(SPARES_MACRO_VIEWS)/$(macro).lib)

# Spare cells
# The clusters are inserted after global placement, once the grade's scan tree
# and synchronizer pairs are in place. Every register of the units that take
# ECOs gets a cluster within SPARE_REACH um of its place there. The 6 um left
# to the specification's 20 um is for the later moves of registers and spares,
# which reached 7.9 um at one seed; with 16 um a register ended 24.3 um away.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares_gp_post.tcl
export SPARE_CLUSTERS = 32
export SPARE_REACH = 14
export SPARE_SLICE_PITCH = 60

# At most this many clusters by the register port take reg_clk, those among
# the most reg_clk registers.
export SPARE_PORT_CLUSTERS = 2

# Clock tree
# The spare flip-flops are held once the tree is built, before timing repair.
# The tree buffer that drives a macro's clock tap is sized up to the largest
# tree buffer, so that the macro buffers' long wires do not slow the registers
# below it.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spares_cts_post.tcl

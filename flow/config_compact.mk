# Lastovo layout settings, release 2.0, the compact derivative
#
# Release 1.4's function at 1.0 GHz in a smaller outline. The floorplan, slice,
# pin, grid, spare and tree scripts are those of release 1.3; this file gives
# only what differs: release 1.0's constraints, the outline and what the
# outline moves. The specification (The compact derivative) derives each value.

include $(dir $(DESIGN_CONFIG))config_spares.mk

# Constraints
# Release 1.0's functional constraints at 1.0 ns, which the shift mode's sign-off
# run pairs with release 1.0's shift constraints.
export FUNC_SDC = $(PROJECT_DIR)/constraints/lastovo_func.sdc

# Floorplan
# 2:1 with the long edge south, 557 rows of 0.27 um and 5,570 sites of 0.054 um:
# 45,234 um2, below the specification's 45,360 um2. The core keeps release 1.0's
# margin of 2.16 um on every side.
export DIE_AREA = 0 0 300.780 150.390
export CORE_AREA = 2.160 2.160 298.620 148.230
OUTLINE_UTILIZATION = 62

# Slices
# The macro rows leave 50.5 um between their halos, which holds 16 bands of 11
# rows (47.5 um) where release 1.0's 65 um held 16 of 16.
SLICE_ROWS = 11

# Placement
# The core reset synchronizer stands in the stream corner between out_valid
# and in_ready, which the narrower die moves 25.92 um west with every south pin.
export RESET_SYNC_X = 288.08

# Clock tree
# Release 1.0's two buffer levels between the macros' clock and the register
# leaves: the third level was for the 1,200 MHz grade's faster logic.
export MACRO_LEAD_LEVELS = 2

# Spare cells
# Release 1.3's rule, one cluster for every 32 um2 of the ECO units' logic: the
# first layout of this netlist held 972.6 um2 of it, so 31 clusters.
export SPARE_CLUSTERS = 31

# Lastovo layout settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# Design
export DESIGN_NAME = lastovo
export DESIGN_NICKNAME = lastovo
export PLATFORM = asap7
export WORK_HOME ?= $(FLOW_BUILD)
export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/synth/lastovo.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lastovo_func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/lastovo_func.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram7_64x256 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file is read, hence the
# override. DFFHQx4 has no scan twin, and SDF* stays usable so that the
# resizer can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Floorplan
OUTLINE_UTILIZATION = 52
-include $(FLOW_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(FLOW_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 2.0 1.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Slices
SLICE_ROWS = 16
SLICE_SPARE_SITES = 6

# Placement
export SLICE_TCL = $(FLOW_BUILD)/slices/slices.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/slice_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_tree.tcl
export PLACE_DENSITY = 0.60

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl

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
# The outline was fixed at the RTL freeze, so that later netlists keep the
# pins and macros where they are. The floorplan script reports the utilization
# that a netlist gives in it, and the floorplan check holds that near 52%.
export DIE_AREA = 0 0 326.700 163.350
export CORE_AREA = 2.160 2.160 324.540 161.190
OUTLINE_UTILIZATION = 52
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

# Clock tree
# Timing is repaired in POST_CTS_TCL, once the macros' clock pins hang on the
# register tree and the constraints are read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The router's own bound on the tree's skew comes from tools/ as PNR_CTS_ARGS.
# Unbounded, the tree spent 160 ps of skew on setup and broke hold at 2,600 ends.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  $(PNR_CTS_ARGS)
export HOLD_SLACK_MARGIN = 5

# The router's hold repair policy comes from tools/ as PNR_HOLD_ARGS, for the
# repair after the tree, the one after global routing and the one on the routed
# database.
export PNR_HOLD_ARGS

# Setup repair's last pass may also change the clock tree, after the macros'
# clock taps have been chosen, so it is left out.
export SKIP_LAST_GASP = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Detailed route
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl

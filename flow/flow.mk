# Lastovo layout

ifndef PNR_EXE
-include tools/tools.mk
endif

ifeq ($(strip $(PNR_EXE)),)
$(error flow.mk: PNR_EXE is not set; tools/tools.mk or the command line names the place-and-route command)
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD ?= $(CURDIR)/build/flow
NETLIST ?= $(FLOW_BUILD)/synth/lastovo.v
SDC ?= $(CURDIR)/constraints/lastovo_func.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIGS ?= $(FLOW_CONFIG)
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/lastovo/base
VIEWER ?= openroad
LAYOUT_IMAGE ?= $(CURDIR)/doc/layout.png

# Stock flow, one call a stage
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_BUILD=$(FLOW_BUILD) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC)) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
  PNR_HOLD_ARGS="$(PNR_HOLD_ARGS)" PNR_TREE_SETUP_ARGS="$(PNR_TREE_SETUP_ARGS)"
WRITE_DEF = $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
FLOW_SETTINGS = $(PNR_EXE) threads=$(FLOW_THREADS) netlist=$(abspath $(NETLIST)) sdc=$(abspath $(SDC))

.PHONY: netlist floorplan slices place cts groute droute eco final report picture check flow-clean FORCE

# Inputs of each stage
INPUTS_netlist = $(NETLIST) $(SDC) $(FLOW_CONFIGS)
INPUTS_floorplan = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIGS) flow/floorplan.py \
  flow/pin_order.txt flow/scan_swap.tcl flow/pdn.tcl scripts/layout_files.py
INPUTS_slices = $(FLOW_BUILD)/floorplan/lastovo.def $(FLOW_BUILD)/floorplan/outline.json $(FLOW_CONFIGS) \
  flow/slices.py scripts/layout_files.py
INPUTS_place = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/slices/slices.tcl \
  $(FLOW_CONFIGS) flow/slice_place.tcl flow/scan_stitch.tcl flow/scan_tree.tcl
INPUTS_cts = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(SDC) $(FLOW_CONFIGS) flow/cts_pre.tcl \
  flow/cts_post.tcl flow/clock_report.tcl
SETTINGS_cts = $(PNR_CTS_ARGS) $(PNR_HOLD_ARGS)$(if $(PNR_TREE_SETUP_ARGS), $(PNR_TREE_SETUP_ARGS))
INPUTS_groute = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CONFIGS) flow/route_pre.tcl
SETTINGS_groute = $(PNR_HOLD_ARGS)
INPUTS_droute = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_CONFIGS)
INPUTS_eco = $(FLOW_BUILD)/droute/lastovo.odb $(FLOW_RESULTS)/5_1_grt.sdc $(SDC) $(FLOW_CONFIGS) flow/eco.tcl
SETTINGS_eco = $(PNR_HOLD_ARGS)
INPUTS_final = $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/3_macro_inputs.txt \
  $(FLOW_CONFIGS) flow/layer_rc.tcl flow/report_final.tcl flow/clock_report.tcl

# Content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so
# make reruns a stage for new content and never for a new file time alone.
$(FLOW_BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS) $(SETTINGS_$*)"; sha256sum $(INPUTS_$*) $(EXTRA_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_BUILD)/netlist/inputs.sha: $(NETLIST) $(SDC)
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/netlist/done
$(FLOW_BUILD)/slices/inputs.sha: $(FLOW_BUILD)/floorplan/done
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/slices/done
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/done
$(FLOW_BUILD)/groute/inputs.sha: $(FLOW_BUILD)/cts/done
$(FLOW_BUILD)/droute/inputs.sha: $(FLOW_BUILD)/groute/done
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/droute/done
$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/eco/done

netlist: $(FLOW_BUILD)/netlist/done
floorplan: $(FLOW_BUILD)/floorplan/done
slices: $(FLOW_BUILD)/slices/done
place: $(FLOW_BUILD)/place/done
cts: $(FLOW_BUILD)/cts/done
groute: $(FLOW_BUILD)/groute/done
droute: $(FLOW_BUILD)/droute/done
eco: $(FLOW_BUILD)/eco/done
final: $(FLOW_BUILD)/final/done

# Read the netlist
$(FLOW_BUILD)/netlist/done: $(FLOW_BUILD)/netlist/inputs.sha
	@echo "flow: reading $(NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(STOCK_FLOW) do-1_synth
	touch $@

# Outline, macros, pins, scan swap, taps and grid
$(FLOW_BUILD)/floorplan/done: $(FLOW_BUILD)/floorplan/inputs.sha
	@echo "flow: floorplan"
	$(PYTHON_EXE) flow/floorplan.py --netlist $(NETLIST) --config $(FLOW_CONFIG) \
	  --platform $(PLATFORM_DIR) --pin-order flow/pin_order.txt --out $(FLOW_BUILD)/floorplan
	$(STOCK_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_BUILD)/floorplan/lastovo.def $(WRITE_DEF)
	touch $@

# Slice sites
$(FLOW_BUILD)/slices/done: $(FLOW_BUILD)/slices/inputs.sha
	@echo "flow: slice sites"
	$(PYTHON_EXE) flow/slices.py --def $(FLOW_BUILD)/floorplan/lastovo.def --config $(FLOW_CONFIG) \
	  --outline $(FLOW_BUILD)/floorplan/outline.json --platform $(PLATFORM_DIR) --out $(FLOW_BUILD)/slices
	touch $@

# Placement, scan stitching and detailed placement
$(FLOW_BUILD)/place/done: $(FLOW_BUILD)/place/inputs.sha
	@echo "flow: placement"
	$(STOCK_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/place/lastovo.def $(WRITE_DEF)
	touch $@

# Clock tree, macro clock taps and timing repair
$(FLOW_BUILD)/cts/done: $(FLOW_BUILD)/cts/inputs.sha
	@echo "flow: clock tree"
	@test -n "$(PNR_CTS_ARGS)" || { echo "flow: PNR_CTS_ARGS is not set; tools/tools.mk bounds the tree's skew"; exit 1; }
	$(STOCK_FLOW) do-4_1_cts do-4_cts
	ODB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$(FLOW_BUILD)/cts/lastovo.def $(WRITE_DEF)
	touch $@

# Global route and repair on its wires
$(FLOW_BUILD)/groute/done: $(FLOW_BUILD)/groute/inputs.sha
	@echo "flow: global route"
	$(STOCK_FLOW) do-5_1_grt
	ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb DEF_FILE=$(FLOW_BUILD)/groute/lastovo.def $(WRITE_DEF)
	touch $@

# Detailed route
$(FLOW_BUILD)/droute/done: $(FLOW_BUILD)/droute/inputs.sha
	@echo "flow: detailed route"
	$(STOCK_FLOW) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_BUILD)/droute/lastovo.odb
	ODB_FILE=$(FLOW_RESULTS)/5_2_route.odb DEF_FILE=$(FLOW_BUILD)/droute/lastovo.def $(WRITE_DEF)
	touch $@

# Hold repair on the routed wires, for the ends that detailed routing left short
$(FLOW_BUILD)/eco/done: $(FLOW_BUILD)/eco/inputs.sha
	@echo "flow: hold repair on the routed database"
	cp $(FLOW_BUILD)/droute/lastovo.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	ECO_REPORT_DIR=$(FLOW_BUILD)/eco/reports $(STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco
	ODB_FILE=$(FLOW_RESULTS)/5_2_route.odb DEF_FILE=$(FLOW_BUILD)/eco/lastovo.def $(WRITE_DEF)
	touch $@

# Fill, final database and DEF, extracted timing at both corners, GDS
$(FLOW_BUILD)/final/done: $(FLOW_BUILD)/final/inputs.sha
	@echo "flow: fill, final report and GDS"
	$(STOCK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/final/lastovo.odb
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/final/lastovo.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/lastovo.gds
	FINAL_REPORT_DIR=$(FLOW_BUILD)/final/reports $(STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl \
	  RUN_LOG_NAME_STEM=6_report_corners
	touch $@

# Placed timing and congestion
report: $(FLOW_BUILD)/place/done
	PLACE_REPORT_DIR=$(FLOW_BUILD)/place/reports $(STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place

# Layout picture
# The viewer needs a wide picture to draw the cells; it is then scaled down.
# The PNG's date chunks are left out, so a rebuild leaves the committed picture as it is.
picture: $(FLOW_BUILD)/final/done
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/final/lastovo.def \
	  LAYOUT_IMAGE=$(FLOW_BUILD)/final/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEWER) -no_init -exit flow/layout_image.tcl
	convert $(FLOW_BUILD)/final/layout.png -resize 1000x -colors 24 -define png:exclude-chunks=date,time $(LAYOUT_IMAGE)

# Floorplan, scan and slice checks
check: $(FLOW_BUILD)/place/done
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(FLOW_BUILD)/place/lastovo.def \
	  --floorplan-def $(FLOW_BUILD)/floorplan/lastovo.def --config $(FLOW_CONFIG) \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	$(PYTHON_EXE) scripts/check_slices.py --def $(FLOW_BUILD)/place/lastovo.def \
	  --sites $(FLOW_BUILD)/slices/sites.csv --platform $(PLATFORM_DIR)

flow-clean:
	rm -rf $(FLOW_BUILD)/netlist $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/slices $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/cts $(FLOW_BUILD)/groute $(FLOW_BUILD)/droute $(FLOW_BUILD)/eco $(FLOW_BUILD)/final \
	  $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

# Hand-off views

VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK ?= $(CURDIR)/build/views_work
VIEWS_RUN ?= r09
VIEWS_FUNC_SDC ?= constraints/lastovo_func.sdc
VIEWS_SHIFT_SDC ?= constraints/lastovo_shift.sdc
VIEWS_README ?= views/README.rst
VIEWS_THREADS ?= 4
VIEWS_ODB = $(FLOW_BUILD)/final/lastovo.odb
VIEWS_SDC = $(VIEWS_DIR)/lastovo_func_models.sdc
VIEWS_FILES = lastovo.gds lastovo.lef lastovo_ss.lib lastovo_ff.lib lastovo_ss.spef lastovo_ff.spef lastovo.v \
  lastovo_lvs.v lastovo_func.sdc lastovo_shift.sdc lastovo_func_models.sdc pin_order.txt slices.tcl sites.csv \
  README.rst
VIEWS_INPUTS = $(VIEWS_ODB) $(FLOW_BUILD)/final/lastovo.gds $(FLOW_BUILD)/slices/slices.tcl \
  $(FLOW_BUILD)/slices/sites.csv $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) flow/pin_order.txt \
  $(FLOW_CONFIGS) flow/views.tcl flow/views_layout.tcl $(VIEWS_README) $(if $(VIEWS_DERATE),scripts/derate_model.py)
VIEWS_DERATE ?=
VIEWS_SETTINGS = $(PNR_EXE) threads=$(VIEWS_THREADS) run=$(VIEWS_RUN)$(if $(VIEWS_DERATE), derate=$(VIEWS_DERATE))

# Stock flow for the views, with its logs in the scratch folder
VIEWS_FLOW = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RUN=$(VIEWS_RUN) VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_SDC=$(VIEWS_SDC) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_BUILD=$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: views

# Stamp the content of the final database and of the views' sources
$(VIEWS_WORK)/inputs.sha: FORCE $(FLOW_BUILD)/final/done
	@mkdir -p $(@D)
	@{ echo "$(VIEWS_SETTINGS)"; sha256sum $(VIEWS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# Give the models' delay arcs the late and early derates
# The model writer applies the derates to the setup and hold checks only, so
# the clock-to-output arcs take the late one at SS and the early one at FF, and
# the clock latency arcs the late one on their longest and the early one on
# their shortest path.
define views_derate
	for corner in ss ff; do \
	  data=$$(test $$corner = ss && echo $(word 1,$(1)) || echo $(word 2,$(1))); \
	  $(PYTHON_EXE) scripts/derate_model.py $(VIEWS_DIR)/lastovo_$$corner.lib --out $(VIEWS_DIR)/lastovo_$$corner.lib.new \
	    --data $$data --late $(word 1,$(1)) --early $(word 2,$(1)) && \
	  mv $(VIEWS_DIR)/lastovo_$$corner.lib.new $(VIEWS_DIR)/lastovo_$$corner.lib || exit 1; \
	done
endef

# Copies, abstract and netlists, then one session for each corner
# The models are written from a copy of the functional constraints without
# set_driving_cell, since the model writer would add the port driver's delay
# to every arc.
$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_WORK)/inputs.sha
	@echo "views: building from $(VIEWS_ODB), layout run $(VIEWS_RUN)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final/lastovo.gds $(VIEWS_DIR)/lastovo.gds
	cp $(VIEWS_FUNC_SDC) $(VIEWS_DIR)/lastovo_func.sdc
	cp $(VIEWS_SHIFT_SDC) $(VIEWS_DIR)/lastovo_shift.sdc
	cp flow/pin_order.txt $(VIEWS_DIR)/
	cp $(FLOW_BUILD)/slices/slices.tcl $(FLOW_BUILD)/slices/sites.csv $(VIEWS_DIR)/
	cp $(VIEWS_README) $(VIEWS_DIR)/README.rst
	grep -v '^set_driving_cell' $(VIEWS_FUNC_SDC) > $(VIEWS_SDC)
	@if grep -n 'set_driving_cell' $(VIEWS_SDC); then echo "views: a driving cell is left in $(VIEWS_SDC)"; exit 1; fi
	$(VIEWS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	$(VIEWS_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_ss
	$(VIEWS_FLOW) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_ff
	$(if $(VIEWS_DERATE),$(call views_derate,$(VIEWS_DERATE)))
	@for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# List the views
views: $(VIEWS_DIR)/SHA256SUMS
	@for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	  printf "views: %-24s %11d bytes\n" $$view $$(stat -c %s $(VIEWS_DIR)/$$view); \
	done
	@echo "views: all $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

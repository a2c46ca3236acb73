# Lastovo layout through detailed placement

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
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/lastovo/base
VIEWER ?= openroad
LAYOUT_IMAGE ?= $(CURDIR)/doc/layout.png

# Stock flow, one call a stage
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(FLOW_BUILD) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC)) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE)
WRITE_DEF = $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
FLOW_SETTINGS = $(PNR_EXE) threads=$(FLOW_THREADS) netlist=$(abspath $(NETLIST)) sdc=$(abspath $(SDC))

.PHONY: netlist floorplan slices place report picture check flow-clean FORCE

# Inputs of each stage
INPUTS_netlist = $(NETLIST) $(SDC) flow/config.mk
INPUTS_floorplan = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc flow/config.mk flow/floorplan.py \
  flow/pin_order.txt flow/scan_swap.tcl flow/pdn.tcl scripts/layout_files.py
INPUTS_slices = $(FLOW_BUILD)/floorplan/lastovo.def $(FLOW_BUILD)/floorplan/outline.json flow/config.mk \
  flow/slices.py scripts/layout_files.py
INPUTS_place = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/slices/slices.tcl \
  flow/config.mk flow/slice_place.tcl flow/scan_stitch.tcl flow/scan_tree.tcl

# Content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so
# make reruns a stage for new content and never for a new file time alone.
$(FLOW_BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_BUILD)/netlist/inputs.sha: $(NETLIST) $(SDC)
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/netlist/done
$(FLOW_BUILD)/slices/inputs.sha: $(FLOW_BUILD)/floorplan/done
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/slices/done

netlist: $(FLOW_BUILD)/netlist/done
floorplan: $(FLOW_BUILD)/floorplan/done
slices: $(FLOW_BUILD)/slices/done
place: $(FLOW_BUILD)/place/done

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
	$(PYTHON_EXE) flow/floorplan.py --netlist $(NETLIST) --config flow/config.mk \
	  --platform $(PLATFORM_DIR) --pin-order flow/pin_order.txt --out $(FLOW_BUILD)/floorplan
	$(STOCK_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_BUILD)/floorplan/lastovo.def $(WRITE_DEF)
	touch $@

# Slice sites
$(FLOW_BUILD)/slices/done: $(FLOW_BUILD)/slices/inputs.sha
	@echo "flow: slice sites"
	$(PYTHON_EXE) flow/slices.py --def $(FLOW_BUILD)/floorplan/lastovo.def --config flow/config.mk \
	  --outline $(FLOW_BUILD)/floorplan/outline.json --platform $(PLATFORM_DIR) --out $(FLOW_BUILD)/slices
	touch $@

# Placement, scan stitching and detailed placement
$(FLOW_BUILD)/place/done: $(FLOW_BUILD)/place/inputs.sha
	@echo "flow: placement"
	$(STOCK_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/place/lastovo.def $(WRITE_DEF)
	touch $@

# Placed timing and congestion
report: $(FLOW_BUILD)/place/done
	PLACE_REPORT_DIR=$(FLOW_BUILD)/place/reports $(STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place

# Layout picture
# The viewer needs a wide picture to draw the cells; it is then scaled down.
picture: $(FLOW_BUILD)/place/done
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/place/lastovo.def \
	  LAYOUT_IMAGE=$(FLOW_BUILD)/place/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEWER) -no_init -exit flow/layout_image.tcl
	convert $(FLOW_BUILD)/place/layout.png -resize 1000x -colors 24 $(LAYOUT_IMAGE)

# Floorplan, scan and slice checks
check: $(FLOW_BUILD)/place/done
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(FLOW_BUILD)/place/lastovo.def \
	  --floorplan-def $(FLOW_BUILD)/floorplan/lastovo.def --config flow/config.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	$(PYTHON_EXE) scripts/check_slices.py --def $(FLOW_BUILD)/place/lastovo.def \
	  --sites $(FLOW_BUILD)/slices/sites.csv --platform $(PLATFORM_DIR)

flow-clean:
	rm -rf $(FLOW_BUILD)/netlist $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/slices $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

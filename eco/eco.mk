# Release 1.1 ECO

ECO_BUILD ?= $(CURDIR)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/lastovo/base
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEWS_RUN ?= r12
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests model scripts design.json
ECO_SETUP_MARGIN ?= 60
ECO_HOLD_FLOOR ?= 5
ECO_SLEW_MARGIN ?= 20
ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Stock flow on the ECO's own build folder
ECO_STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(ECO_FLOW) \
  SYNTH_NETLIST_FILES=$(ECO_SYNTH)/lastovo.v SDC_FILE=$(abspath $(SDC)) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE) PNR_HOLD_ARGS="$(PNR_HOLD_ARGS)"

.PHONY: eco-source eco-synth eco-layout eco-final eco-views eco-bench eco-bench-lanes8 eco-ci eco-function-signoff \
  eco-own-checks eco-check-final eco-signoff eco-all

eco-source: $(ECO_SRC)/done
eco-synth: $(ECO_SYNTH)/lastovo.v
eco-layout: $(ECO_FLOW)/layout/done
eco-final: $(ECO_FLOW)/final/done
eco-all: eco-final

# Stamp the content of a step's inputs
# The stamp changes only with that content, so a step reruns for new content and never for a date.
define eco_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: $(@D) inputs changed"; fi
endef

# Copy the frozen sources and apply the patches
# The patches are applied without fuzz, so one that no longer fits its context stops the build.
ECO_SOURCE_FILES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

$(ECO_BUILD)/source.sha: FORCE
	$(call eco_stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES) eco/eco.mk,"patches=$(ECO_PATCHES)")

$(ECO_SRC)/done: $(ECO_BUILD)/source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch \
	    || { echo "eco: $$patch does not apply cleanly to the frozen sources"; exit 1; }; \
	done
	$(PYTHON) eco/design.py --source $(ECO_SRC) --root $(CURDIR) --out $(ECO_BUILD)/design.json
	touch $@

# Synthesize the patched RTL with the frozen synthesis script
$(eval $(call synth_copy,eco,$(ECO_SYNTH),$(ECO_SRC),$(SYNTH_SDC)))

# Find the cones that the change adds or alters
$(ECO_FLOW)/cones/inputs.sha: $(ECO_SYNTH)/lastovo.v $(SYNTH_DIR)/$(DESIGN_TOP).v FORCE
	$(call eco_stamp,$(ECO_SYNTH)/lastovo.v $(SYNTH_DIR)/$(DESIGN_TOP).v eco/registers.txt flow/eco_cones.py $(ECO_LEF),)

$(ECO_FLOW)/cones/cones.tcl: $(ECO_FLOW)/cones/inputs.sha
	$(PYTHON) flow/eco_cones.py --netlist $(ECO_SYNTH)/lastovo.v --start-netlist $(SYNTH_DIR)/$(DESIGN_TOP).v \
	  --registers eco/registers.txt --lef $(ECO_LEF) --out $@

# Bring the cones into the routed 1.0 database, place, repair and route them
INPUTS_eco_layout = $(FLOW_BUILD)/final/lastovo.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
  $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/3_macro_inputs.txt $(ECO_FLOW)/cones/cones.tcl $(SDC) \
  flow/config.mk flow/eco_functional.tcl

$(ECO_FLOW)/layout/inputs.sha: $(FLOW_BUILD)/final/done $(ECO_FLOW)/cones/cones.tcl FORCE
	$(call eco_stamp,$(INPUTS_eco_layout),"$(FLOW_SETTINGS)" "$(PNR_HOLD_ARGS)" "setup=$(ECO_SETUP_MARGIN)" \
	  "hold=$(ECO_HOLD_FLOOR)" "slew=$(ECO_SLEW_MARGIN)")

$(ECO_FLOW)/layout/done: $(ECO_FLOW)/layout/inputs.sha
	@echo "eco: functional change on the routed 1.0 database"
	rm -rf $(ECO_RESULTS) $(ECO_FLOW)/final
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_BUILD)/final/lastovo.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/5_0_eco_start.spef
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/3_macro_inputs.txt $(ECO_RESULTS)/
	ECO_CONES=$(ECO_FLOW)/cones/cones.tcl ECO_REPORT_DIR=$(ECO_FLOW)/layout/reports \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  $(ECO_STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_2_eco_functional
	ODB_FILE=$(ECO_RESULTS)/5_2_route.odb DEF_FILE=$(ECO_FLOW)/layout/lastovo.def $(WRITE_DEF)
	touch $@

# Fill, final database and DEF, extracted timing at both corners, GDS
INPUTS_eco_final = $(ECO_RESULTS)/5_2_route.odb flow/config.mk flow/layer_rc.tcl flow/report_final.tcl \
  flow/clock_report.tcl

$(ECO_FLOW)/final/inputs.sha: $(ECO_FLOW)/layout/done FORCE
	$(call eco_stamp,$(INPUTS_eco_final),"$(FLOW_SETTINGS)")

$(ECO_FLOW)/final/done: $(ECO_FLOW)/final/inputs.sha
	@echo "eco: fill, final report and GDS"
	$(ECO_STOCK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FLOW)/final/lastovo.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/final/lastovo.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final/lastovo.gds
	FINAL_REPORT_DIR=$(ECO_FLOW)/final/reports $(ECO_STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl \
	  RUN_LOG_NAME_STEM=6_report_corners
	mkdir -p $(ECO_FLOW)/slices
	cp $(FLOW_BUILD)/slices/slices.tcl $(FLOW_BUILD)/slices/sites.csv $(ECO_FLOW)/slices/
	touch $@

# Hand-off views of release 1.1
# The views rules of the frozen flow run on the ECO's folders. Its final database is taken as
# made (-o), so that the frozen flow's own stages never run on the ECO's folder.
# The abstract must equal release 1.0's below its header line, which names the layout run.
eco-views: $(ECO_FLOW)/final/done
	$(MAKE) --no-print-directory -o $(ECO_FLOW)/final/done views FLOW_BUILD=$(ECO_FLOW) \
	  VIEWS_DIR=$(ECO_VIEWS) VIEWS_WORK=$(ECO_BUILD)/views_work VIEWS_RUN=$(ECO_VIEWS_RUN)
	@tail -n +2 views/lastovo.lef > $(ECO_BUILD)/abstract_1_0.lef
	@tail -n +2 $(ECO_VIEWS)/lastovo.lef > $(ECO_BUILD)/abstract_1_1.lef
	@if cmp $(ECO_BUILD)/abstract_1_0.lef $(ECO_BUILD)/abstract_1_1.lef; then \
	  echo "eco: the abstract equals release 1.0's below the header"; \
	else \
	  echo "eco: the abstract differs from release 1.0's"; exit 1; \
	fi

# Benches of the patched copy
eco-bench: $(ECO_SRC)/done
	cd $(ECO_SRC) && $(PYTHON) scripts/run_bench.py --jobs 4

eco-bench-lanes8: $(ECO_SRC)/done
	cd $(ECO_SRC) && $(PYTHON) scripts/run_bench.py --jobs 4 --lanes 8

# Sign-off of the patched sources in CI: lock, design and bench
eco-ci: $(ECO_SRC)/done
	$(SIGNOFF) run signoff/lastovo_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/eco

# Sign-off of the patched sources: lock, design, bench, coverage and mutants
eco-function-signoff: $(ECO_SRC)/done
	$(SIGNOFF) run signoff/lastovo_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/eco_function

# The project's own checks on the ECO's layout, run from the patched copy
ECO_CHECK_ENV = FOUR_STATE_SIM="$(FOUR_STATE_SIM)" PNR_EXE="$(PNR_EXE)"

eco-check-final: $(ECO_FLOW)/final/done
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FLOW)/final/lastovo.def \
	  --floorplan-def $(FLOW_BUILD)/floorplan/lastovo.def --config flow/config.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_slices.py --def $(ECO_FLOW)/final/lastovo.def \
	  --sites $(ECO_FLOW)/slices/sites.csv --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_vt.py --def $(ECO_FLOW)/final/lastovo.def

# Write the netlist of the final layout as the frozen checks do
$(ECO_FLOW)/final/lastovo_checks.v: $(ECO_FLOW)/final/done
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" LAYOUT_DEF=$(ECO_FLOW)/final/lastovo.def \
	NETLIST_FILE=$@.partial $(PNR_EXE) -no_init -exit tests/scan_shift/write_netlist.tcl \
	  > $(ECO_FLOW)/final/lastovo_checks.log 2>&1 || { tail -5 $(ECO_FLOW)/final/lastovo_checks.log; exit 1; }
	mv $@.partial $@

eco-own-checks: $(ECO_FLOW)/final/lastovo_checks.v $(ECO_SRC)/done
	status=0; \
	$(MAKE) --no-print-directory eco-check-final || status=1; \
	(cd $(ECO_SRC) && $(ECO_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
	  --netlist $(ECO_FLOW)/final/lastovo_checks.v) || status=1; \
	(cd $(ECO_SRC) && $(ECO_CHECK_ENV) $(PYTHON) scripts/reset_x.py --platform $(PLATFORM_DIR) \
	  --netlist $(ECO_FLOW)/final/lastovo_checks.v) || status=1; \
	exit $$status

# Whole sign-off of the ECO and the project's own checks on its layout
eco-signoff: eco-views $(ECO_SRC)/done
	status=0; \
	$(SIGNOFF) run signoff/lastovo_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Release 2.0, the compact derivative: release 1.4's function at 1.0 GHz in a smaller outline

COMPACT_BUILD ?= $(CURDIR)/build/compact
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_PATCHES = $(sort $(wildcard compact/*.patch))
COMPACT_SYNTH = $(COMPACT_BUILD)/synth
COMPACT_FLOW = $(COMPACT_BUILD)/flow
COMPACT_VIEWS = $(COMPACT_BUILD)/views
COMPACT_VIEWS_RUN ?= r39
COMPACT_CONFIG = flow/config_compact.mk
COMPACT_CONFIGS = $(COMPACT_CONFIG) $(SPARES_CONFIG) $(GRADE_CONFIG) flow/config.mk
COMPACT_SDC = constraints/lastovo_func.sdc
COMPACT_SHIFT_SDC = constraints/lastovo_shift.sdc
COMPACT_CLOCK_NS = 1.0

# The stream corner, below the channel memory at the south-east, where the core reset
# synchronizer stands
COMPACT_STREAM_CORNER = 265.0 0 300.78 33.1

.PHONY: compact-source compact-design compact-synth compact-equiv compact-floorplan compact-place compact-cts compact-groute \
  compact-droute compact-final compact-report compact-check compact-check-final compact-own-checks \
  compact-early compact-views compact-signoff compact-release compact-picture compact-ci compact-bench \
  compact-function-signoff

compact-source: $(COMPACT_SRC)/done
compact-design: $(COMPACT_BUILD)/design.json
compact-synth: $(COMPACT_SYNTH)/lastovo.v

# Copy release 1.4's patched sources and apply the release 2.0 patches
# Release 1.4's stamp stands for the content of its copy, and the patches apply without fuzz.
$(COMPACT_BUILD)/source.sha: $(METAL_SRC)/done FORCE
	$(call metal_stamp,$(METAL_BUILD)/source.sha $(COMPACT_PATCHES) compact/compact.mk,"patches=$(COMPACT_PATCHES)")

$(COMPACT_SRC)/done: $(COMPACT_BUILD)/source.sha
	@test -n "$(COMPACT_PATCHES)" || { echo "compact: no patch in compact/"; exit 1; }
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	tar -cf - -C $(METAL_SRC) --exclude=__pycache__ --exclude=.pytest_cache --exclude=build $(ECO_COPIED) \
	  | tar -xf - -C $(COMPACT_SRC)
	@for patch in $(COMPACT_PATCHES); do \
	  echo "compact: applying $$patch"; \
	  patch -d $(COMPACT_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch \
	    || { echo "compact: $$patch does not apply cleanly to release 1.4's sources"; exit 1; }; \
	done
	touch $@

# Describe release 2.0's patched copy at 1.0 ns with release 1.0's constraints
$(COMPACT_BUILD)/design.json: $(COMPACT_SRC)/done eco/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/design.py --source $(COMPACT_SRC) --root $(CURDIR) --out $@ --clock clk=$(COMPACT_CLOCK_NS) \
	  --flow-config $(COMPACT_CONFIG) --sdc $(COMPACT_SDC)

# Synthesize release 2.0's patched RTL at 1.0 ns
$(eval $(call synth_copy,compact,$(COMPACT_SYNTH),$(COMPACT_SRC),$(COMPACT_SDC)))

# Check the netlist against the patched RTL, with the scan ports held or left out
COMPACT_EQUIV_INPUTS = $(COMPACT_SYNTH)/lastovo.v $(COMPACT_SYNTH)/libraries.txt $(COMPACT_BUILD)/design.json \
  $(COMPACT_SRC)/rtl/*.sv tools/equiv.py tools/equiv_job.yaml

$(COMPACT_SYNTH)/equiv.sha: $(COMPACT_SYNTH)/lastovo.v $(COMPACT_BUILD)/design.json FORCE
	$(call synth_copy_stamp,$(COMPACT_EQUIV_INPUTS),"$(SYNTH_VERSION)" "$(EQUIV_VERSION)" "$(EQUIV_RUN)" "LANES=$(LANES)",compact)

$(COMPACT_SYNTH)/equiv.pass: $(COMPACT_SYNTH)/equiv.sha
	rm -f $@
	$(EQUIV_RUN) --design $(COMPACT_BUILD)/design.json --netlist $(COMPACT_SYNTH)/lastovo.v \
	  --libraries $(COMPACT_SYNTH)/libraries.txt --stages $(COMPACT_SYNTH)/stages --out $(COMPACT_SYNTH)/equiv \
	  --parameter LANES=$(LANES) --drop-output scan_out --hold scan_en=0
	touch $@

compact-equiv: $(COMPACT_SYNTH)/equiv.pass

# Record the global placement's arguments
# GLOBAL_PLACEMENT_ARGS="-random_seed N" on the command line selects another placement seed, and
# the record makes the layout run again for it.
$(COMPACT_BUILD)/placement.txt: FORCE
	@mkdir -p $(@D)
	@echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact: placement arguments changed"; fi

# Layout by release 1.3's flow, on the derivative's folders and settings
COMPACT_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_FLOW) NETLIST=$(COMPACT_SYNTH)/lastovo.v \
  SPARES_MACRO_VIEWS=$(SPARES_MACRO_VIEWS) SDC=$(CURDIR)/$(COMPACT_SDC) FLOW_CONFIG=$(COMPACT_CONFIG) \
  FLOW_CONFIGS="$(COMPACT_CONFIGS)" PNR_TREE_SETUP_ARGS="$(PNR_COMPACT_TREE_SETUP_ARGS)" \
  EXTRA_INPUTS_place="flow/grade_place.tcl flow/grade_gp_post.tcl flow/sync_place.tcl flow/spares_gp_post.tcl \
  flow/spares.tcl $(COMPACT_BUILD)/placement.txt $(SPARES_MACRO_LIBS)" EXTRA_INPUTS_cts=flow/spares_cts_post.tcl

COMPACT_LAYOUT_INPUTS = $(COMPACT_SYNTH)/lastovo.v $(COMPACT_BUILD)/placement.txt $(SPARES_MACRO_LIBS)

compact-floorplan compact-cts compact-groute compact-droute: compact-%: $(COMPACT_LAYOUT_INPUTS)
	$(COMPACT_FLOW_MAKE) $*

# Lay out through placement or to GDS, and list the spare cells of that layout
compact-place compact-final: compact-%: $(COMPACT_LAYOUT_INPUTS)
	$(COMPACT_FLOW_MAKE) $*
	$(PYTHON) scripts/check_spares.py --def $(COMPACT_FLOW)/$*/lastovo.def --platform $(PLATFORM_DIR) \
	  --bound $(SPARES_BOUND) --csv $(COMPACT_FLOW)/$*/spares.csv

# Placed timing and congestion
compact-report: compact-place
	$(COMPACT_FLOW_MAKE) report

# Floorplan, scan, slice, synchronizer and spare checks on a layout
define compact_layout_checks
	$(PYTHON) scripts/check_floorplan.py --def $(1) --floorplan-def $(COMPACT_FLOW)/floorplan/lastovo.def \
	  --config $(COMPACT_CONFIG) --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares 'spare_*'
	$(PYTHON) scripts/check_slices.py --def $(1) --sites $(COMPACT_FLOW)/slices/sites.csv --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_syncs.py --def $(1) --platform $(PLATFORM_DIR) --corner $(COMPACT_STREAM_CORNER)
	$(PYTHON) scripts/check_spares.py --def $(1) --platform $(PLATFORM_DIR) --bound $(SPARES_BOUND)
endef

compact-check: compact-place
	$(call compact_layout_checks,$(COMPACT_FLOW)/place/lastovo.def)

compact-check-final: compact-final
	$(call compact_layout_checks,$(COMPACT_FLOW)/final/lastovo.def)
	$(PYTHON) scripts/check_vt.py --def $(COMPACT_FLOW)/final/lastovo.def
	CHECK_ODB=$(COMPACT_FLOW)/final/lastovo.odb CHECK_SPARES='spare_*' $(PNR_EXE) -no_init -exit flow/check_dont_touch.tcl \
	  > $(COMPACT_FLOW)/final/dont_touch.log 2>&1 || { tail -3 $(COMPACT_FLOW)/final/dont_touch.log; exit 1; }
	@grep "^PASS dont_touch" $(COMPACT_FLOW)/final/dont_touch.log

# Write the netlist of the final layout as the frozen checks do
$(COMPACT_FLOW)/final/lastovo_checks.v: $(COMPACT_FLOW)/final/done
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" LAYOUT_DEF=$(COMPACT_FLOW)/final/lastovo.def \
	NETLIST_FILE=$@.partial $(PNR_EXE) -no_init -exit tests/scan_shift/write_netlist.tcl \
	  > $(COMPACT_FLOW)/final/lastovo_checks.log 2>&1 || { tail -5 $(COMPACT_FLOW)/final/lastovo_checks.log; exit 1; }
	mv $@.partial $@

# The project's own checks on the layout, the scan, reset and iteration-time ones from release 2.0's
# patched copy. The workload run of the bench at 1.0 ns fails if the iteration time is over 1,152 cycles.
COMPACT_CHECK_ENV = $(ECO_CHECK_ENV) CHECKS_BUILD=$(COMPACT_SRC)/build/checks_compact

compact-own-checks: $(COMPACT_FLOW)/final/lastovo_checks.v $(COMPACT_SRC)/done
	status=0; \
	$(MAKE) --no-print-directory compact-check-final || status=1; \
	$(MAKE) --no-print-directory compact-equiv || status=1; \
	(cd $(COMPACT_SRC) && $(COMPACT_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
	  --netlist $(COMPACT_FLOW)/final/lastovo_checks.v --spares 'spare_*') || status=1; \
	(cd $(COMPACT_SRC) && $(COMPACT_CHECK_ENV) $(PYTHON) scripts/reset_x.py --platform $(PLATFORM_DIR) \
	  --netlist $(COMPACT_FLOW)/final/lastovo_checks.v) || status=1; \
	$(MAKE) --no-print-directory compact-bench || status=1; \
	exit $$status

# Workload run of release 2.0's bench at the derivative's period, with its iteration time
compact-bench: $(COMPACT_SRC)/done
	cd $(COMPACT_SRC) && $(PYTHON) scripts/run_bench.py --jobs 2 --folder compact --period $(COMPACT_CLOCK_NS) \
	  --only workload
	@grep -h "^FIGURE iteration_cycles" $(COMPACT_SRC)/build/tb/compact/run.test=workload*.log

# Constraints and taps of the placed design
compact-early: compact-place compact-design
	$(SIGNOFF) run signoff/lastovo_compact.toml --early $(COMPACT_FLOW)/place/lastovo.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/compact_early

# Hand-off views, with the derivative's own abstract
# Their headers name the layout run, which COMPACT_VIEWS_RUN gives. The models carry sign-off's
# derates in their delay arcs, as release 1.3's do.
compact-views: $(COMPACT_LAYOUT_INPUTS)
	@test -n "$(COMPACT_VIEWS_RUN)" || { echo "compact: COMPACT_VIEWS_RUN must name the layout run of the views"; exit 1; }
	$(COMPACT_FLOW_MAKE) views VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_WORK=$(COMPACT_BUILD)/views_work \
	  VIEWS_RUN=$(COMPACT_VIEWS_RUN) VIEWS_FUNC_SDC=$(COMPACT_SDC) VIEWS_SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
	  VIEWS_DERATE="$(SPARES_VIEWS_DERATE)"

# Whole sign-off of release 2.0 and the project's own checks on its layout
compact-signoff: final compact-final compact-views compact-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

# Release 2.0: the sign-off run with the release bars, its own checks and views
compact-release: final compact-final compact-views compact-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_compact.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-views || status=1; \
	exit $$status

# Picture of the layout by unit and slice, with the spare clusters marked
COMPACT_PICTURE ?= $(CURDIR)/doc/layout_2_0.png
COMPACT_PICTURE_TITLE ?= release 2.0, the compact derivative, run $(COMPACT_VIEWS_RUN)

compact-picture: compact-final
	$(PYTHON_EXE) scripts/layout_picture.py --def $(COMPACT_FLOW)/final/lastovo.def --platform $(PLATFORM_DIR) \
	  --out $(COMPACT_FLOW)/final/layout_units.png --title "$(COMPACT_PICTURE_TITLE)"
	convert $(COMPACT_FLOW)/final/layout_units.png -resize 1000x +dither -remap $(COMPACT_FLOW)/final/layout_units.png \
	  -colors 64 -set comment "Written by scripts/layout_picture.py" -define png:exclude-chunks=date,time \
	  $(COMPACT_PICTURE)

# Sign-off of the patched sources: lock, design and bench
compact-function-signoff: compact-design
	$(SIGNOFF) run signoff/lastovo_compact.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/compact_function

# Continuous integration of the derivative: its bench, layout through placement, its checks, the
# early sign-off and the equivalence proof
compact-ci: compact-function-signoff compact-check compact-early compact-equiv

# Pin-escape count of the pin channels, and the band's and channels' densities estimated from the
# netlist before placement and measured on the placed layout
COMPACT_BUDGET = $(COMPACT_BUILD)/budget
COMPACT_BUDGET_RUN = $(PYTHON) scripts/floorplan_budget.py --platform $(PLATFORM_DIR) --pdn flow/pdn.tcl \
  --config $(COMPACT_CONFIG) --outline $(COMPACT_FLOW)/floorplan/outline.json

.PHONY: compact-budget compact-congestion

compact-budget: compact-place
	@mkdir -p $(COMPACT_BUDGET)
	$(COMPACT_BUDGET_RUN) --def $(COMPACT_FLOW)/floorplan/lastovo.def > $(COMPACT_BUDGET)/channels.txt
	$(COMPACT_BUDGET_RUN) --estimate --def $(COMPACT_FLOW)/floorplan/lastovo.def --netlist $(COMPACT_SYNTH)/lastovo.v \
	  --sites $(COMPACT_FLOW)/slices/sites.csv > $(COMPACT_BUDGET)/estimate.txt
	$(COMPACT_BUDGET_RUN) --density --def $(COMPACT_FLOW)/place/lastovo.def \
	  --sites $(COMPACT_FLOW)/slices/sites.csv > $(COMPACT_BUDGET)/density.txt
	@grep -h "escape:" $(COMPACT_BUDGET)/channels.txt
	@echo "compact: channel, estimate and density tables in $(COMPACT_BUDGET)"

# Congestion map of the global route
COMPACT_CONGESTION_PICTURE ?= $(CURDIR)/doc/congestion_2_0.png

compact-congestion: compact-groute
	$(PYTHON_EXE) scripts/congestion_map.py --guide $(COMPACT_FLOW)/results/asap7/lastovo/base/route.guide \
	  --def $(COMPACT_FLOW)/groute/lastovo.def --config $(COMPACT_CONFIG) --platform $(PLATFORM_DIR) \
	  --png $(COMPACT_FLOW)/groute/congestion.png --title "release 2.0, global route" \
	  > $(COMPACT_FLOW)/groute/congestion.txt
	@tail -n 12 $(COMPACT_FLOW)/groute/congestion.txt
	convert $(COMPACT_FLOW)/groute/congestion.png -resize 900x -colors 32 -set comment "Written by scripts/congestion_map.py" \
	  -define png:exclude-chunks=date,time $(COMPACT_CONGESTION_PICTURE)

# Release 1.3, the 1,200 MHz grade with spare cells

SPARES_BUILD ?= $(CURDIR)/build/spares
SPARES_FLOW = $(SPARES_BUILD)/flow
SPARES_VIEWS = $(SPARES_BUILD)/views
SPARES_VIEWS_RUN ?= r26
SPARES_CONFIG = flow/config_spares.mk
SPARES_BOUND ?= 20

# The timing models carry sign-off's late and early derates in their delay arcs
SPARES_VIEWS_DERATE = 1.05 0.95

# Mark the SRAM views as macros
# The kit's SRAM Liberty has no is_macro_cell attribute, so the router's sessions
# counted the SRAM clock pins among the registers when the constraints chose the
# port budgets' reference, and at one seed chose an SRAM's early clock (run r25).
SPARES_MACRO_VIEWS = $(SPARES_BUILD)/macro_views

$(SPARES_MACRO_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^cell($*) {$$/&\n    is_macro_cell : true;/' $< > $@.new
	@test "$$(grep -c 'is_macro_cell : true' $@.new)" = 1 || { echo "spares: no cell($*) group in $<"; exit 1; }
	mv $@.new $@

SPARES_MACRO_LIBS = $(foreach macro,$(DESIGN_MACROS),$(SPARES_MACRO_VIEWS)/$(macro).lib)

# Layout of the grade's netlist with spare clusters, by the frozen flow's rules on its own folders
SPARES_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SPARES_FLOW) NETLIST=$(GRADE_SYNTH)/lastovo.v \
  SPARES_MACRO_VIEWS=$(SPARES_MACRO_VIEWS) \
  SDC=$(CURDIR)/$(GRADE_SDC) FLOW_CONFIG=$(SPARES_CONFIG) FLOW_CONFIGS="$(SPARES_CONFIG) $(GRADE_CONFIG) flow/config.mk" \
  EXTRA_INPUTS_place="flow/grade_place.tcl flow/grade_gp_post.tcl flow/sync_place.tcl flow/spares_gp_post.tcl \
  flow/spares.tcl $(SPARES_BUILD)/placement.txt $(SPARES_MACRO_LIBS)" EXTRA_INPUTS_cts=flow/spares_cts_post.tcl

.PHONY: spares-floorplan spares-place spares-cts spares-groute spares-droute spares-final spares-check \
  spares-check-final spares-own-checks spares-early spares-views spares-signoff

# Record the global placement's arguments
# GLOBAL_PLACEMENT_ARGS="-random_seed N" on the command line selects another
# placement seed, and the record makes the layout run again for it.
$(SPARES_BUILD)/placement.txt: FORCE
	@mkdir -p $(@D)
	@echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "spares: placement arguments changed"; fi

# Lay out up to a stage
spares-floorplan spares-cts spares-groute spares-droute: spares-%: $(GRADE_SYNTH)/lastovo.v $(SPARES_BUILD)/placement.txt \
  $(SPARES_MACRO_LIBS)
	$(SPARES_FLOW_MAKE) $*

# Lay out through placement or to GDS, and list the spare cells of that layout
spares-place spares-final: spares-%: $(GRADE_SYNTH)/lastovo.v $(SPARES_BUILD)/placement.txt $(SPARES_MACRO_LIBS)
	$(SPARES_FLOW_MAKE) $*
	$(PYTHON) scripts/check_spares.py --def $(SPARES_FLOW)/$*/lastovo.def --platform $(PLATFORM_DIR) \
	  --bound $(SPARES_BOUND) --csv $(SPARES_FLOW)/$*/spares.csv

# Floorplan, scan, slice, synchronizer and spare checks on a layout
# The spare flip-flops must stay off the scan chains and off the enable tree.
define spares_layout_checks
	$(PYTHON) scripts/check_floorplan.py --def $(1) --floorplan-def $(SPARES_FLOW)/floorplan/lastovo.def \
	  --config $(SPARES_CONFIG) --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares 'spare_*'
	$(PYTHON) scripts/check_slices.py --def $(1) --sites $(SPARES_FLOW)/slices/sites.csv --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_syncs.py --def $(1) --platform $(PLATFORM_DIR) --corner $(GRADE_STREAM_CORNER)
	$(PYTHON) scripts/check_spares.py --def $(1) --platform $(PLATFORM_DIR) --bound $(SPARES_BOUND)
endef

spares-check: spares-place
	$(call spares_layout_checks,$(SPARES_FLOW)/place/lastovo.def)

spares-check-final: spares-final
	$(call spares_layout_checks,$(SPARES_FLOW)/final/lastovo.def)
	$(PYTHON) scripts/check_vt.py --def $(SPARES_FLOW)/final/lastovo.def
	CHECK_ODB=$(SPARES_FLOW)/final/lastovo.odb CHECK_SPARES='spare_*' $(PNR_EXE) -no_init -exit flow/check_dont_touch.tcl \
	  > $(SPARES_FLOW)/final/dont_touch.log 2>&1 || { tail -3 $(SPARES_FLOW)/final/dont_touch.log; exit 1; }
	@grep "^PASS dont_touch" $(SPARES_FLOW)/final/dont_touch.log

# Write the netlist of the final layout as the frozen checks do
$(SPARES_FLOW)/final/lastovo_checks.v: $(SPARES_FLOW)/final/done
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" LAYOUT_DEF=$(SPARES_FLOW)/final/lastovo.def \
	NETLIST_FILE=$@.partial $(PNR_EXE) -no_init -exit tests/scan_shift/write_netlist.tcl \
	  > $(SPARES_FLOW)/final/lastovo_checks.log 2>&1 || { tail -5 $(SPARES_FLOW)/final/lastovo_checks.log; exit 1; }
	mv $@.partial $@

# The project's own checks on the layout, the scan and reset ones from the patched copy
# The spare flip-flops are left out of the chains' count, and fail the check if a chain takes one.
SPARES_CHECK_ENV = $(ECO_CHECK_ENV) CHECKS_BUILD=$(ECO_SRC)/build/checks_spares

spares-own-checks: $(SPARES_FLOW)/final/lastovo_checks.v $(ECO_SRC)/done
	status=0; \
	$(MAKE) --no-print-directory spares-check-final || status=1; \
	(cd $(ECO_SRC) && $(SPARES_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
	  --netlist $(SPARES_FLOW)/final/lastovo_checks.v --spares 'spare_*') || status=1; \
	(cd $(ECO_SRC) && $(SPARES_CHECK_ENV) $(PYTHON) scripts/reset_x.py --platform $(PLATFORM_DIR) \
	  --netlist $(SPARES_FLOW)/final/lastovo_checks.v) || status=1; \
	exit $$status

# Constraints and taps of the placed design
spares-early: spares-place grade-design
	$(SIGNOFF) run signoff/lastovo_spares.toml --early $(SPARES_FLOW)/place/lastovo.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/spares_early

# Hand-off views, with the abstract held equal to release 1.0's below its header line
# Their headers name the layout run, which SPARES_VIEWS_RUN gives.
spares-views: $(GRADE_SYNTH)/lastovo.v $(SPARES_BUILD)/placement.txt $(SPARES_MACRO_LIBS)
	@test -n "$(SPARES_VIEWS_RUN)" || { echo "spares: SPARES_VIEWS_RUN must name the layout run of the views"; exit 1; }
	$(SPARES_FLOW_MAKE) views VIEWS_DIR=$(SPARES_VIEWS) VIEWS_WORK=$(SPARES_BUILD)/views_work \
	  VIEWS_RUN=$(SPARES_VIEWS_RUN) VIEWS_FUNC_SDC=$(GRADE_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	  VIEWS_DERATE="$(SPARES_VIEWS_DERATE)"
	@tail -n +2 views/lastovo.lef > $(SPARES_BUILD)/abstract_1_0.lef
	@tail -n +2 $(SPARES_VIEWS)/lastovo.lef > $(SPARES_BUILD)/abstract_1_3.lef
	@if cmp $(SPARES_BUILD)/abstract_1_0.lef $(SPARES_BUILD)/abstract_1_3.lef; then \
	  echo "spares: the abstract equals release 1.0's below the header"; \
	else \
	  echo "spares: the abstract differs from release 1.0's"; exit 1; \
	fi

# Whole sign-off of release 1.3 and the project's own checks on its layout
spares-signoff: final spares-final spares-views grade-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	exit $$status

# Picture of the layout by unit and slice, with the spare clusters marked
SPARES_PICTURE ?= $(CURDIR)/doc/layout_1_3.png
SPARES_PICTURE_TITLE ?= release 1.3 with spare cells, run $(SPARES_VIEWS_RUN)

.PHONY: spares-picture

spares-picture: spares-final
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SPARES_FLOW)/final/lastovo.def --platform $(PLATFORM_DIR) \
	  --out $(SPARES_FLOW)/final/layout_units.png --title "$(SPARES_PICTURE_TITLE)"
	convert $(SPARES_FLOW)/final/layout_units.png -resize 1000x +dither -remap $(SPARES_FLOW)/final/layout_units.png \
	  -colors 64 -set comment "Written by scripts/layout_picture.py" -define png:exclude-chunks=date,time \
	  $(SPARES_PICTURE)

# Release 1.3: the sign-off run with the release bars, its own checks and views
.PHONY: spares-release

spares-release: final spares-final spares-views grade-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_spares.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory spares-views || status=1; \
	exit $$status

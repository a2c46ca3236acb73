# 1,200 MHz grade

GRADE_BUILD ?= $(CURDIR)/build/grade
GRADE_SYNTH = $(GRADE_BUILD)/synth
GRADE_FLOW = $(GRADE_BUILD)/flow
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_VIEWS_RUN ?= r22
GRADE_CONFIG = flow/config_1200.mk
GRADE_SDC = constraints/lastovo_1200_func.sdc
GRADE_SHIFT_SDC = constraints/lastovo_1200_shift.sdc
GRADE_CLOCK_NS = 0.833

# Layout of the grade by the frozen flow's rules, on the grade's folders and settings
GRADE_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) NETLIST=$(GRADE_SYNTH)/lastovo.v \
  SDC=$(CURDIR)/$(GRADE_SDC) FLOW_CONFIG=$(GRADE_CONFIG) FLOW_CONFIGS="$(GRADE_CONFIG) flow/config.mk" \
  EXTRA_INPUTS_place="flow/grade_place.tcl flow/grade_gp_post.tcl flow/sync_place.tcl"

.PHONY: grade-design grade-synth grade-equiv grade-floorplan grade-place grade-cts grade-groute grade-final \
  grade-report grade-views grade-early grade-check grade-check-final grade-own-checks grade-signoff grade-release \
  grade-ci grade-function-signoff grade-all

grade-design: $(GRADE_BUILD)/design.json
grade-synth: $(GRADE_SYNTH)/lastovo.v
grade-all: grade-final

# Stamp the content of a step's inputs
define grade_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade: $(@D) inputs changed"; fi
endef

# Describe the patched copy at the grade's clock and constraints
$(GRADE_BUILD)/design.json: $(ECO_SRC)/done eco/design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/design.py --source $(ECO_SRC) --root $(CURDIR) --out $@ --clock clk=$(GRADE_CLOCK_NS) \
	  --flow-config $(GRADE_CONFIG) --sdc $(GRADE_SDC)

# Synthesize the patched RTL at the grade's period
$(eval $(call synth_copy,grade,$(GRADE_SYNTH),$(ECO_SRC),$(GRADE_SDC)))

# Lay out the grade up to a stage
grade-floorplan grade-place grade-cts grade-groute grade-droute grade-final: grade-%: $(GRADE_SYNTH)/lastovo.v
	$(GRADE_FLOW_MAKE) $*

# Placed timing and congestion of the grade
grade-report: grade-place
	$(GRADE_FLOW_MAKE) report

# Hand-off views of the grade
# The abstract must equal release 1.0's below its header line, which names the layout run.
grade-views: $(GRADE_SYNTH)/lastovo.v
	$(GRADE_FLOW_MAKE) views VIEWS_DIR=$(GRADE_VIEWS) VIEWS_WORK=$(GRADE_BUILD)/views_work \
	  VIEWS_RUN=$(GRADE_VIEWS_RUN) VIEWS_FUNC_SDC=$(GRADE_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC)
	@tail -n +2 views/lastovo.lef > $(GRADE_BUILD)/abstract_1_0.lef
	@tail -n +2 $(GRADE_VIEWS)/lastovo.lef > $(GRADE_BUILD)/abstract_1_2.lef
	@if cmp $(GRADE_BUILD)/abstract_1_0.lef $(GRADE_BUILD)/abstract_1_2.lef; then \
	  echo "grade: the abstract equals release 1.0's below the header"; \
	else \
	  echo "grade: the abstract differs from release 1.0's"; exit 1; \
	fi

# Check the grade's netlist against the patched RTL, with the scan ports held or left out
GRADE_EQUIV_INPUTS = $(GRADE_SYNTH)/lastovo.v $(GRADE_SYNTH)/libraries.txt $(GRADE_BUILD)/design.json \
  $(ECO_SRC)/rtl/*.sv tools/equiv.py tools/equiv_job.yaml

$(GRADE_SYNTH)/equiv.sha: $(GRADE_SYNTH)/lastovo.v $(GRADE_BUILD)/design.json FORCE
	$(call grade_stamp,$(GRADE_EQUIV_INPUTS),"$(SYNTH_VERSION)" "$(EQUIV_VERSION)" "$(EQUIV_RUN)" "LANES=$(LANES)")

$(GRADE_SYNTH)/equiv.pass: $(GRADE_SYNTH)/equiv.sha
	rm -f $@
	$(EQUIV_RUN) --design $(GRADE_BUILD)/design.json --netlist $(GRADE_SYNTH)/lastovo.v \
	  --libraries $(GRADE_SYNTH)/libraries.txt --stages $(GRADE_SYNTH)/stages --out $(GRADE_SYNTH)/equiv \
	  --parameter LANES=$(LANES) --drop-output scan_out --hold scan_en=0
	touch $@

grade-equiv: $(GRADE_SYNTH)/equiv.pass

# Floorplan, scan, slice, synchronizer and Vt checks on a layout of the grade
GRADE_STREAM_CORNER = 291.0 0 326.7 39.6

define grade_layout_checks
	$(PYTHON) scripts/check_floorplan.py --def $(1) --floorplan-def $(GRADE_FLOW)/floorplan/lastovo.def \
	  --config $(GRADE_CONFIG) --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_slices.py --def $(1) --sites $(GRADE_FLOW)/slices/sites.csv --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_syncs.py --def $(1) --platform $(PLATFORM_DIR) --corner $(GRADE_STREAM_CORNER)
endef

grade-check: grade-place
	$(call grade_layout_checks,$(GRADE_FLOW)/place/lastovo.def)

grade-check-final: grade-final
	$(call grade_layout_checks,$(GRADE_FLOW)/final/lastovo.def)
	$(PYTHON) scripts/check_vt.py --def $(GRADE_FLOW)/final/lastovo.def

# Write the netlist of the final layout as the frozen checks do
$(GRADE_FLOW)/final/lastovo_checks.v: $(GRADE_FLOW)/final/done
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" LAYOUT_DEF=$(GRADE_FLOW)/final/lastovo.def \
	NETLIST_FILE=$@.partial $(PNR_EXE) -no_init -exit tests/scan_shift/write_netlist.tcl \
	  > $(GRADE_FLOW)/final/lastovo_checks.log 2>&1 || { tail -5 $(GRADE_FLOW)/final/lastovo_checks.log; exit 1; }
	mv $@.partial $@

# The project's own checks on the grade's layout, the scan and reset ones from the patched copy
# Their work folder is the grade's, so that they can run beside the ECO's checks.
GRADE_CHECK_ENV = $(ECO_CHECK_ENV) CHECKS_BUILD=$(ECO_SRC)/build/checks_1200

grade-own-checks: $(GRADE_FLOW)/final/lastovo_checks.v $(ECO_SRC)/done
	status=0; \
	$(MAKE) --no-print-directory grade-check-final || status=1; \
	(cd $(ECO_SRC) && $(GRADE_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
	  --netlist $(GRADE_FLOW)/final/lastovo_checks.v) || status=1; \
	(cd $(ECO_SRC) && $(GRADE_CHECK_ENV) $(PYTHON) scripts/reset_x.py --platform $(PLATFORM_DIR) \
	  --netlist $(GRADE_FLOW)/final/lastovo_checks.v) || status=1; \
	exit $$status

# Constraints and taps of the grade's placed design
grade-early: grade-place grade-design
	$(SIGNOFF) run signoff/lastovo_1200.toml --early $(GRADE_FLOW)/place/lastovo.def -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/grade_early

# Whole sign-off of the grade and the project's own checks on its layout
grade-signoff: final grade-views grade-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# Release 1.2: the grade's sign-off run with the release bars, its own checks and views
grade-release: final grade-views grade-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_1200.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	exit $$status

# Sign-off of the grade's sources: lock, design and the bench at 833 ps
grade-function-signoff: grade-design
	$(SIGNOFF) run signoff/lastovo_1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/grade_function

# Continuous integration of the grade: layout through placement, early sign-off, equivalence
# and the bench at 833 ps
grade-ci: grade-check grade-early grade-equiv grade-function-signoff

# Setup budgets of release 1.0's database at the grade's constraints
# The database is timed in the router's timer and in OpenROAD's, at the grade's
# period and at release 1.0's. The sessions at the grade's period also swap the
# cells on failing paths to SLVT in memory and time again.
BUDGET_DIR ?= $(GRADE_BUILD)/budget
BUDGET_THREADS ?= 4
STA_EXE ?= openroad
BUDGET_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUDGET_THREADS=$(BUDGET_THREADS) \
  BUDGET_SPEF=$(FLOW_BUILD)/final/reports/lastovo.spef
BUDGET_ROUTER = $(BUDGET_ENV) BUDGET_ODB=$(FLOW_BUILD)/final/lastovo.odb $(PNR_EXE) -no_init -exit \
  flow/budget_paths.tcl
BUDGET_STA = $(BUDGET_ENV) BUDGET_DEF=$(FLOW_BUILD)/final/lastovo.def $(STA_EXE) -no_init -no_splash -exit \
  flow/budget_paths.tcl

.PHONY: grade-budgets

grade-budgets: $(FLOW_BUILD)/final/done
	@mkdir -p $(BUDGET_DIR)
	BUDGET_SDC=$(GRADE_SDC) BUDGET_SWAP=SL BUDGET_DIR=$(BUDGET_DIR)/router_833 $(BUDGET_ROUTER) \
	  > $(BUDGET_DIR)/router_833.log 2>&1 || { tail -20 $(BUDGET_DIR)/router_833.log; exit 1; }
	BUDGET_SDC=$(SYNTH_SDC) BUDGET_DIR=$(BUDGET_DIR)/router_1000 $(BUDGET_ROUTER) \
	  > $(BUDGET_DIR)/router_1000.log 2>&1 || { tail -20 $(BUDGET_DIR)/router_1000.log; exit 1; }
	BUDGET_SDC=$(GRADE_SDC) BUDGET_SWAP=SL BUDGET_DIR=$(BUDGET_DIR)/openroad_833 $(BUDGET_STA) \
	  > $(BUDGET_DIR)/openroad_833.log 2>&1 || { tail -20 $(BUDGET_DIR)/openroad_833.log; exit 1; }
	BUDGET_SDC=$(SYNTH_SDC) BUDGET_DIR=$(BUDGET_DIR)/openroad_1000 $(BUDGET_STA) \
	  > $(BUDGET_DIR)/openroad_1000.log 2>&1 || { tail -20 $(BUDGET_DIR)/openroad_1000.log; exit 1; }
	$(PYTHON) scripts/budget_table.py $(BUDGET_DIR)/router_833 --reference $(BUDGET_DIR)/router_1000 \
	  --other $(BUDGET_DIR)/openroad_833 --other-name OpenROAD --paths 3 --registers 14 > $(BUDGET_DIR)/tables.rst
	@echo "grade: budget tables in $(BUDGET_DIR)/tables.rst"

# Pictures of the grade's layout by unit and slice
# The README copy is remapped to the picture's own colours, because a plain
# 64-colour palette merges the small units' colours into their neighbours'.
GRADE_PICTURE ?= $(CURDIR)/doc/layout_1_2.png
GRADE_PICTURE_TITLE ?= 1,200 MHz grade, run $(GRADE_VIEWS_RUN)

.PHONY: grade-picture

grade-picture: grade-final
	$(PYTHON_EXE) scripts/layout_picture.py --def $(GRADE_FLOW)/final/lastovo.def --platform $(PLATFORM_DIR) \
	  --out $(GRADE_FLOW)/final/layout_units.png --title "$(GRADE_PICTURE_TITLE)"
	convert $(GRADE_FLOW)/final/layout_units.png -resize 1000x +dither -remap $(GRADE_FLOW)/final/layout_units.png \
	  -colors 64 -set comment "Written by scripts/layout_picture.py" -define png:exclude-chunks=date,time \
	  $(GRADE_PICTURE)

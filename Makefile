# Lastovo-LDPC build

.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 10
CI_OUT ?= build/ci

include tools/tools.mk
include tools/synth.mk
include flow/flow.mk
include tests/checks.mk
include eco/eco.mk
include grade/grade.mk
include spares/spares.mk
include eco/metal.mk
include eco/metal_layout.mk
include compact/compact.mk

.PHONY: all gen test-model frame-errors bench bench-lanes8 bench-four-state bench-periods function-signoff early ci signoff signoff-1.0 \
  signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.0 release release-2.0 release-1.4 release-1.3 release-1.2 release-1.1 release-1.0 \
  own-checks check-final

all: synth place report picture check eco-final grade-final grade-picture spares-final spares-picture metal-final \
  compact-final compact-picture

# Regenerate the code, schedule and case files
gen:
	$(PYTHON) scripts/gen_code.py
	$(PYTHON) scripts/gen_schedule.py
	$(PYTHON) scripts/gen_cases.py

# Model, generators and gap rule
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Frame error rate of the model against full min-sum, outside CI
frame-errors:
	$(PYTHON) scripts/frame_errors.py --jobs 8

# Testbench in both simulators and at both lane counts
bench:
	$(PYTHON) scripts/run_bench.py --jobs 4

bench-lanes8:
	$(PYTHON) scripts/run_bench.py --jobs 4 --lanes 8

bench-four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" $(PYTHON) scripts/run_bench.py --jobs 4 --four-state

# Every run at several clk periods, on release 1.0 and on release 1.1's patched copy
BENCH_PERIODS_1_0 ?= 1.0 0.833
BENCH_PERIODS_1_1 ?= 1.0 0.9 0.833 0.75

bench-periods: $(ECO_SRC)/done
	@status=0; \
	echo "bench-periods: release 1.0 at $(BENCH_PERIODS_1_0) ns"; \
	$(PYTHON) scripts/run_bench.py --jobs 8 --folder periods $(addprefix --period ,$(BENCH_PERIODS_1_0)) || status=1; \
	echo "bench-periods: release 1.1 at $(BENCH_PERIODS_1_1) ns"; \
	(cd $(ECO_SRC) && $(PYTHON) scripts/run_bench.py --jobs 8 --folder periods \
	  $(addprefix --period ,$(BENCH_PERIODS_1_1))) || status=1; \
	exit $$status

# Sign-off of the sources: lock, design, bench, coverage and mutants
function-signoff:
	$(SIGNOFF) run signoff/lastovo.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run signoff/lastovo.toml --early $(FLOW_BUILD)/place/lastovo.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early

# Continuous integration
# Release 2.0's bench runs at 1.0 ns, and release 2.0 is proved and laid out through placement
# with its early sign-off. It stands for release 1.3's flow, whose spare step it runs. Release 1.4's bench at 833 ps stands for release
# 1.2's, whose RTL it patches. The layouts of releases 1.1 to 1.4 and release 1.2's own bench run
# in make signoff.
ci: test-model function-signoff bench-lanes8 synth equiv place report check early eco-ci grade-equiv \
  compact-ci metal-test-model metal-function-signoff

# Whole sign-off runs and the project's own checks, of releases 1.0 to 1.4 and 2.0
# The views are built first, since the sign-off runs hold the committed views equal
# to them. The releases are signed off three at a time, each on a share of the
# cores. Three runs of five jobs each peaked at 43 GB (run r19), so each takes four.
# SIGNOFF_ARGS may add --record.
SIGNOFF_SHARE ?= 4

signoff: all views eco-views grade-views spares-views metal-synth metal-views grade-design metal-design \
  compact-views compact-design
	$(MAKE) --no-print-directory -k -j 3 signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.0 \
	  SIGNOFF_CORES=$(SIGNOFF_SHARE)

signoff-1.0:
	status=0; \
	$(SIGNOFF) run signoff/lastovo.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-1.1:
	status=0; \
	$(SIGNOFF) run signoff/lastovo_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

signoff-1.2:
	status=0; \
	$(SIGNOFF) run signoff/lastovo_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

signoff-1.3:
	status=0; \
	$(SIGNOFF) run signoff/lastovo_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	exit $$status

signoff-1.4:
	status=0; \
	$(SIGNOFF) run signoff/lastovo_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

signoff-2.0:
	status=0; \
	$(SIGNOFF) run signoff/lastovo_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

# Release 2.0: the compact derivative, its sign-off run with the release bars, own checks and views
release: release-2.0

release-2.0: compact-release

# Release 1.4: the metal-only ECO on release 1.3, its sign-off run with the release bars, own checks and views

release-1.4: metal-release

# Release 1.3: the base with spare cells, its sign-off run with the release bars, own checks and views
release-1.3: spares-release

# Release 1.2: the 1,200 MHz grade's sign-off run with the release bars, its own checks and views
release-1.2: grade-release

# Release 1.1: the ECO's sign-off run with the release bars, its own checks and views
release-1.1: all views eco-views
	status=0; \
	$(SIGNOFF) run signoff/lastovo_eco.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	exit $$status

# Release 1.0: the frozen layout's sign-off run with the release bars
release-1.0: all views
	status=0; \
	$(SIGNOFF) run signoff/lastovo.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# The project's own checks on the routed design
own-checks:
	status=0; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	exit $$status

# Floorplan, scan, slice and Vt checks on the routed design
check-final: $(FLOW_BUILD)/final/done
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/final/lastovo.def \
	  --floorplan-def $(FLOW_BUILD)/floorplan/lastovo.def --config flow/config.mk \
	  --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_slices.py --def $(FLOW_BUILD)/final/lastovo.def \
	  --sites $(FLOW_BUILD)/slices/sites.csv --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_vt.py --def $(FLOW_BUILD)/final/lastovo.def

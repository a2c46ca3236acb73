# Team tools

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -E "PROOF-001|FLOW-04[0-7]"

# Place and route
PNR_EXE ?= /usr/local/bin/laypnr

# Bound the skew of the clock tree, since the router's tree builder otherwise spends
# skew on setup and leaves hold repair more than it can buffer.
PNR_CTS_ARGS ?= -max_skew 20

# Four-state simulation, with the file list, top and seed filled in by the bench runner
SIM ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
FOUR_STATE_SIM ?= $(SIM_RUN) -f {files} --top {top} --seed {seed}

# Equivalence
EQUIV ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_BUDGET_S ?= 3600
EQUIV_RUN = $(PYTHON) tools/equiv.py --reference-tool "$(SYNTH) ref" --checker $(EQUIV) \
	--template tools/equiv_job.yaml --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

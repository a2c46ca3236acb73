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

# Repair hold only where an end misses the margin. By default the router's hold
# repair also pads ends that meet the margin narrowly, which put 1,400 buffers at
# the tree and 1,000 more at global route for 485 and 59 failing ends.
PNR_HOLD_ARGS ?= -hold_missed_only

# Keep the setup repair after the clock tree from moving cells in the compact derivative. Its
# moves along late paths carried two u_corr registers 12 to 14 um at placement seed 3, past the
# 6 um that the spare reach leaves for later moves; sizing and buffering stay.
PNR_COMPACT_TREE_SETUP_ARGS ?= -skip_cell_moves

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

# Equivalence of a laid-out netlist with a synthesized one, which is given by --golden-netlist
EQUIV_NETLIST_RUN = $(PYTHON) tools/equiv.py --reference-tool "$(SYNTH) ref" --checker $(EQUIV) \
	--template tools/equiv_job_netlist.yaml --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# Check that every team tool is installed
.PHONY: tools-check
tools-check:
	@status=0; for command in $(SYNTH) $(PNR_EXE) $(SIM) $(EQUIV); do \
	  if command -v $$command >/dev/null; then echo "tools: $$command found"; \
	  else echo "tools: $$command is not installed"; status=1; fi; \
	done; exit $$status

# Synthesis and equivalence

ifndef SYNTH
include tools/tools.mk
endif

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := $(CURDIR)/build/flow/synth
SYNTH_SDC := constraints/lastovo_func.sdc
LANES ?= 16

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
DESIGN_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

.PHONY: synth equiv synth-cells FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
equiv: $(SYNTH_DIR)/equiv.pass
synth-cells: $(SYNTH_DIR)/cells_by_unit.rst

# Record the content of a step's inputs and settings. The record is rewritten only when that
# content changes, so a step reruns on a changed input and never on a new date alone.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesize
SYNTH_INPUTS = $(DESIGN_RTL) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT)
SYNTH_SETTINGS = "$(SYNTH_VERSION)" "$(SYNTH_RUN)" "top=$(DESIGN_TOP)" "macros=$(DESIGN_MACROS)" \
	"LANES=$(LANES)"

$(SYNTH_DIR)/synth.inputs: FORCE
	$(call record_inputs,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(DESIGN_RTL)" \
	SYNTH_MACROS="$(DESIGN_MACROS)" SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=$(SYNTH_SDC) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	@test -s $@

# Check the netlist against the RTL, with the scan ports held or left out
EQUIV_INPUTS = $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/libraries.txt $(DESIGN_RTL) \
	tools/equiv.py tools/equiv_job.yaml
EQUIV_SETTINGS = "$(SYNTH_VERSION)" "$(EQUIV_VERSION)" "$(EQUIV_RUN)" "top=$(DESIGN_TOP)" \
	"clocks=$(DESIGN_CLOCKS)" "LANES=$(LANES)"

$(SYNTH_DIR)/equiv.inputs: $(SYNTH_DIR)/$(DESIGN_TOP).v FORCE
	$(call record_inputs,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/equiv.inputs
	rm -f $@
	$(EQUIV_RUN) --design design.json --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v \
		--libraries $(SYNTH_DIR)/libraries.txt --stages $(SYNTH_DIR)/stages --out $(SYNTH_DIR)/equiv \
		--parameter LANES=$(LANES) --drop-output scan_out --hold scan_en=0
	touch $@

# Count cells by unit
CELLS_INPUTS = $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/libraries.txt scripts/cell_count.py

$(SYNTH_DIR)/cells.inputs: $(SYNTH_DIR)/$(DESIGN_TOP).v FORCE
	$(call record_inputs,$(CELLS_INPUTS),)

$(SYNTH_DIR)/cells_by_unit.rst: $(SYNTH_DIR)/cells.inputs
	$(PYTHON) scripts/cell_count.py $(SYNTH_DIR)/$(DESIGN_TOP).v --libraries $(SYNTH_DIR)/libraries.txt > $@
	@cat $@

# Synthesis of a patched copy, one rule for every release that synthesizes one
# $(call synth_copy,NAME,FOLDER,COPY,CONSTRAINTS) defines FOLDER/lastovo.v from the RTL that
# COPY/design.json lists, at the period of CONSTRAINTS. NAME starts the stamp's message. The
# stamp holds the settings and then the hashes of the copy's description and RTL, the constraints,
# the constraint reader and the synthesis script, so a netlist is made again only for new content.
define synth_copy_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(3): $(@D) inputs changed"; fi
endef

define synth_copy
$(2)/synth.sha: $(3)/done FORCE
	$$(call synth_copy_stamp,$(3)/design.json $(3)/rtl/*.sv $(4) /opt/signoff/sdc.tcl $$(SYNTH_SCRIPT),\
	  "$$(SYNTH_VERSION)" "$$(SYNTH_RUN)" "LANES=$$(LANES)",$(1))

$(2)/lastovo.v: $(2)/synth.sha
	rm -rf $(2)/stages $$@
	rtl=$$$$($$(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(3)/design.json $(3)); \
	SYNTH_OUT=$(2) SYNTH_TOP=$$(DESIGN_TOP) SYNTH_RTL="$$$$rtl" SYNTH_MACROS="$$(DESIGN_MACROS)" \
	SYNTH_PARAMETERS="LANES=$$(LANES)" SYNTH_SDC=$(4) \
	$$(SYNTH_RUN) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@$$(SYNTH_SUMMARY) $(2)/synth.log
	@test -s $$@
endef

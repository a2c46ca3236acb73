# Release 1.4 metal-only ECO

METAL_SYNTH = $(abspath $(METAL_BUILD))/synth
METAL_FLOW = $(abspath $(METAL_BUILD))/flow
METAL_ROUTE = $(METAL_FLOW)/route
METAL_FINAL = $(METAL_FLOW)/final
SPARES_FINAL ?= $(SPARES_BUILD)/flow/final
SPARES_DEF ?= $(SPARES_FINAL)/lastovo.def
METAL_ECO ?= flow/metal_eco.tcl
METAL_THREADS ?= 4
METAL_TOP_LAYER ?= M5
METAL_HELD_LAYERS ?= M6 M7 M8 M9 V6 V7 V8

.PHONY: metal-synth metal-equiv metal-eco metal-final

metal-synth: $(METAL_SYNTH)/lastovo.v

# Synthesize the patched RTL at the grade's period
$(eval $(call synth_copy,metal,$(METAL_SYNTH),$(METAL_SRC),$(GRADE_SDC)))

# Check the resynthesized netlist against the patched RTL, and the edited layout's netlist against it
# Both hold scan_en low and leave scan_out out, as the grade's check does. The edited netlist is
# compared with the resynthesized one, gate for gate, since the router's repairs leave the search
# against the RTL with no answer.
METAL_EQUIV_ARGS = --design $(METAL_BUILD)/design.json --libraries $(METAL_SYNTH)/libraries.txt \
  --stages $(METAL_SYNTH)/stages --parameter LANES=$(LANES) --drop-output scan_out --hold scan_en=0

$(METAL_SYNTH)/equiv.sha: $(METAL_SYNTH)/lastovo.v $(METAL_BUILD)/design.json FORCE
	$(call metal_stamp,$(METAL_SYNTH)/lastovo.v $(METAL_SYNTH)/libraries.txt $(METAL_BUILD)/design.json \
	  $(METAL_SRC)/rtl/*.sv tools/equiv.py tools/equiv_job.yaml,"$(SYNTH_VERSION)" "$(EQUIV_VERSION)" \
	  "$(EQUIV_RUN)" "$(METAL_EQUIV_ARGS)")

$(METAL_SYNTH)/equiv.pass: $(METAL_SYNTH)/equiv.sha
	rm -f $@
	$(EQUIV_RUN) $(METAL_EQUIV_ARGS) --netlist $(METAL_SYNTH)/lastovo.v --out $(METAL_SYNTH)/equiv
	touch $@

$(METAL_ROUTE)/lastovo_checks.v: $(METAL_ROUTE)/done
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" LAYOUT_DEF=$(METAL_ROUTE)/lastovo.def \
	NETLIST_FILE=$@.partial $(PNR_EXE) -no_init -exit tests/scan_shift/write_netlist.tcl \
	  > $(METAL_ROUTE)/lastovo_checks.log 2>&1 || { tail -5 $(METAL_ROUTE)/lastovo_checks.log; exit 1; }
	mv $@.partial $@

$(METAL_ROUTE)/equiv.sha: $(METAL_ROUTE)/lastovo_checks.v $(METAL_SYNTH)/equiv.pass FORCE
	$(call metal_stamp,$(METAL_ROUTE)/lastovo_checks.v $(METAL_SYNTH)/lastovo.v $(METAL_SYNTH)/libraries.txt \
	  $(METAL_BUILD)/design.json tools/equiv.py tools/equiv_job_netlist.yaml,"$(EQUIV_VERSION)" \
	  "$(EQUIV_NETLIST_RUN)" "$(METAL_EQUIV_ARGS)")

$(METAL_ROUTE)/equiv.pass: $(METAL_ROUTE)/equiv.sha
	rm -f $@
	$(EQUIV_NETLIST_RUN) $(METAL_EQUIV_ARGS) --golden-netlist $(METAL_SYNTH)/lastovo.v \
	  --netlist $(METAL_ROUTE)/lastovo_checks.v --out $(METAL_ROUTE)/equiv
	touch $@

metal-equiv: $(METAL_SYNTH)/equiv.pass $(METAL_ROUTE)/equiv.pass

# Change the netlist with spare cells, route only the changed nets and splice their wiring
# The database is read back from a copy of the spliced DEF with the supply pins listed last, as
# the flow's database holds them, so that the abstract keeps release 1.0's pin order.
# The routing session starts from release 1.3's final DEF, holds every other net as special wiring
# and routes the changed nets on M2 to METAL_TOP_LAYER. Where a changed net loses a branch that hangs
# from METAL_HELD_LAYERS, the splice puts that part of the branch back from the start layout. The
# splice check then holds every other net byte-equal and every shape on METAL_HELD_LAYERS in place,
# and the router reads the result back.
METAL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(DESIGN_MACROS)" METAL_THREADS=$(METAL_THREADS)
METAL_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
METAL_ROUTE_SESSION = $(METAL_ENV) METAL_START_DEF=$(abspath $(SPARES_DEF)) METAL_ECO=$(abspath $(METAL_ECO)) \
  METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_REROUTE="$(METAL_REROUTE)" $(PNR_EXE) -no_init -exit flow/metal_route.tcl
METAL_SPLICE = $(PYTHON) scripts/splice_def.py --start $(SPARES_DEF) --keep-held $(METAL_HELD_LAYERS) \
  --tech-lef $(METAL_TECH_LEF)
INPUTS_metal_eco = $(SPARES_DEF) $(METAL_ECO) flow/metal_route.tcl flow/metal_readback.tcl \
  scripts/splice_def.py scripts/check_splice.py scripts/def_pin_order.py

$(METAL_ROUTE)/inputs.sha: spares-final FORCE
	$(call metal_stamp,$(INPUTS_metal_eco),"$(PNR_EXE)" "threads=$(METAL_THREADS)" "top=$(METAL_TOP_LAYER)" \
	  "held=$(METAL_HELD_LAYERS)" "reroute=$(METAL_REROUTE)")

$(METAL_ROUTE)/done: $(METAL_ROUTE)/inputs.sha
	@test -s $(SPARES_DEF) || { echo "metal: release 1.3's final DEF $(SPARES_DEF) is missing"; exit 1; }
	@echo "metal: netlist change and routing of its nets on $(SPARES_DEF)"
	rm -rf $(METAL_ROUTE)/session $(METAL_ROUTE)/*.def $(METAL_ROUTE)/*.txt $(METAL_ROUTE)/lastovo.odb
	mkdir -p $(METAL_ROUTE)
	METAL_ROUTE_DIR=$(METAL_ROUTE)/session $(METAL_ROUTE_SESSION) > $(METAL_ROUTE)/route.log 2>&1 \
	  || { tail -20 $(METAL_ROUTE)/route.log; exit 1; }
	@grep "^metal route" $(METAL_ROUTE)/route.log
	$(METAL_SPLICE) --routed $(METAL_ROUTE)/session/route.def --nets $(METAL_ROUTE)/session/eco_nets.txt \
	  --out $(METAL_ROUTE)/lastovo.def --kept-nets $(METAL_ROUTE)/kept_nets.txt
	$(PYTHON) scripts/check_splice.py --start $(SPARES_DEF) --spliced $(METAL_ROUTE)/lastovo.def \
	  --nets $(METAL_ROUTE)/session/eco_nets.txt --tech-lef $(METAL_TECH_LEF) --held-layers $(METAL_HELD_LAYERS)
	$(PYTHON) scripts/def_pin_order.py $(METAL_ROUTE)/lastovo.def --out $(METAL_ROUTE)/readback.def
	$(METAL_ENV) METAL_SPLICED_DEF=$(METAL_ROUTE)/readback.def METAL_ECO_NETS=$(METAL_ROUTE)/session/eco_nets.txt \
	METAL_READBACK_DRC=$(METAL_ROUTE)/readback_drc.rpt METAL_READBACK_ODB=$(METAL_ROUTE)/lastovo.odb \
	METAL_KEPT_NETS=$(METAL_ROUTE)/kept_nets.txt \
	  $(PNR_EXE) -no_init -exit flow/metal_readback.tcl > $(METAL_ROUTE)/readback.log 2>&1 \
	  || { tail -20 $(METAL_ROUTE)/readback.log; exit 1; }
	@grep "^metal readback" $(METAL_ROUTE)/readback.log
	@if grep "^\[ERROR" $(METAL_ROUTE)/readback.log; then \
	  echo "metal: the spliced layout reads back with the errors above"; exit 1; fi
	@echo "metal: $$(grep -c "^\[WARNING" $(METAL_ROUTE)/readback.log) warnings in reading back the spliced layout"
	@grep -q "^metal readback: 0 rule violations besides" $(METAL_ROUTE)/readback.log \
	  || { echo "metal: the spliced layout breaks the routing rules"; exit 1; }
	@grep -q "^metal readback: 0 wiring faults besides" $(METAL_ROUTE)/readback.log \
	  || { echo "metal: the spliced layout has opens, rings or joints"; exit 1; }
	touch $@

metal-eco: $(METAL_ROUTE)/done

# Final database, GDS and extracted timing at both corners
# Fill stays as release 1.3 placed it, so the stock flow only streams the GDS from the spliced DEF.
# The result is accepted only with hold met at the fast corner.
METAL_RESULTS = $(METAL_FLOW)/results/asap7/lastovo/base
SPARES_RESULTS ?= $(SPARES_BUILD)/flow/results/asap7/lastovo/base
# Release 1.3's settings, with its SRAM views marked as macros, so that the constraints choose the
# port reference among the registers as in release 1.3's flow (run r25)
METAL_STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SPARES_CONFIG) SPARES_MACRO_VIEWS=$(SPARES_MACRO_VIEWS) FLOW_BUILD=$(METAL_FLOW) \
  NUM_CORES=$(METAL_THREADS) OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE)
INPUTS_metal_final = $(METAL_ROUTE)/lastovo.def $(METAL_ROUTE)/lastovo.odb $(SPARES_RESULTS)/6_final.sdc \
  $(SPARES_RESULTS)/3_macro_inputs.txt $(SPARES_CONFIG) $(GRADE_CONFIG) flow/config.mk $(SPARES_MACRO_LIBS) \
  flow/report_final.tcl flow/clock_report.tcl flow/metal_report.tcl

$(METAL_FINAL)/inputs.sha: $(METAL_ROUTE)/done FORCE
	$(call metal_stamp,$(INPUTS_metal_final),"$(PNR_EXE)" "threads=$(METAL_THREADS)")

$(METAL_FINAL)/done: $(METAL_FINAL)/inputs.sha
	@echo "metal: GDS and final timing"
	rm -rf $(METAL_RESULTS) $(METAL_FINAL)/lastovo.* $(METAL_FINAL)/reports
	mkdir -p $(METAL_RESULTS) $(METAL_FLOW)/logs/asap7/lastovo/base $(METAL_FLOW)/reports/asap7/lastovo/base
	cp $(METAL_ROUTE)/lastovo.def $(METAL_RESULTS)/6_final.def
	cp $(METAL_ROUTE)/lastovo.odb $(METAL_RESULTS)/6_final.odb
	cp $(SPARES_RESULTS)/6_final.sdc $(SPARES_RESULTS)/3_macro_inputs.txt $(METAL_RESULTS)/
	$(METAL_STOCK_FLOW) do-gds
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/lastovo.def
	cp $(METAL_RESULTS)/6_final.odb $(METAL_FINAL)/lastovo.odb
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/lastovo.gds
	FINAL_REPORT_DIR=$(METAL_FINAL)/reports $(METAL_STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl \
	  RUN_LOG_NAME_STEM=6_report_corners
	FINAL_REPORT_DIR=$(METAL_FINAL)/reports METAL_ECO_NETS=$(METAL_ROUTE)/session/eco_nets.txt \
	  $(METAL_STOCK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_report.tcl RUN_LOG_NAME_STEM=6_report_metal
	@$(PYTHON) -c 'import re, sys; \
	  lines = [line for line in open(sys.argv[1]) if line.startswith("final report: hold at the fast corner")]; \
	  worst = float(re.search(r"worst (-?[0-9.]+) ps", lines[0]).group(1)) if lines else None; \
	  print(f"metal: hold at the fast corner, worst {worst} ps"); \
	  sys.exit(0 if worst is not None and worst >= 0 else 1)' $(METAL_FLOW)/logs/asap7/lastovo/base/6_report_corners.log \
	  || { echo "metal: hold at the fast corner is missed or was not reported, so the result is not accepted"; exit 1; }
	touch $@

metal-final: $(METAL_FINAL)/done

# Hand-off views of release 1.4
# The views rules run on the ECO's folders, with its final database taken as made (-o) so that
# the layout flow's own stages never run there. The models carry the derates as release 1.3's do,
# and the abstract must equal release 1.0's below its header line.
METAL_VIEWS = $(METAL_BUILD)/views
METAL_VIEWS_RUN ?= r27

.PHONY: metal-views metal-check-final metal-own-checks metal-signoff metal-release metal-picture

metal-views: $(METAL_FINAL)/done $(SPARES_MACRO_LIBS)
	mkdir -p $(METAL_FLOW)/slices
	cp $(SPARES_FLOW)/slices/slices.tcl $(SPARES_FLOW)/slices/sites.csv $(METAL_FLOW)/slices/
	$(MAKE) --no-print-directory -o $(METAL_FINAL)/done views FLOW_BUILD=$(METAL_FLOW) \
	  FLOW_CONFIG=$(SPARES_CONFIG) FLOW_CONFIGS="$(SPARES_CONFIG) $(GRADE_CONFIG) flow/config.mk" \
	  SPARES_MACRO_VIEWS=$(SPARES_MACRO_VIEWS) VIEWS_DIR=$(METAL_VIEWS) \
	  VIEWS_WORK=$(METAL_BUILD)/views_work VIEWS_RUN=$(METAL_VIEWS_RUN) VIEWS_FUNC_SDC=$(GRADE_SDC) \
	  VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEWS_DERATE="$(SPARES_VIEWS_DERATE)"
	@tail -n +2 views/lastovo.lef > $(METAL_BUILD)/abstract_1_0.lef
	@tail -n +2 $(METAL_VIEWS)/lastovo.lef > $(METAL_BUILD)/abstract_1_4.lef
	@if cmp $(METAL_BUILD)/abstract_1_0.lef $(METAL_BUILD)/abstract_1_4.lef; then \
	  echo "metal: the abstract equals release 1.0's below the header"; \
	else \
	  echo "metal: the abstract differs from release 1.0's"; exit 1; \
	fi

# Floorplan, scan, slice, synchronizer and Vt checks on the ECO's layout
# The spare cells that the ECO uses no longer sit on their ties, so the spare check of release
# 1.3 does not apply here.
metal-check-final: $(METAL_FINAL)/done
	$(PYTHON) scripts/check_floorplan.py --def $(METAL_FINAL)/lastovo.def --floorplan-def $(SPARES_FLOW)/floorplan/lastovo.def \
	  --config $(SPARES_CONFIG) --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR) --spares 'spare_*'
	$(PYTHON) scripts/check_slices.py --def $(METAL_FINAL)/lastovo.def --sites $(SPARES_FLOW)/slices/sites.csv \
	  --platform $(PLATFORM_DIR)
	$(PYTHON) scripts/check_syncs.py --def $(METAL_FINAL)/lastovo.def --platform $(PLATFORM_DIR) \
	  --corner $(GRADE_STREAM_CORNER)
	$(PYTHON) scripts/check_vt.py --def $(METAL_FINAL)/lastovo.def

# The project's own checks on the ECO's layout, the scan and reset ones from its patched copy
# The sign-off command compares the layout with the resynthesized netlist, which metal-equiv proves
# equal to the patched RTL and to the edited netlist.
METAL_CHECK_ENV = $(ECO_CHECK_ENV) CHECKS_BUILD=$(METAL_SRC)/build/checks_metal

metal-own-checks: $(METAL_ROUTE)/lastovo_checks.v $(METAL_SRC)/done
	status=0; \
	$(MAKE) --no-print-directory metal-check-final || status=1; \
	$(MAKE) --no-print-directory metal-equiv || status=1; \
	(cd $(METAL_SRC) && $(METAL_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) \
	  --netlist $(METAL_ROUTE)/lastovo_checks.v --spares 'spare_*') || status=1; \
	(cd $(METAL_SRC) && $(METAL_CHECK_ENV) $(PYTHON) scripts/reset_x.py --platform $(PLATFORM_DIR) \
	  --netlist $(METAL_ROUTE)/lastovo_checks.v) || status=1; \
	exit $$status

# Whole sign-off of release 1.4 and the project's own checks on its layout
metal-signoff: metal-synth metal-final metal-views metal-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

# Release 1.4: the ECO's sign-off run with the release bars, its own checks and views
metal-release: metal-synth metal-final metal-views metal-design
	status=0; \
	$(SIGNOFF) run signoff/lastovo_metal.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory metal-views || status=1; \
	exit $$status

# Endpoints that each path exception covers, on release 1.3's and release 1.4's layouts, in both modes
# A report, not a check: it stops on an exception that it can't read. The lists are in
# $(METAL_BUILD)/exception_ends/.
EXCEPTION_ENDS = $(METAL_BUILD)/exception_ends
EXCEPTION_ENDS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SPARES_CONFIG) \
  SPARES_MACRO_VIEWS=$(SPARES_MACRO_VIEWS) NUM_CORES=1 OPENROAD_EXE=$(PNR_EXE) PYTHON_EXE=$(PYTHON_EXE) EXCEPTION_ENDS_ODB=6_final.odb \
  run RUN_SCRIPT=$(CURDIR)/flow/exception_ends.tcl

.PHONY: metal-exception-ends
metal-exception-ends: $(SPARES_FINAL)/done $(METAL_FINAL)/done $(SPARES_MACRO_LIBS)
	rm -rf $(EXCEPTION_ENDS)
	mkdir -p $(EXCEPTION_ENDS)
	status=0; \
	for release in 1.3:$(SPARES_BUILD)/flow 1.4:$(METAL_FLOW); do \
	  for sdc in $(GRADE_SDC) $(GRADE_SHIFT_SDC); do \
	    name=$${release%%:*}_$$(basename $$sdc .sdc); \
	    $(EXCEPTION_ENDS_RUN) FLOW_BUILD=$${release#*:} EXCEPTION_ENDS_SDC=$(CURDIR)/$$sdc \
	      EXCEPTION_ENDS_OUT=$(EXCEPTION_ENDS)/$$name.txt RUN_LOG_NAME_STEM=exception_ends \
	      > $(EXCEPTION_ENDS)/$$name.log 2>&1 || { tail -5 $(EXCEPTION_ENDS)/$$name.log; status=1; continue; }; \
	    echo "release $${release%%:*}: $$(grep '^exception ends: .*in all' $(EXCEPTION_ENDS)/$$name.log)"; \
	  done; \
	done; \
	exit $$status

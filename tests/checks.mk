# Scan and reset checks

ifndef FOUR_STATE_SIM
-include tools/tools.mk
endif

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_NETLIST ?=
CHECK_STAGE ?=
CHECK_OPTIONS = --platform $(PLATFORM_DIR) $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) \
  $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))
CHECK_ENV = FOUR_STATE_SIM="$(FOUR_STATE_SIM)" PNR_EXE="$(PNR_EXE)"

.PHONY: scan-shift reset-x

# Shift every chain of the newest laid-out netlist, of CHECK_STAGE's or of CHECK_NETLIST
scan-shift:
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(CHECK_OPTIONS)

# Reset the RTL and the netlist from an all-X start
reset-x:
	$(CHECK_ENV) $(PYTHON) scripts/reset_x.py $(CHECK_OPTIONS)

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/flow/3_place.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
RESET_NETLIST ?= $(BUILD)/flow/3_place.v
RESET_RTL_FILES ?= rtl/files.f
FIGURES_DEF ?= $(BUILD)/flow/3_place.def
ACCOUNT_FLOW ?= $(BUILD)/flow
ACCOUNT_SYNTH ?= $(BUILD)/synth/saumur_xbar.v
ACCOUNT_SIGNOFF_POWER ?=

.PHONY: scan-shift reset-x design-figures late-port-clock-fault cell-account check-pin-order

# The checks name no file as a prerequisite, so that they judge what they are given and never start
# the flow; each fails when its input is missing.

scan-shift:
	SIM_GATE='$(SIM_GATE)' FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

reset-x:
	RESET_RTL_FILES=$(RESET_RTL_FILES) SIM_RTL='$(SIM_RTL)' SIM_GATE='$(SIM_GATE)' FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck $(CHECKS_DIR)/reset_x $(RESET_NETLIST)

design-figures:
	FIGURES_DEF=$(FIGURES_DEF) FLOW_HOME=$(FLOW_HOME) $(PNR) -exit -no_init scripts/design_figures.tcl

# planted fault for the clock report, used by the sign-off's fault list: it damages the final database
# of a copy of the project (see tests/cases/late_port_clock.tcl)
late-port-clock-fault:
	$(PNR) -exit -no_init tests/cases/late_port_clock.tcl

# cells added after synthesis, by class, with their area and their power on the workload
# It reads every stage database of ACCOUNT_FLOW once, and fails when the classes miss the final count.
# ACCOUNT_SIGNOFF_POWER may name the instance power table of a sign-off run of the same layout.
cell-account:
	PNR='$(PNR)' SIM_ACTIVITY='$(SIM_ACTIVITY)' ACCOUNT_SIGNOFF_POWER=$(ACCOUNT_SIGNOFF_POWER) FLOW_HOME=$(FLOW_HOME) scripts/cell_account.sh $(ACCOUNT_FLOW) $(ACCOUNT_SYNTH) $(BUILD)/cell_account

# pin order of the two revisions, which must match pin for pin
PIN_ORDER_BASE ?= $(BUILD)/views/saumur_xbar_pins.csv
PIN_ORDER_B ?= $(BUILD)/rev_b/views/saumur_xbar_pins.csv

check-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(PIN_ORDER_BASE) $(PIN_ORDER_B)

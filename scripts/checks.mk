CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/flow/3_place.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
RESET_NETLIST ?= $(BUILD)/flow/3_place.v
FIGURES_DEF ?= $(BUILD)/flow/3_place.def

.PHONY: scan-shift reset-x design-figures

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SIM_GATE='$(SIM_GATE)' FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

reset-x: $(RESET_NETLIST)
	SIM_RTL='$(SIM_RTL)' SIM_GATE='$(SIM_GATE)' FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck $(CHECKS_DIR)/reset_x $(RESET_NETLIST)

design-figures: $(FIGURES_DEF)
	FIGURES_DEF=$(FIGURES_DEF) FLOW_HOME=$(FLOW_HOME) $(PNR) -exit -no_init scripts/design_figures.tcl

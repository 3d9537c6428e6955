# revision B, the two changes after netlist freeze as ECOs on the final base layout
BUILD_B ?= $(BUILD)/rev_b
ECO_THREADS = 4
ECO1_DIR = $(BUILD_B)/eco1
ECO2_DIR = $(BUILD_B)/eco2
ECO1_RTL = $(BUILD)/rtl_eco1
ECO2_RTL = $(BUILD)/rtl_b
ECO_LOOP = u_req_arbiter_* u_loss_count.*
ECO_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/eco_change.tcl flow/eco_netlist.py tools/eco.tcl tools/messages.tcl

.PHONY: eco1 eco2 final-b figures-b scan-shift-b equiv-eco1 equiv-b

eco1: $(ECO1_DIR)/flow/5_eco.odb
eco2: $(ECO2_DIR)/flow/5_eco.odb
final-b: $(ECO2_DIR)/flow/6_final.gds

# synthesis of each RTL copy
$(ECO1_DIR)/synth.stamp: $(ECO1_RTL)/files.f flow-inputs
	$(call update_stamp,tools/synth.tcl $(SYNTH_SDC) $(ECO1_RTL)/files.f $(shell cat $(ECO1_RTL)/files.f 2>/dev/null))

$(ECO2_DIR)/synth.stamp: $(ECO2_RTL)/files.f flow-inputs
	$(call update_stamp,tools/synth.tcl $(SYNTH_SDC) $(ECO2_RTL)/files.f $(shell cat $(ECO2_RTL)/files.f 2>/dev/null))

$(ECO1_DIR)/synth/saumur_xbar.v: $(ECO1_DIR)/synth.stamp
	$(call synth_rtl,$(ECO1_RTL)/files.f,$(ECO1_DIR)/synth)

$(ECO2_DIR)/synth/saumur_xbar.v: $(ECO2_DIR)/synth.stamp
	$(call synth_rtl,$(ECO2_RTL)/files.f,$(ECO2_DIR)/synth)

# $(call eco_env,DIR,NETLIST) runs a flow script on the layout of DIR
eco_env = BUILD=$(1) FLOW_THREADS=$(ECO_THREADS) FLOW_NETLIST=$(2) FLOW_SDC=$(FLOW_SDC)

# the change, from the start database, chains and netlist to a routed database
# ECO1 starts from the signed-off base layout, ECO2 from the database that ECO1 left.
ECO1_START = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/6_final.v
ECO2_START = $(ECO1_DIR)/flow/5_eco.odb $(ECO1_DIR)/flow/scan_chains.txt $(ECO1_DIR)/flow/result.v

$(ECO1_DIR)/change.stamp: $(ECO1_START) $(ECO1_DIR)/synth/saumur_xbar.v flow-inputs
	$(call update_stamp,$(ECO1_START) $(ECO1_DIR)/synth/saumur_xbar.v $(FLOW_SDC) $(ECO_SCRIPTS))

$(ECO2_DIR)/change.stamp: $(ECO2_START) $(ECO2_DIR)/synth/saumur_xbar.v flow-inputs
	$(call update_stamp,$(ECO2_START) $(ECO2_DIR)/synth/saumur_xbar.v $(FLOW_SDC) $(ECO_SCRIPTS))

define eco_change
	mkdir -p $(1)/flow
	$(PYTHON) flow/eco_netlist.py $(1)/synth/saumur_xbar.v $(wordlist 2,3,$(2)) $(1)/eco_netlist.v $(1)/renames.txt
	$(call eco_env,$(1),$(1)/synth/saumur_xbar.v) ECO_STEP=$(notdir $(1)) ECO_START=$(word 1,$(2)) ECO_CHAINS=$(word 2,$(2)) \
	  ECO_NETLIST=$(1)/eco_netlist.v ECO_RENAMES=$(1)/renames.txt ECO_LOOP='$(ECO_LOOP)' \
	  $(PNR) -exit flow/eco_change.tcl > $(1)/flow/5_route.log 2>&1 || (tail -n 20 $(1)/flow/5_route.log; exit 1)
	grep -E '^(eco|scan):' $(1)/flow/5_route.log | grep -v ' on clknet_'
endef

$(ECO1_DIR)/flow/5_route.odb $(ECO1_DIR)/flow/scan_chains.txt &: $(ECO1_DIR)/change.stamp
	$(call eco_change,$(ECO1_DIR),$(ECO1_START))

$(ECO2_DIR)/flow/5_route.odb $(ECO2_DIR)/flow/scan_chains.txt &: $(ECO2_DIR)/change.stamp
	$(call eco_change,$(ECO2_DIR),$(ECO2_START))

# hold at FF alone, by the base's timing ECO stage
# Files made by the pattern rules are kept, or make would take the stamps for intermediate files.
.PRECIOUS: $(BUILD_B)/%/flow/eco.stamp $(BUILD_B)/%/flow/5_eco.odb $(BUILD_B)/%/flow/result.def $(BUILD_B)/%/flow/result.v

$(BUILD_B)/%/flow/eco.stamp: $(BUILD_B)/%/flow/5_route.odb flow-inputs
	$(call update_stamp,$< $(FLOW_SDC) flow/setup.tcl flow/eco.tcl)

$(BUILD_B)/%/flow/5_eco.odb: $(BUILD_B)/%/flow/eco.stamp
	$(call eco_env,$(BUILD_B)/$*,$(BUILD_B)/$*/synth/saumur_xbar.v) $(PNR) -exit flow/eco.tcl > $(BUILD_B)/$*/flow/5_eco.log 2>&1 || (tail -n 20 $(BUILD_B)/$*/flow/5_eco.log; exit 1)
	grep -E '^eco:' $(BUILD_B)/$*/flow/5_eco.log

# netlist and DEF of each step's database, and its figures against the step's start
$(BUILD_B)/%/flow/result.def $(BUILD_B)/%/flow/result.v &: $(BUILD_B)/%/flow/5_eco.odb flow/eco_result.tcl
	ECO_RESULT=$(BUILD_B)/$*/flow $(PNR) -exit -no_init flow/eco_result.tcl > $(BUILD_B)/$*/flow/result.log 2>&1 || (tail -n 20 $(BUILD_B)/$*/flow/result.log; exit 1)

$(ECO1_DIR)/figures.txt: $(FLOW_DIR)/6_final.def $(ECO1_DIR)/flow/result.def flow/eco_figures.py
	$(PYTHON) flow/eco_figures.py $(wordlist 1,2,$^) > $@.new && mv $@.new $@

$(ECO2_DIR)/figures.txt: $(ECO1_DIR)/flow/result.def $(ECO2_DIR)/flow/result.def flow/eco_figures.py
	$(PYTHON) flow/eco_figures.py $(wordlist 1,2,$^) > $@.new && mv $@.new $@

$(BUILD_B)/figures.txt: $(FLOW_DIR)/6_final.def $(ECO2_DIR)/flow/6_final.def flow/eco_figures.py
	$(PYTHON) flow/eco_figures.py $(wordlist 1,2,$^) > $@.new && mv $@.new $@

figures-b: $(ECO1_DIR)/figures.txt $(ECO2_DIR)/figures.txt $(BUILD_B)/figures.txt
	@for step in $^; do echo "$$step"; sed 's/^/  /' $$step; done

# fill and GDS of revision B, by the base's final stage
$(ECO2_DIR)/flow/final.stamp: $(ECO2_DIR)/flow/5_eco.odb flow-inputs
	$(call update_stamp,$< $(FLOW_SDC) flow/setup.tcl flow/finish.tcl flow/gds.py)

$(ECO2_DIR)/flow/6_final.odb: $(ECO2_DIR)/flow/final.stamp
	$(call eco_env,$(ECO2_DIR),$(ECO2_DIR)/synth/saumur_xbar.v) $(PNR) -exit flow/finish.tcl > $(ECO2_DIR)/flow/6_final.log 2>&1 || (tail -n 20 $(ECO2_DIR)/flow/6_final.log; exit 1)
	grep -E '^final:' $(ECO2_DIR)/flow/6_final.log

$(ECO2_DIR)/flow/6_final.def $(ECO2_DIR)/flow/6_final.v: $(ECO2_DIR)/flow/6_final.odb
	test -s $@

$(ECO2_DIR)/flow/6_final.gds: $(ECO2_DIR)/flow/6_final.def
	$(call eco_env,$(ECO2_DIR),$(ECO2_DIR)/synth/saumur_xbar.v) $(PYTHON) flow/gds.py $< $@ > $(ECO2_DIR)/flow/6_final_gds.log 2>&1 || (tail -n 20 $(ECO2_DIR)/flow/6_final_gds.log; exit 1)
	tail -n 1 $(ECO2_DIR)/flow/6_final_gds.log

# scan shift through the chains of revision B
scan-shift-b: $(ECO2_DIR)/flow/6_final.v $(ECO2_DIR)/flow/scan_chains.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_DIR)/flow/6_final.v SCAN_CHAINS=$(ECO2_DIR)/flow/scan_chains.txt CHECKS_DIR=$(BUILD_B)/checks

# each step's netlist against its RTL
equiv-eco1: $(ECO1_DIR)/flow/result.v $(ECO1_DIR)/synth/saumur_xbar.v
	$(MAKE) equiv-rtl EQUIV_RTL=$(ECO1_RTL) EQUIV_RTL_NETLIST=$(ECO1_DIR)/flow/result.v EQUIV_STAGES=$(ECO1_DIR)/synth/stages EQUIV_RTL_DIR=$(ECO1_DIR)/equiv

equiv-b: $(ECO2_DIR)/flow/6_final.v $(ECO2_DIR)/synth/saumur_xbar.v
	$(MAKE) equiv-rtl EQUIV_RTL=$(ECO2_RTL) EQUIV_RTL_NETLIST=$(ECO2_DIR)/flow/6_final.v EQUIV_STAGES=$(ECO2_DIR)/synth/stages EQUIV_RTL_DIR=$(ECO2_DIR)/equiv

# hand-off views of revision B, by the base's view rules
VIEW_DIR_B = $(BUILD_B)/views

.PHONY: views-b

$(eval $(call view_rules,views-b,$(ECO2_DIR)/flow,$(VIEW_DIR_B)))

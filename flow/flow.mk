BUILD ?= build
FLOW_DIR = $(BUILD)/flow
FLOW_THREADS = 8
FLOW_NETLIST = $(BUILD)/synth/saumur_xbar.v
FLOW_SDC = sdc/saumur_xbar_func.sdc
FLOW_ENV = BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
VIEWER ?= openroad
PYTHON ?= python3

export BUILD

.PHONY: floorplan pdn place cts route eco final clock-report flow-inputs

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.gds

# input stamps
# Each stamp holds the hashes of its stage's inputs and is rewritten only when they change,
# so a stage is redone for new content and never for a new date alone.
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(wildcard rtl/*.sv)
PDN_INPUTS = $(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_DIR)/2_pdn.odb $(FLOW_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl
CTS_INPUTS = $(FLOW_DIR)/3_place.odb $(FLOW_SDC) flow/setup.tcl flow/clock.tcl
ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(FLOW_SDC) flow/setup.tcl flow/route.tcl
ECO_INPUTS = $(FLOW_DIR)/5_route.odb $(FLOW_SDC) flow/setup.tcl flow/eco.tcl
FINAL_INPUTS = $(FLOW_DIR)/5_eco.odb $(FLOW_SDC) flow/setup.tcl flow/finish.tcl flow/gds.py

define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(FLOW_DIR)/floorplan.stamp: $(FLOW_NETLIST) flow-inputs
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/1_floorplan.odb flow-inputs
	$(call update_stamp,$(PDN_INPUTS))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_pdn.odb flow-inputs
	$(call update_stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb flow-inputs
	$(call update_stamp,$(CTS_INPUTS))

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/4_cts.odb flow-inputs
	$(call update_stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb flow-inputs
	$(call update_stamp,$(ECO_INPUTS))

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/5_eco.odb flow-inputs
	$(call update_stamp,$(FINAL_INPUTS))

# stages
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(FLOW_ENV) $(PNR) -exit flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/1_floorplan.log; exit 1)
	grep -E '^(scan|floorplan|pins):' $(FLOW_DIR)/1_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(FLOW_ENV) $(PNR) -exit flow/pdn.tcl > $(FLOW_DIR)/2_pdn.log 2>&1 || (tail -n 20 $(FLOW_DIR)/2_pdn.log; exit 1)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(FLOW_ENV) $(PNR) -exit flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || (tail -n 20 $(FLOW_DIR)/3_place.log; exit 1)
	grep -E '^(scan|place):' $(FLOW_DIR)/3_place.log
	$(FLOW_ENV) FLOW_PICTURES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/place.tcl > $(FLOW_DIR)/3_place_pictures.log 2>&1 || (tail -n 20 $(FLOW_DIR)/3_place_pictures.log; exit 1)

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/3_place.odb
	test -s $@

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(FLOW_ENV) $(PNR) -exit flow/clock.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -n 20 $(FLOW_DIR)/4_cts.log; exit 1)
	grep -E '^clock:' $(FLOW_DIR)/4_cts.log

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb
	test -s $@

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(FLOW_ENV) $(PNR) -exit flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || (tail -n 20 $(FLOW_DIR)/5_route.log; exit 1)
	grep -E '^route:' $(FLOW_DIR)/5_route.log

$(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/5_route.odb
	test -s $@

# hold at FF alone, on the routed database
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.stamp
	$(FLOW_ENV) $(PNR) -exit flow/eco.tcl > $(FLOW_DIR)/5_eco.log 2>&1 || (tail -n 20 $(FLOW_DIR)/5_eco.log; exit 1)
	grep -E '^eco:' $(FLOW_DIR)/5_eco.log

# The pictures are drawn by the open viewer from the final DEF.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(FLOW_ENV) $(PNR) -exit flow/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || (tail -n 20 $(FLOW_DIR)/6_final.log; exit 1)
	grep -E '^final:' $(FLOW_DIR)/6_final.log
	$(FLOW_ENV) FLOW_PICTURES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/finish.tcl > $(FLOW_DIR)/6_final_pictures.log 2>&1 || (tail -n 20 $(FLOW_DIR)/6_final_pictures.log; exit 1)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb
	test -s $@

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def
	$(FLOW_ENV) $(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/6_final_gds.log 2>&1 || (tail -n 20 $(FLOW_DIR)/6_final_gds.log; exit 1)
	tail -n 1 $(FLOW_DIR)/6_final_gds.log

# clock figures of the final layout (CLOCK_REPORT_DIR names another layout's folder, such as revision B's)
CLOCK_REPORT_DIR ?= $(FLOW_DIR)

clock-report:
	$(FLOW_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_DIR)/6_final.odb $(PNR) -exit scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/6_final_clock.log 2>&1; status=$$?; grep -E '^(clk|cfg_clk|FAIL|clock report)' $(CLOCK_REPORT_DIR)/6_final_clock.log; exit $$status

# hand-off views
# Each corner's Liberty and each mode's constraints come from a session of their own, so they run side by side.
# Every view session loads the whole layout, so its thread count is pinned.
VIEW_DIR = $(BUILD)/views
VIEW_SESSIONS = SS TT FF func shift
VIEW_THREADS = 4
VIEW_SCRIPTS = sdc/saumur_xbar_func.sdc sdc/saumur_xbar_shift.sdc flow/views.tcl

.PHONY: views views-base

views: views-base views-b
	$(MAKE) check-pin-order

# $(call view_rules,TARGET,LAYOUT_DIR,VIEW_DIR) writes the views of the final layout in LAYOUT_DIR
define view_rules
$(1): $(foreach session,$(VIEW_SESSIONS),$(3)/views_$(session).log) $(3)/saumur_xbar.gds $(3)/saumur_xbar.spef
	@ls $(3) | grep -v -E '\.(log|stamp)$$$$'

$(3)/views.stamp: $(2)/6_final.gds flow-inputs
	$$(call update_stamp,$(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.gds $(VIEW_SCRIPTS))

$(3)/views_%.log: $(3)/views.stamp
	$(FLOW_ENV) VIEW_LAYOUT_DIR=$(2) VIEW_DIR=$(3) VIEW_THREADS=$(VIEW_THREADS) VIEW=$$* $(PNR) -exit flow/views.tcl > $$@.new 2>&1 || (tail -n 20 $$@.new; exit 1)
	grep -E '^views:' $$@.new
	mv $$@.new $$@

$(3)/saumur_xbar.gds: $(3)/views.stamp
	cp $(2)/6_final.gds $$@

$(3)/saumur_xbar.spef: $(3)/views.stamp
	cp $(2)/6_final.spef $$@
endef

$(eval $(call view_rules,views-base,$(FLOW_DIR),$(VIEW_DIR)))

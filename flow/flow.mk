BUILD ?= build
FLOW_DIR = $(BUILD)/flow
FLOW_THREADS = 8
FLOW_NETLIST = $(BUILD)/synth/saumur_xbar.v
FLOW_SDC = sdc/saumur_xbar_func.sdc
FLOW_ENV = BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
VIEWER ?= openroad

export BUILD

.PHONY: floorplan pdn place flow-inputs

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# input stamps
# Each stamp holds the hashes of its stage's inputs and is rewritten only when they change,
# so a stage is redone for new content and never for a new date alone.
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(wildcard rtl/*.sv)
PDN_INPUTS = $(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_DIR)/2_pdn.odb $(FLOW_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl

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

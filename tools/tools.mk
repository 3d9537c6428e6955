BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS = 8

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/saumur_xbar.v
SYNTH_SDC = sdc/saumur_xbar_func.sdc
RTL_FILES = $(shell cat rtl/files.f 2>/dev/null)

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# The stamp holds the hashes of the inputs, so synthesis reruns for new content only.
SYNTH_STAMP = $(BUILD)/synth.stamp

$(SYNTH_STAMP): flow-inputs
	$(call update_stamp,tools/synth.tcl rtl/files.f $(RTL_FILES) $(SYNTH_SDC))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) rtl/files.f > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/synth.log

# equivalence
# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. Scan is compared in functional mode only.
EQUIV_NETLIST ?= $(BUILD)/flow/3_place.v
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL ?= 1800
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(LIB_DIR)/fakeram7_64x256.lib
comma = ,
empty =
space = $(empty) $(empty)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top saumur_xbar $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v -f rtl/files.f > $(EQUIV_DIR)/reference.log 2>&1 || (tail -n 20 $(EQUIV_DIR)/reference.log; exit 1)
	perl -0pe 's/(\bmodule\s+saumur_xbar\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire [15:0] scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	! grep -qE '^\s*output\s.*\bscan_out\b' $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'saumur_xbar'" \
	  "verilog_design2_top: 'saumur_xbar'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, cfg_clk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -n 3 equiv.log; exit $$status

# simulation
SIM_THREADS = 4
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -f
SIM_GATE = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify -f

# activity of the workload run, as SAIF of the design's nets, for power by instance
SIM_ACTIVITY = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify --top saumur_xbar_tb --activity-scope saumur_xbar_tb.dut --activity

# synthesis and equivalence of a changed RTL copy, for the ECOs of revision B

# $(call synth_rtl,FILE_LIST,OUT_DIR) synthesizes as make synth does, with the thread count of the ECOs,
# which leaves the netlist as it is.
define synth_rtl
	rm -rf $(2)
	mkdir -p $(2)
	TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(ECO_THREADS) $(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(2) $(SYNTH_SDC) $(1) > $(2)/synth.log 2>&1 || (tail -n 30 $(2)/synth.log; exit 1)
	grep -E '^(cells|registers|area)' $(2)/synth.log
endef

# make equiv-rtl EQUIV_RTL=FOLDER EQUIV_RTL_NETLIST=NETLIST EQUIV_STAGES=FOLDER EQUIV_RTL_DIR=FOLDER proves a
# netlist equal to the RTL copy in FOLDER, whose files.f lists its sources, as make equiv does for rtl/.
EQUIV_RTL ?= $(BUILD)/rtl_b
EQUIV_RTL_NETLIST ?= $(BUILD)/rev_b/eco2/flow/6_final.v
EQUIV_STAGES ?= $(BUILD)/rev_b/eco2/synth/stages
EQUIV_RTL_DIR ?= $(BUILD)/rev_b/equiv

.PHONY: equiv-rtl

equiv-rtl:
	test -s $(EQUIV_RTL)/files.f
	test -s $(EQUIV_RTL_NETLIST)
	test -d $(EQUIV_STAGES)
	rm -rf $(EQUIV_RTL_DIR)
	mkdir -p $(EQUIV_RTL_DIR)/in
	$(SYNTH) ref --top saumur_xbar $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(EQUIV_RTL_DIR)/in/findings.txt -o $(EQUIV_RTL_DIR)/in/reference.v -f $(EQUIV_RTL)/files.f > $(EQUIV_RTL_DIR)/reference.log 2>&1 || (tail -n 20 $(EQUIV_RTL_DIR)/reference.log; exit 1)
	perl -0pe 's/(\bmodule\s+saumur_xbar\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire [15:0] scan_out;/' $(EQUIV_RTL_NETLIST) > $(EQUIV_RTL_DIR)/in/netlist.v
	! grep -qE '^\s*output\s.*\bscan_out\b' $(EQUIV_RTL_DIR)/in/netlist.v
	cp -r $(EQUIV_STAGES) $(EQUIV_RTL_DIR)/in/stages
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
	  "threads: $(ECO_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  > $(EQUIV_RTL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_RTL_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -n 3 equiv.log; exit $$status

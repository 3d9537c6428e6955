BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG = signoff/saumur_xbar.toml

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include tb/bench.mk
include tools/eco.mk
include flow/eco_flow.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: test layout-checks bench early check-floorplan signoff clean

# landing checks
# The bench and the layout run side by side, since they share no files.
test:
	$(MAKE) -j 2 bench layout-checks

# The early sign-off check takes longest, so it starts beside the others once placement is saved.
layout-checks:
	$(MAKE) place
	$(MAKE) -j 5 early equiv check-floorplan scan-shift reset-x

# Revision B's bench, coverage and mutants follow the base's, on its patched RTL.
CONFIG_B = signoff/saumur_xbar_b.toml

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench
	$(MAKE) rtl-b
	$(SIGNOFF) run $(CONFIG_B) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench_b

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

check-floorplan:
	$(PNR) -exit -no_init scripts/check_floorplan.tcl

# whole sign-off of both revisions from a clean checkout
# Each revision's own checks and hand-off views are made from its final layout, and its sign-off run
# follows even when one of them fails, so that one pass gives every result. The two runs go one after
# the other, since each needs most of the machine's memory. Revision B's layout starts from the base's.
# The sign-off run times each mode at three corners side by side, one thread each, and the slow
# corner's constraint audit of each mode (about 5 hours) waits for a free thread: at 3 threads or fewer
# the two audits run one after the other. 12 threads leave the machine three cores.
SIGNOFF_THREADS ?= 12
SIGNOFF_ARGS ?=
FINAL_CHECKS = SCAN_NETLIST=$(BUILD)/flow/6_final.v RESET_NETLIST=$(BUILD)/flow/6_final.v FIGURES_DEF=$(BUILD)/flow/6_final.def
FINAL_CHECKS_B = RESET_NETLIST=$(ECO2_DIR)/flow/6_final.v RESET_RTL_FILES=$(ECO2_RTL)/files.f \
  FIGURES_DEF=$(ECO2_DIR)/flow/6_final.def CHECKS_DIR=$(BUILD_B)/checks

.PHONY: signoff-base signoff-b

signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-b || status=1; \
	exit $$status

signoff-base: $(BUILD)/flow/6_final.gds
	status=0; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) $(FINAL_CHECKS) design-figures scan-shift reset-x || status=1; \
	$(MAKE) -j 5 views-base || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-b: $(ECO2_DIR)/flow/6_final.gds
	status=0; \
	$(MAKE) clock-report CLOCK_REPORT_DIR=$(ECO2_DIR)/flow || status=1; \
	$(MAKE) $(FINAL_CHECKS_B) design-figures scan-shift-b reset-x || status=1; \
	$(MAKE) -j 5 views || status=1; \
	$(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG = signoff/saumur_xbar.toml

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: test layout-checks bench early check-floorplan signoff clean

# landing checks
# The bench and the layout run side by side, since they share no files.
test:
	$(MAKE) -j 2 bench layout-checks

layout-checks:
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) check-floorplan design-figures scan-shift reset-x early

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/flow/3_place.def
	$(PNR) -exit -no_init scripts/check_floorplan.tcl

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*

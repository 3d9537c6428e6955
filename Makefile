BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG = signoff/saumur_xbar.toml

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: test bench early check-floorplan signoff clean

# landing checks, about twenty minutes
test: bench place equiv early check-floorplan

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/flow/3_place.def
	$(PNR) -exit -no_init scripts/check_floorplan.tcl

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*

# revision B's testbench runs on its own RTL in the simulator
# A design file holds twelve runs at most, so the seed-2 repeats of the base runs stand here
# rather than in design_b.json.
BENCH_DIR = $(BUILD)/bench
BENCH_B_REPEATS = +test=workload,+seed=2,+revision=b +test=random,+seed=2,+revision=b

.PHONY: bench-b

bench-b: rtl-b
	SIM_RTL='$(SIM_RTL)' FLOW_HOME=$(FLOW_HOME) scripts/run_bench.sh $(BENCH_DIR)/b design_b.json $(BUILD)/rtl_b/files.f $(BENCH_B_REPEATS)

include = "signoff/saumur_xbar.limits.toml"
design = "design_b.json"

# the base's time-outs, since revision B has its size
patience = 7

[files]
synth = "build/rev_b/eco2/synth/saumur_xbar.v"
def = "build/rev_b/eco2/flow/6_final.def"
gds = "build/rev_b/eco2/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/saumur_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/saumur_xbar_shift.sdc"]

# The limits give the scan ports a budget in shift only. In func they stay timed, with the budget of
# the CU ports, because the scan flops' scan inputs are timed in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, each released through a two-stage reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains and have no bypass, so shift reaches them as in functional mode"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.stage2_n"]
reason = "the register port's reset in cfg_clk, which holds the register port's clk reset synchronizer in reset until the cfg_clk half has left reset, and reaches only that synchronizer's clear pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.forward"]
reason = "register port request, a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "register port acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_write_in", "u_regs.cfg_addr_in", "u_regs.cfg_wdata_in"]
reason = "held access, stable while the request is forwarded, loaded in clk only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "read data, loaded before the acknowledge rises and taken in cfg_clk only by the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the clk and cfg_clk parts of the last scan chain, so that all sixteen chains stay within one flip-flop of each other"

# Revision B is the base layout with two ECOs. The clock tree keeps its cells and places. Its sinks
# change in two ways: the new flops hang on existing leaves, and seven ingress registers that the
# synthesis of revision B names after another kind of flop carry that name in the layout too.
[frozen]
start = "build/flow/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_loss_count.*", "u_rob_*.unexpected*", "u_cu_ingress_*.head_write*"]
reason = "the 24 loss-count flops of the first change and the 8 unexpected-response flags of the second are new sinks of the clock tree, and the head_write registers of ports 1 to 7 are renamed to the names of the revision B synthesis"

# 2% of the 205,878 cells of the base that sign-off counts (205,854 placed cells and 24 macros)
[[goal]]
figure = "cells_moved"
max = 4117

# The shift check is shown failing on revision B's own netlist and chain list.
[[fault]]
name = "stuck_scan_enable_b"
build = "tests/cases/stuck_scan_enable.sh build/rev_b/eco2/flow/6_final.v"
command = "make scan-shift SCAN_NETLIST=build/rev_b/eco2/flow/6_final.v SCAN_CHAINS=build/rev_b/eco2/flow/scan_chains.txt"
says = "FAIL scan shift"
needs = ["build/rev_b/eco2/flow/6_final.v", "build/rev_b/eco2/flow/scan_chains.txt"]

[[fault]]
name = "swapped_pins_b"
build = "tests/cases/swapped_pins.sh build/rev_b/views/saumur_xbar_pins.csv"
command = "make check-pin-order"
says = "FAIL pin order"
needs = ["build/views/saumur_xbar_pins.csv", "build/rev_b/views/saumur_xbar_pins.csv"]

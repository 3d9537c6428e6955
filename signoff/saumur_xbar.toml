include = "signoff/saumur_xbar.limits.toml"
design = "design.json"

# about 200,000 cells after the clock tree and hold repair
# The slow-corner constraint audits of the two modes run side by side and go port by port, one
# session each over all 6,455 ports twice, at about 1.2 s a port. In the whole run signoff_4, at 3
# (180 minutes), both were stopped: the shift audit had begun its second pass 2 hours 37 minutes in,
# and the func audit was in its first pass 2 hours 21 minutes in. 7 allows 7 hours for about 5.
patience = 7

[files]
synth = "build/synth/saumur_xbar.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

# the pin order handed to the top, written by make views
[[rebuilt]]
committed = "doc/saumur_xbar_pins.csv"
built = "build/views/saumur_xbar_pins.csv"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the clk and cfg_clk parts of the last scan chain, so that all sixteen chains stay within one flip-flop of each other"

# Each of the project's own layout checks is shown failing on a planted fault. The build damages the
# copy of the project or of its built files, and the command is the check as make runs it.
[[fault]]
name = "stuck_scan_enable"
build = "tests/cases/stuck_scan_enable.sh build/flow/6_final.v"
command = "make scan-shift SCAN_NETLIST=build/flow/6_final.v"
says = "FAIL scan shift"
needs = ["build/flow/6_final.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/cases/rob_valid_no_reset.patch"
command = "make reset-x RESET_NETLIST="
says = "FAIL reset x"

[[fault]]
name = "macro_off_track"
build = "tests/cases/macro_off_track.sh build/flow/3_place.def"
command = "make check-floorplan"
says = "FAIL macro_track_phase"
needs = ["build/flow/3_place.def"]

[[fault]]
name = "slvt_heavy"
build = "tests/cases/slvt_heavy.sh build/flow/6_final.def"
command = "make design-figures FIGURES_DEF=build/flow/6_final.def"
says = "FAIL slvt share"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "late_port_clock"
build = "make late-port-clock-fault"
command = "make clock-report"
says = "port register spread"
needs = ["build/flow/6_final.odb"]

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is held low, so scan flops take their functional data and clock gates follow their enables.
# The layout flow sets flow_scan_free to leave it open, so that repair also sees the shift paths.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# fakeram7_64x256 has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
# and its setup and hold times grow by 10%, since the hold check is early and the setup check late
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# cu ports
set cu_inputs [get_ports {cu*_req_valid cu*_req_data* cu*_req_side* cu*_rsp_ready}]
set cu_outputs [get_ports {cu*_req_ready cu*_rsp_valid cu*_rsp_data* cu*_rsp_side*}]
set_input_delay {*}$core_outside -max 500 $cu_inputs
set_input_delay {*}$core_outside -min 0 $cu_inputs
set_output_delay {*}$core_outside -max 500 $cu_outputs
set_output_delay {*}$core_outside -min 0 $cu_outputs

# l2 ports
set l2_inputs [get_ports {l2c*_req_credit l2c*_rsp_valid l2c*_rsp_data* l2c*_rsp_side*}]
set l2_outputs [get_ports {l2c*_req_valid l2c*_req_data* l2c*_req_side* l2c*_rsp_ready}]
set_input_delay {*}$core_outside -max 400 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 400 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# scan ports
# They carry nothing in this mode, and get the cu port budget so that no port is left untimed.
# The last chain ends on the cfg_clk flops, so its output is timed against cfg_clk.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_output [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$register_outside -max 500 $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# resets
# rst_n and cfg_rst_n assert asynchronously and reach only the clear pins of the reset synchronizers.
# One core clock period bounds their skew across the synchronizers, and removal is not checked.
set reset_ports [get_ports {rst_n cfg_rst_n}]
# bound on the reset pins, one core clock period
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# no removal check, since release is synchronized
set_false_path -hold -from $reset_ports

# register port reset into clk
# The clk reset synchronizer of the register port is cleared by cfg_rst_n and by the cfg_clk reset
# synchronizer's output, so it releases only after the cfg_clk half has. That output reaches only its
# clear pins, and the synchronizer's two stages release it again in clk.
set cfg_reset_release [get_cells u_cfg_reset_sync.stage2_n*]
set cfg_core_reset_chain [get_cells u_cfg_reset_core_sync.stage*]
# bound of one clk period on this crossing
set_max_delay 1000 -ignore_clock_latency -from $cfg_reset_release -to $cfg_core_reset_chain
# no removal check, since release is synchronized in clk
set_false_path -hold -from $cfg_reset_release -to $cfg_core_reset_chain

# register port request into clk
# forward is a level taken by a two-stage synchronizer. The bound keeps its delay within one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.forward*] -to [get_cells u_regs.u_request_sync.stage1*]
# no hold check on this crossing
set_false_path -hold -from [get_cells u_regs.forward*] -to [get_cells u_regs.u_request_sync.stage1*]

# held access into clk
# The registered write, address and data are stable from before forward rises until after the access,
# and are loaded two clk edges after the synchronizer first sees the request.
set held_access [get_cells {u_regs.cfg_write_in* u_regs.cfg_addr_in* u_regs.cfg_wdata_in*}]
set access_registers [get_cells {u_regs.access_write* u_regs.access_addr* u_regs.access_wdata*}]
# bound of one clk period on this crossing
set_max_delay 1000 -ignore_clock_latency -from $held_access -to $access_registers
# no hold check on this crossing
set_false_path -hold -from $held_access -to $access_registers

# acknowledge into cfg_clk
# core_ack is a level taken by a two-stage synchronizer in cfg_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.core_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]
# no hold check on this crossing
set_false_path -hold -from [get_cells u_regs.core_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]

# read data into cfg_clk
# read_hold is loaded on the clk edge that raises core_ack, and cfg_rdata takes it only once the
# synchronized acknowledge is high.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.cfg_rdata*]
# no hold check on this crossing
set_false_path -hold -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.cfg_rdata*]

# scan lockup into cfg_clk
# The lockup latch exists once the chains are stitched. It feeds only the scan input of the first
# cfg_clk flop of the last chain, which takes it only in shift, but that input is timed in this mode
# too, so the path keeps a bound like the other crossings.
set scan_lockup [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockup] > 0} {
  # bound on the lockup latch output
  set_max_delay 1000 -ignore_clock_latency -from $scan_lockup
  # no hold check on this crossing
  set_false_path -hold -from $scan_lockup
}

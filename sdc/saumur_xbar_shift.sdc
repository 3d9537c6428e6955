# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# core ports
set core_inputs [get_ports {cu*_req_valid cu*_req_data* cu*_req_side* cu*_rsp_ready l2c*_req_credit l2c*_rsp_valid l2c*_rsp_data* l2c*_rsp_side* scan_in*}]
set core_outputs [get_ports {cu*_req_ready cu*_rsp_valid cu*_rsp_data* cu*_rsp_side* l2c*_req_valid l2c*_req_data* l2c*_req_side* l2c*_rsp_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
# The last chain ends on the cfg_clk flops, so its output is timed against cfg_clk.
set register_outputs [get_ports {cfg_ack cfg_rdata* scan_out[15]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# resets
# rst_n and cfg_rst_n assert asynchronously and reach only the clear pins of the reset synchronizers,
# which stay out of the chains. The bound keeps their skew within 1000 ps, and removal is not checked.
set reset_ports [get_ports {rst_n cfg_rst_n}]
# bound on the reset pins, one core clock period
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# no removal check, since release is synchronized
set_false_path -hold -from $reset_ports

# register port reset into clk
# The synchronizers stay out of the chains, so the cfg_clk reset synchronizer's output still reaches the
# clear pins of the register port's clk reset synchronizer in this mode.
set cfg_reset_release [get_cells u_cfg_reset_sync.stage2_n*]
set cfg_core_reset_chain [get_cells u_cfg_reset_core_sync.stage*]
# bound of 1000 ps on this crossing
set_max_delay 1000 -ignore_clock_latency -from $cfg_reset_release -to $cfg_core_reset_chain
# no removal check, since release is synchronized in clk
set_false_path -hold -from $cfg_reset_release -to $cfg_core_reset_chain

# register port request into clk
# The synchronizers stay out of the chains, so forward still reaches the first stage in this mode.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.forward*] -to [get_cells u_regs.u_request_sync.stage1*]
# no hold check on this crossing
set_false_path -hold -from [get_cells u_regs.forward*] -to [get_cells u_regs.u_request_sync.stage1*]

# held access into clk
# The registered write, address and data are stable from before forward rises until after the access.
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
# cfg_rdata takes read_hold only once the synchronized acknowledge is high.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.cfg_rdata*]
# no hold check on this crossing
set_false_path -hold -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.cfg_rdata*]

rtl/xbar_pkg.sv
rtl/xbar_sync.sv
rtl/xbar_reset_sync.sv
rtl/xbar_clock_gate.sv
rtl/xbar_sram.sv
rtl/xbar_cu_ingress.sv
rtl/xbar_req_arbiter.sv
rtl/xbar_req_mux.sv
rtl/xbar_req_queue.sv
rtl/xbar_rsp_ingress.sv
rtl/xbar_rsp_alloc.sv
rtl/xbar_rsp_select.sv
rtl/xbar_rob.sv
rtl/xbar_regs.sv
rtl/saumur_xbar.sv

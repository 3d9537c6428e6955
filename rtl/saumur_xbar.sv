module saumur_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cu0_req_valid,
  output logic         cu0_req_ready,
  input  logic [255:0] cu0_req_data,
  input  logic [1:0]   cu0_req_side,
  output logic         cu0_rsp_valid,
  input  logic         cu0_rsp_ready,
  output logic [255:0] cu0_rsp_data,
  output logic [6:0]   cu0_rsp_side,
  input  logic         cu1_req_valid,
  output logic         cu1_req_ready,
  input  logic [255:0] cu1_req_data,
  input  logic [1:0]   cu1_req_side,
  output logic         cu1_rsp_valid,
  input  logic         cu1_rsp_ready,
  output logic [255:0] cu1_rsp_data,
  output logic [6:0]   cu1_rsp_side,
  input  logic         cu2_req_valid,
  output logic         cu2_req_ready,
  input  logic [255:0] cu2_req_data,
  input  logic [1:0]   cu2_req_side,
  output logic         cu2_rsp_valid,
  input  logic         cu2_rsp_ready,
  output logic [255:0] cu2_rsp_data,
  output logic [6:0]   cu2_rsp_side,
  input  logic         cu3_req_valid,
  output logic         cu3_req_ready,
  input  logic [255:0] cu3_req_data,
  input  logic [1:0]   cu3_req_side,
  output logic         cu3_rsp_valid,
  input  logic         cu3_rsp_ready,
  output logic [255:0] cu3_rsp_data,
  output logic [6:0]   cu3_rsp_side,
  input  logic         cu4_req_valid,
  output logic         cu4_req_ready,
  input  logic [255:0] cu4_req_data,
  input  logic [1:0]   cu4_req_side,
  output logic         cu4_rsp_valid,
  input  logic         cu4_rsp_ready,
  output logic [255:0] cu4_rsp_data,
  output logic [6:0]   cu4_rsp_side,
  input  logic         cu5_req_valid,
  output logic         cu5_req_ready,
  input  logic [255:0] cu5_req_data,
  input  logic [1:0]   cu5_req_side,
  output logic         cu5_rsp_valid,
  input  logic         cu5_rsp_ready,
  output logic [255:0] cu5_rsp_data,
  output logic [6:0]   cu5_rsp_side,
  input  logic         cu6_req_valid,
  output logic         cu6_req_ready,
  input  logic [255:0] cu6_req_data,
  input  logic [1:0]   cu6_req_side,
  output logic         cu6_rsp_valid,
  input  logic         cu6_rsp_ready,
  output logic [255:0] cu6_rsp_data,
  output logic [6:0]   cu6_rsp_side,
  input  logic         cu7_req_valid,
  output logic         cu7_req_ready,
  input  logic [255:0] cu7_req_data,
  input  logic [1:0]   cu7_req_side,
  output logic         cu7_rsp_valid,
  input  logic         cu7_rsp_ready,
  output logic [255:0] cu7_rsp_data,
  output logic [6:0]   cu7_rsp_side,
  output logic         l2c0_req_valid,
  output logic [255:0] l2c0_req_data,
  output logic [10:0]  l2c0_req_side,
  input  logic         l2c0_req_credit,
  input  logic         l2c0_rsp_valid,
  output logic         l2c0_rsp_ready,
  input  logic [255:0] l2c0_rsp_data,
  input  logic [9:0]   l2c0_rsp_side,
  output logic         l2c1_req_valid,
  output logic [255:0] l2c1_req_data,
  output logic [10:0]  l2c1_req_side,
  input  logic         l2c1_req_credit,
  input  logic         l2c1_rsp_valid,
  output logic         l2c1_rsp_ready,
  input  logic [255:0] l2c1_rsp_data,
  input  logic [9:0]   l2c1_rsp_side,
  output logic         l2c2_req_valid,
  output logic [255:0] l2c2_req_data,
  output logic [10:0]  l2c2_req_side,
  input  logic         l2c2_req_credit,
  input  logic         l2c2_rsp_valid,
  output logic         l2c2_rsp_ready,
  input  logic [255:0] l2c2_rsp_data,
  input  logic [9:0]   l2c2_rsp_side,
  output logic         l2c3_req_valid,
  output logic [255:0] l2c3_req_data,
  output logic [10:0]  l2c3_req_side,
  input  logic         l2c3_req_credit,
  input  logic         l2c3_rsp_valid,
  output logic         l2c3_rsp_ready,
  input  logic [255:0] l2c3_rsp_data,
  input  logic [9:0]   l2c3_rsp_side,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import xbar_pkg::*;

  // resets
  logic core_reset;
  logic output_reset;
  logic cfg_reset;
  logic cfg_reset_core;
  logic core_reset_cfg;

  xbar_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  // handshake gates
  // A second copy of the core reset drives only the gates on the handshake outputs, so that
  // their paths to the pins avoid the reset tree of every control register.
  xbar_reset_sync u_output_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (output_reset)
  );

  xbar_reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  // The clk half of the register port leaves reset only after the cfg_clk half has, so that it
  // never sees a request that a cfg_clk edge has not yet cleared.
  xbar_reset_sync u_cfg_reset_core_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n && !cfg_reset),
    .reset (cfg_reset_core)
  );

  xbar_reset_sync u_core_reset_cfg_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .reset (core_reset_cfg)
  );

  // request path
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] port_offer;
  logic [NUM_PORTS-1:0] port_offer_write;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] port_grant;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] granted_data;
  logic [NUM_PORTS-1:0][REQ_SIDE_BITS-1:0] granted_side;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_offer;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_offer_write;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] channel_grant;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] select;
  logic [NUM_CHANNELS-1:0] mux_valid;
  logic [NUM_CHANNELS-1:0][BEAT_BITS-1:0] mux_data;
  logic [NUM_CHANNELS-1:0][REQ_SIDE_BITS-1:0] mux_side;
  logic [NUM_CHANNELS-1:0] beat_sent;

  // response path
  logic [NUM_CHANNELS-1:0] head_valid;
  logic [NUM_CHANNELS-1:0][2:0] head_port;
  logic [NUM_CHANNELS-1:0][BEAT_BITS-1:0] head_data;
  logic [NUM_CHANNELS-1:0][CU_RSP_SIDE_BITS-1:0] head_side;
  logic [NUM_CHANNELS-1:0] pop;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] bus_target;
  logic [NUM_CHANNELS-1:0][BEAT_BITS-1:0] bus_data;
  logic [NUM_CHANNELS-1:0][CU_RSP_SIDE_BITS-1:0] bus_side;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] bus_hit;
  logic [NUM_PORTS-1:0] select_valid;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] select_data;
  logic [NUM_PORTS-1:0][CU_RSP_SIDE_BITS-1:0] select_side;
  logic [NUM_PORTS-1:0] slot_alloc;
  logic [NUM_PORTS-1:0] slot_release;

  // registers and status
  logic [NUM_PORTS-1:0] port_enable;
  logic [NUM_PORTS-1:0][6:0] slot_limit;
  logic [NUM_PORTS-1:0][6:0] outstanding;
  logic [NUM_PORTS-1:0][15:0] dropped;
  logic [NUM_PORTS-1:0][15:0] stray;
  logic [NUM_CHANNELS-1:0][7:0] occupancy;
  logic [NUM_CHANNELS-1:0][7:0] credits;

  // ports against channels
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : gen_channel
      assign channel_offer[channel][port] = port_offer[port][channel];
      assign channel_offer_write[channel][port] = port_offer_write[port];
      assign port_grant[port][channel] = channel_grant[channel][port];
      assign bus_hit[port][channel] = bus_target[channel][port];
    end
  end

  // cu ingress
  xbar_cu_ingress #(
    .PORT (0)
  ) u_cu_ingress_0 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu0_req_valid),
    .cu_req_data  (cu0_req_data),
    .cu_req_side  (cu0_req_side),
    .cu_req_ready (cu0_req_ready),
    .offer        (port_offer[0]),
    .offer_write  (port_offer_write[0]),
    .grant        (port_grant[0]),
    .granted_data (granted_data[0]),
    .granted_side (granted_side[0]),
    .slot_alloc   (slot_alloc[0]),
    .slot_release (slot_release[0]),
    .port_enable  (port_enable[0]),
    .slot_limit   (slot_limit[0]),
    .outstanding  (outstanding[0]),
    .stray_count  (stray[0])
  );

  xbar_cu_ingress #(
    .PORT (1)
  ) u_cu_ingress_1 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu1_req_valid),
    .cu_req_data  (cu1_req_data),
    .cu_req_side  (cu1_req_side),
    .cu_req_ready (cu1_req_ready),
    .offer        (port_offer[1]),
    .offer_write  (port_offer_write[1]),
    .grant        (port_grant[1]),
    .granted_data (granted_data[1]),
    .granted_side (granted_side[1]),
    .slot_alloc   (slot_alloc[1]),
    .slot_release (slot_release[1]),
    .port_enable  (port_enable[1]),
    .slot_limit   (slot_limit[1]),
    .outstanding  (outstanding[1]),
    .stray_count  (stray[1])
  );

  xbar_cu_ingress #(
    .PORT (2)
  ) u_cu_ingress_2 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu2_req_valid),
    .cu_req_data  (cu2_req_data),
    .cu_req_side  (cu2_req_side),
    .cu_req_ready (cu2_req_ready),
    .offer        (port_offer[2]),
    .offer_write  (port_offer_write[2]),
    .grant        (port_grant[2]),
    .granted_data (granted_data[2]),
    .granted_side (granted_side[2]),
    .slot_alloc   (slot_alloc[2]),
    .slot_release (slot_release[2]),
    .port_enable  (port_enable[2]),
    .slot_limit   (slot_limit[2]),
    .outstanding  (outstanding[2]),
    .stray_count  (stray[2])
  );

  xbar_cu_ingress #(
    .PORT (3)
  ) u_cu_ingress_3 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu3_req_valid),
    .cu_req_data  (cu3_req_data),
    .cu_req_side  (cu3_req_side),
    .cu_req_ready (cu3_req_ready),
    .offer        (port_offer[3]),
    .offer_write  (port_offer_write[3]),
    .grant        (port_grant[3]),
    .granted_data (granted_data[3]),
    .granted_side (granted_side[3]),
    .slot_alloc   (slot_alloc[3]),
    .slot_release (slot_release[3]),
    .port_enable  (port_enable[3]),
    .slot_limit   (slot_limit[3]),
    .outstanding  (outstanding[3]),
    .stray_count  (stray[3])
  );

  xbar_cu_ingress #(
    .PORT (4)
  ) u_cu_ingress_4 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu4_req_valid),
    .cu_req_data  (cu4_req_data),
    .cu_req_side  (cu4_req_side),
    .cu_req_ready (cu4_req_ready),
    .offer        (port_offer[4]),
    .offer_write  (port_offer_write[4]),
    .grant        (port_grant[4]),
    .granted_data (granted_data[4]),
    .granted_side (granted_side[4]),
    .slot_alloc   (slot_alloc[4]),
    .slot_release (slot_release[4]),
    .port_enable  (port_enable[4]),
    .slot_limit   (slot_limit[4]),
    .outstanding  (outstanding[4]),
    .stray_count  (stray[4])
  );

  xbar_cu_ingress #(
    .PORT (5)
  ) u_cu_ingress_5 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu5_req_valid),
    .cu_req_data  (cu5_req_data),
    .cu_req_side  (cu5_req_side),
    .cu_req_ready (cu5_req_ready),
    .offer        (port_offer[5]),
    .offer_write  (port_offer_write[5]),
    .grant        (port_grant[5]),
    .granted_data (granted_data[5]),
    .granted_side (granted_side[5]),
    .slot_alloc   (slot_alloc[5]),
    .slot_release (slot_release[5]),
    .port_enable  (port_enable[5]),
    .slot_limit   (slot_limit[5]),
    .outstanding  (outstanding[5]),
    .stray_count  (stray[5])
  );

  xbar_cu_ingress #(
    .PORT (6)
  ) u_cu_ingress_6 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu6_req_valid),
    .cu_req_data  (cu6_req_data),
    .cu_req_side  (cu6_req_side),
    .cu_req_ready (cu6_req_ready),
    .offer        (port_offer[6]),
    .offer_write  (port_offer_write[6]),
    .grant        (port_grant[6]),
    .granted_data (granted_data[6]),
    .granted_side (granted_side[6]),
    .slot_alloc   (slot_alloc[6]),
    .slot_release (slot_release[6]),
    .port_enable  (port_enable[6]),
    .slot_limit   (slot_limit[6]),
    .outstanding  (outstanding[6]),
    .stray_count  (stray[6])
  );

  xbar_cu_ingress #(
    .PORT (7)
  ) u_cu_ingress_7 (
    .clk          (clk),
    .reset        (core_reset),
    .output_reset (output_reset),
    .scan_en      (scan_en),
    .cu_req_valid (cu7_req_valid),
    .cu_req_data  (cu7_req_data),
    .cu_req_side  (cu7_req_side),
    .cu_req_ready (cu7_req_ready),
    .offer        (port_offer[7]),
    .offer_write  (port_offer_write[7]),
    .grant        (port_grant[7]),
    .granted_data (granted_data[7]),
    .granted_side (granted_side[7]),
    .slot_alloc   (slot_alloc[7]),
    .slot_release (slot_release[7]),
    .port_enable  (port_enable[7]),
    .slot_limit   (slot_limit[7]),
    .outstanding  (outstanding[7]),
    .stray_count  (stray[7])
  );

  // request arbiters
  xbar_req_arbiter #(
    .CHANNEL (0)
  ) u_req_arbiter_0 (
    .clk         (clk),
    .reset       (core_reset),
    .offer       (channel_offer[0]),
    .offer_write (channel_offer_write[0]),
    .grant       (channel_grant[0]),
    .select      (select[0]),
    .beat_sent   (beat_sent[0]),
    .occupancy   (occupancy[0])
  );

  xbar_req_arbiter #(
    .CHANNEL (1)
  ) u_req_arbiter_1 (
    .clk         (clk),
    .reset       (core_reset),
    .offer       (channel_offer[1]),
    .offer_write (channel_offer_write[1]),
    .grant       (channel_grant[1]),
    .select      (select[1]),
    .beat_sent   (beat_sent[1]),
    .occupancy   (occupancy[1])
  );

  xbar_req_arbiter #(
    .CHANNEL (2)
  ) u_req_arbiter_2 (
    .clk         (clk),
    .reset       (core_reset),
    .offer       (channel_offer[2]),
    .offer_write (channel_offer_write[2]),
    .grant       (channel_grant[2]),
    .select      (select[2]),
    .beat_sent   (beat_sent[2]),
    .occupancy   (occupancy[2])
  );

  xbar_req_arbiter #(
    .CHANNEL (3)
  ) u_req_arbiter_3 (
    .clk         (clk),
    .reset       (core_reset),
    .offer       (channel_offer[3]),
    .offer_write (channel_offer_write[3]),
    .grant       (channel_grant[3]),
    .select      (select[3]),
    .beat_sent   (beat_sent[3]),
    .occupancy   (occupancy[3])
  );

  // request muxes
  xbar_req_mux u_req_mux_0 (
    .clk          (clk),
    .select       (select[0]),
    .granted_data (granted_data),
    .granted_side (granted_side),
    .mux_valid    (mux_valid[0]),
    .mux_data     (mux_data[0]),
    .mux_side     (mux_side[0])
  );

  xbar_req_mux u_req_mux_1 (
    .clk          (clk),
    .select       (select[1]),
    .granted_data (granted_data),
    .granted_side (granted_side),
    .mux_valid    (mux_valid[1]),
    .mux_data     (mux_data[1]),
    .mux_side     (mux_side[1])
  );

  xbar_req_mux u_req_mux_2 (
    .clk          (clk),
    .select       (select[2]),
    .granted_data (granted_data),
    .granted_side (granted_side),
    .mux_valid    (mux_valid[2]),
    .mux_data     (mux_data[2]),
    .mux_side     (mux_side[2])
  );

  xbar_req_mux u_req_mux_3 (
    .clk          (clk),
    .select       (select[3]),
    .granted_data (granted_data),
    .granted_side (granted_side),
    .mux_valid    (mux_valid[3]),
    .mux_data     (mux_data[3]),
    .mux_side     (mux_side[3])
  );

  // request queues
  xbar_req_queue #(
    .CHANNEL (0)
  ) u_req_queue_0 (
    .clk            (clk),
    .reset          (core_reset),
    .output_reset   (output_reset),
    .scan_en        (scan_en),
    .mux_valid      (mux_valid[0]),
    .mux_data       (mux_data[0]),
    .mux_side       (mux_side[0]),
    .l2c_req_credit (l2c0_req_credit),
    .l2c_req_valid  (l2c0_req_valid),
    .l2c_req_data   (l2c0_req_data),
    .l2c_req_side   (l2c0_req_side),
    .beat_sent      (beat_sent[0]),
    .credits        (credits[0])
  );

  xbar_req_queue #(
    .CHANNEL (1)
  ) u_req_queue_1 (
    .clk            (clk),
    .reset          (core_reset),
    .output_reset   (output_reset),
    .scan_en        (scan_en),
    .mux_valid      (mux_valid[1]),
    .mux_data       (mux_data[1]),
    .mux_side       (mux_side[1]),
    .l2c_req_credit (l2c1_req_credit),
    .l2c_req_valid  (l2c1_req_valid),
    .l2c_req_data   (l2c1_req_data),
    .l2c_req_side   (l2c1_req_side),
    .beat_sent      (beat_sent[1]),
    .credits        (credits[1])
  );

  xbar_req_queue #(
    .CHANNEL (2)
  ) u_req_queue_2 (
    .clk            (clk),
    .reset          (core_reset),
    .output_reset   (output_reset),
    .scan_en        (scan_en),
    .mux_valid      (mux_valid[2]),
    .mux_data       (mux_data[2]),
    .mux_side       (mux_side[2]),
    .l2c_req_credit (l2c2_req_credit),
    .l2c_req_valid  (l2c2_req_valid),
    .l2c_req_data   (l2c2_req_data),
    .l2c_req_side   (l2c2_req_side),
    .beat_sent      (beat_sent[2]),
    .credits        (credits[2])
  );

  xbar_req_queue #(
    .CHANNEL (3)
  ) u_req_queue_3 (
    .clk            (clk),
    .reset          (core_reset),
    .output_reset   (output_reset),
    .scan_en        (scan_en),
    .mux_valid      (mux_valid[3]),
    .mux_data       (mux_data[3]),
    .mux_side       (mux_side[3]),
    .l2c_req_credit (l2c3_req_credit),
    .l2c_req_valid  (l2c3_req_valid),
    .l2c_req_data   (l2c3_req_data),
    .l2c_req_side   (l2c3_req_side),
    .beat_sent      (beat_sent[3]),
    .credits        (credits[3])
  );

  // response ingress
  xbar_rsp_ingress #(
    .CHANNEL (0)
  ) u_rsp_ingress_0 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .l2c_rsp_valid (l2c0_rsp_valid),
    .l2c_rsp_data  (l2c0_rsp_data),
    .l2c_rsp_side  (l2c0_rsp_side),
    .l2c_rsp_ready (l2c0_rsp_ready),
    .head_valid    (head_valid[0]),
    .head_port     (head_port[0]),
    .head_data     (head_data[0]),
    .head_side     (head_side[0]),
    .pop           (pop[0])
  );

  xbar_rsp_ingress #(
    .CHANNEL (1)
  ) u_rsp_ingress_1 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .l2c_rsp_valid (l2c1_rsp_valid),
    .l2c_rsp_data  (l2c1_rsp_data),
    .l2c_rsp_side  (l2c1_rsp_side),
    .l2c_rsp_ready (l2c1_rsp_ready),
    .head_valid    (head_valid[1]),
    .head_port     (head_port[1]),
    .head_data     (head_data[1]),
    .head_side     (head_side[1]),
    .pop           (pop[1])
  );

  xbar_rsp_ingress #(
    .CHANNEL (2)
  ) u_rsp_ingress_2 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .l2c_rsp_valid (l2c2_rsp_valid),
    .l2c_rsp_data  (l2c2_rsp_data),
    .l2c_rsp_side  (l2c2_rsp_side),
    .l2c_rsp_ready (l2c2_rsp_ready),
    .head_valid    (head_valid[2]),
    .head_port     (head_port[2]),
    .head_data     (head_data[2]),
    .head_side     (head_side[2]),
    .pop           (pop[2])
  );

  xbar_rsp_ingress #(
    .CHANNEL (3)
  ) u_rsp_ingress_3 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .l2c_rsp_valid (l2c3_rsp_valid),
    .l2c_rsp_data  (l2c3_rsp_data),
    .l2c_rsp_side  (l2c3_rsp_side),
    .l2c_rsp_ready (l2c3_rsp_ready),
    .head_valid    (head_valid[3]),
    .head_port     (head_port[3]),
    .head_data     (head_data[3]),
    .head_side     (head_side[3]),
    .pop           (pop[3])
  );

  // response buses
  xbar_rsp_alloc u_rsp_alloc (
    .clk        (clk),
    .reset      (core_reset),
    .head_valid (head_valid),
    .head_port  (head_port),
    .head_data  (head_data),
    .head_side  (head_side),
    .pop        (pop),
    .bus_target (bus_target),
    .bus_data   (bus_data),
    .bus_side   (bus_side)
  );

  // response selects
  xbar_rsp_select #(
    .PORT (0)
  ) u_rsp_select_0 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[0]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[0]),
    .select_data  (select_data[0]),
    .select_side  (select_side[0])
  );

  xbar_rsp_select #(
    .PORT (1)
  ) u_rsp_select_1 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[1]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[1]),
    .select_data  (select_data[1]),
    .select_side  (select_side[1])
  );

  xbar_rsp_select #(
    .PORT (2)
  ) u_rsp_select_2 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[2]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[2]),
    .select_data  (select_data[2]),
    .select_side  (select_side[2])
  );

  xbar_rsp_select #(
    .PORT (3)
  ) u_rsp_select_3 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[3]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[3]),
    .select_data  (select_data[3]),
    .select_side  (select_side[3])
  );

  xbar_rsp_select #(
    .PORT (4)
  ) u_rsp_select_4 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[4]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[4]),
    .select_data  (select_data[4]),
    .select_side  (select_side[4])
  );

  xbar_rsp_select #(
    .PORT (5)
  ) u_rsp_select_5 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[5]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[5]),
    .select_data  (select_data[5]),
    .select_side  (select_side[5])
  );

  xbar_rsp_select #(
    .PORT (6)
  ) u_rsp_select_6 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[6]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[6]),
    .select_data  (select_data[6]),
    .select_side  (select_side[6])
  );

  xbar_rsp_select #(
    .PORT (7)
  ) u_rsp_select_7 (
    .clk          (clk),
    .reset        (core_reset),
    .bus_hit      (bus_hit[7]),
    .bus_data     (bus_data),
    .bus_side     (bus_side),
    .select_valid (select_valid[7]),
    .select_data  (select_data[7]),
    .select_side  (select_side[7])
  );

  // reorder buffers
  xbar_rob #(
    .PORT (0)
  ) u_rob_0 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[0]),
    .select_data   (select_data[0]),
    .select_side   (select_side[0]),
    .slot_alloc    (slot_alloc[0]),
    .slot_release  (slot_release[0]),
    .cu_rsp_valid  (cu0_rsp_valid),
    .cu_rsp_data   (cu0_rsp_data),
    .cu_rsp_side   (cu0_rsp_side),
    .cu_rsp_ready  (cu0_rsp_ready),
    .dropped_count (dropped[0])
  );

  xbar_rob #(
    .PORT (1)
  ) u_rob_1 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[1]),
    .select_data   (select_data[1]),
    .select_side   (select_side[1]),
    .slot_alloc    (slot_alloc[1]),
    .slot_release  (slot_release[1]),
    .cu_rsp_valid  (cu1_rsp_valid),
    .cu_rsp_data   (cu1_rsp_data),
    .cu_rsp_side   (cu1_rsp_side),
    .cu_rsp_ready  (cu1_rsp_ready),
    .dropped_count (dropped[1])
  );

  xbar_rob #(
    .PORT (2)
  ) u_rob_2 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[2]),
    .select_data   (select_data[2]),
    .select_side   (select_side[2]),
    .slot_alloc    (slot_alloc[2]),
    .slot_release  (slot_release[2]),
    .cu_rsp_valid  (cu2_rsp_valid),
    .cu_rsp_data   (cu2_rsp_data),
    .cu_rsp_side   (cu2_rsp_side),
    .cu_rsp_ready  (cu2_rsp_ready),
    .dropped_count (dropped[2])
  );

  xbar_rob #(
    .PORT (3)
  ) u_rob_3 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[3]),
    .select_data   (select_data[3]),
    .select_side   (select_side[3]),
    .slot_alloc    (slot_alloc[3]),
    .slot_release  (slot_release[3]),
    .cu_rsp_valid  (cu3_rsp_valid),
    .cu_rsp_data   (cu3_rsp_data),
    .cu_rsp_side   (cu3_rsp_side),
    .cu_rsp_ready  (cu3_rsp_ready),
    .dropped_count (dropped[3])
  );

  xbar_rob #(
    .PORT (4)
  ) u_rob_4 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[4]),
    .select_data   (select_data[4]),
    .select_side   (select_side[4]),
    .slot_alloc    (slot_alloc[4]),
    .slot_release  (slot_release[4]),
    .cu_rsp_valid  (cu4_rsp_valid),
    .cu_rsp_data   (cu4_rsp_data),
    .cu_rsp_side   (cu4_rsp_side),
    .cu_rsp_ready  (cu4_rsp_ready),
    .dropped_count (dropped[4])
  );

  xbar_rob #(
    .PORT (5)
  ) u_rob_5 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[5]),
    .select_data   (select_data[5]),
    .select_side   (select_side[5]),
    .slot_alloc    (slot_alloc[5]),
    .slot_release  (slot_release[5]),
    .cu_rsp_valid  (cu5_rsp_valid),
    .cu_rsp_data   (cu5_rsp_data),
    .cu_rsp_side   (cu5_rsp_side),
    .cu_rsp_ready  (cu5_rsp_ready),
    .dropped_count (dropped[5])
  );

  xbar_rob #(
    .PORT (6)
  ) u_rob_6 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[6]),
    .select_data   (select_data[6]),
    .select_side   (select_side[6]),
    .slot_alloc    (slot_alloc[6]),
    .slot_release  (slot_release[6]),
    .cu_rsp_valid  (cu6_rsp_valid),
    .cu_rsp_data   (cu6_rsp_data),
    .cu_rsp_side   (cu6_rsp_side),
    .cu_rsp_ready  (cu6_rsp_ready),
    .dropped_count (dropped[6])
  );

  xbar_rob #(
    .PORT (7)
  ) u_rob_7 (
    .clk           (clk),
    .reset         (core_reset),
    .output_reset  (output_reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid[7]),
    .select_data   (select_data[7]),
    .select_side   (select_side[7]),
    .slot_alloc    (slot_alloc[7]),
    .slot_release  (slot_release[7]),
    .cu_rsp_valid  (cu7_rsp_valid),
    .cu_rsp_data   (cu7_rsp_data),
    .cu_rsp_side   (cu7_rsp_side),
    .cu_rsp_ready  (cu7_rsp_ready),
    .dropped_count (dropped[7])
  );

  // register port
  xbar_regs u_regs (
    .clk            (clk),
    .core_reset     (core_reset),
    .cfg_reset_core (cfg_reset_core),
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .port_enable    (port_enable),
    .slot_limit     (slot_limit),
    .outstanding    (outstanding),
    .dropped        (dropped),
    .stray          (stray),
    .occupancy      (occupancy),
    .credits        (credits)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 1ns;
  localparam realtime CFG_PERIOD = 10ns;
  localparam int CONTROL_BITS = 25;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;

  // cu ports
  logic [7:0] cu_req_valid = '0;
  logic [7:0] cu_req_ready;
  logic [7:0][255:0] cu_req_data = '0;
  logic [7:0][1:0] cu_req_side = '0;
  logic [7:0] cu_rsp_valid;
  logic [7:0] cu_rsp_ready = '0;
  logic [7:0][255:0] cu_rsp_data;
  logic [7:0][6:0] cu_rsp_side;

  // l2 ports
  logic [3:0] l2_req_valid;
  logic [3:0][255:0] l2_req_data;
  logic [3:0][10:0] l2_req_side;
  logic [3:0] l2_req_credit = '0;
  logic [3:0] l2_rsp_valid = '0;
  logic [3:0] l2_rsp_ready;
  logic [3:0][255:0] l2_rsp_data = '0;
  logic [3:0][9:0] l2_rsp_side = '0;

  // register port and scan
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  saumur_xbar u_dut (
    .clk (clk),
    .rst_n (rst_n),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cu0_req_valid (cu_req_valid[0]),
    .cu0_req_ready (cu_req_ready[0]),
    .cu0_req_data (cu_req_data[0]),
    .cu0_req_side (cu_req_side[0]),
    .cu0_rsp_valid (cu_rsp_valid[0]),
    .cu0_rsp_ready (cu_rsp_ready[0]),
    .cu0_rsp_data (cu_rsp_data[0]),
    .cu0_rsp_side (cu_rsp_side[0]),
    .cu1_req_valid (cu_req_valid[1]),
    .cu1_req_ready (cu_req_ready[1]),
    .cu1_req_data (cu_req_data[1]),
    .cu1_req_side (cu_req_side[1]),
    .cu1_rsp_valid (cu_rsp_valid[1]),
    .cu1_rsp_ready (cu_rsp_ready[1]),
    .cu1_rsp_data (cu_rsp_data[1]),
    .cu1_rsp_side (cu_rsp_side[1]),
    .cu2_req_valid (cu_req_valid[2]),
    .cu2_req_ready (cu_req_ready[2]),
    .cu2_req_data (cu_req_data[2]),
    .cu2_req_side (cu_req_side[2]),
    .cu2_rsp_valid (cu_rsp_valid[2]),
    .cu2_rsp_ready (cu_rsp_ready[2]),
    .cu2_rsp_data (cu_rsp_data[2]),
    .cu2_rsp_side (cu_rsp_side[2]),
    .cu3_req_valid (cu_req_valid[3]),
    .cu3_req_ready (cu_req_ready[3]),
    .cu3_req_data (cu_req_data[3]),
    .cu3_req_side (cu_req_side[3]),
    .cu3_rsp_valid (cu_rsp_valid[3]),
    .cu3_rsp_ready (cu_rsp_ready[3]),
    .cu3_rsp_data (cu_rsp_data[3]),
    .cu3_rsp_side (cu_rsp_side[3]),
    .cu4_req_valid (cu_req_valid[4]),
    .cu4_req_ready (cu_req_ready[4]),
    .cu4_req_data (cu_req_data[4]),
    .cu4_req_side (cu_req_side[4]),
    .cu4_rsp_valid (cu_rsp_valid[4]),
    .cu4_rsp_ready (cu_rsp_ready[4]),
    .cu4_rsp_data (cu_rsp_data[4]),
    .cu4_rsp_side (cu_rsp_side[4]),
    .cu5_req_valid (cu_req_valid[5]),
    .cu5_req_ready (cu_req_ready[5]),
    .cu5_req_data (cu_req_data[5]),
    .cu5_req_side (cu_req_side[5]),
    .cu5_rsp_valid (cu_rsp_valid[5]),
    .cu5_rsp_ready (cu_rsp_ready[5]),
    .cu5_rsp_data (cu_rsp_data[5]),
    .cu5_rsp_side (cu_rsp_side[5]),
    .cu6_req_valid (cu_req_valid[6]),
    .cu6_req_ready (cu_req_ready[6]),
    .cu6_req_data (cu_req_data[6]),
    .cu6_req_side (cu_req_side[6]),
    .cu6_rsp_valid (cu_rsp_valid[6]),
    .cu6_rsp_ready (cu_rsp_ready[6]),
    .cu6_rsp_data (cu_rsp_data[6]),
    .cu6_rsp_side (cu_rsp_side[6]),
    .cu7_req_valid (cu_req_valid[7]),
    .cu7_req_ready (cu_req_ready[7]),
    .cu7_req_data (cu_req_data[7]),
    .cu7_req_side (cu_req_side[7]),
    .cu7_rsp_valid (cu_rsp_valid[7]),
    .cu7_rsp_ready (cu_rsp_ready[7]),
    .cu7_rsp_data (cu_rsp_data[7]),
    .cu7_rsp_side (cu_rsp_side[7]),
    .l2c0_req_valid (l2_req_valid[0]),
    .l2c0_req_data (l2_req_data[0]),
    .l2c0_req_side (l2_req_side[0]),
    .l2c0_req_credit (l2_req_credit[0]),
    .l2c0_rsp_valid (l2_rsp_valid[0]),
    .l2c0_rsp_ready (l2_rsp_ready[0]),
    .l2c0_rsp_data (l2_rsp_data[0]),
    .l2c0_rsp_side (l2_rsp_side[0]),
    .l2c1_req_valid (l2_req_valid[1]),
    .l2c1_req_data (l2_req_data[1]),
    .l2c1_req_side (l2_req_side[1]),
    .l2c1_req_credit (l2_req_credit[1]),
    .l2c1_rsp_valid (l2_rsp_valid[1]),
    .l2c1_rsp_ready (l2_rsp_ready[1]),
    .l2c1_rsp_data (l2_rsp_data[1]),
    .l2c1_rsp_side (l2_rsp_side[1]),
    .l2c2_req_valid (l2_req_valid[2]),
    .l2c2_req_data (l2_req_data[2]),
    .l2c2_req_side (l2_req_side[2]),
    .l2c2_req_credit (l2_req_credit[2]),
    .l2c2_rsp_valid (l2_rsp_valid[2]),
    .l2c2_rsp_ready (l2_rsp_ready[2]),
    .l2c2_rsp_data (l2_rsp_data[2]),
    .l2c2_rsp_side (l2_rsp_side[2]),
    .l2c3_req_valid (l2_req_valid[3]),
    .l2c3_req_data (l2_req_data[3]),
    .l2c3_req_side (l2_req_side[3]),
    .l2c3_req_credit (l2_req_credit[3]),
    .l2c3_rsp_valid (l2_rsp_valid[3]),
    .l2c3_rsp_ready (l2_rsp_ready[3]),
    .l2c3_rsp_data (l2_rsp_data[3]),
    .l2c3_rsp_side (l2_rsp_side[3]),
    .cfg_req (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // handshake outputs
  logic [CONTROL_BITS-1:0] control;

  assign control = {cfg_ack, l2_rsp_ready, l2_req_valid, cu_rsp_valid, cu_req_ready};

  function automatic string control_name(int index);
    if (index < 8) begin
      return $sformatf("cu%0d_req_ready", index);
    end else if (index < 16) begin
      return $sformatf("cu%0d_rsp_valid", index - 8);
    end else if (index < 20) begin
      return $sformatf("l2c%0d_req_valid", index - 16);
    end else if (index < 24) begin
      return $sformatf("l2c%0d_rsp_ready", index - 20);
    end
    return "cfg_ack";
  endfunction

  int checks;
  int faults;

  task automatic check_control(bit in_reset);
    checks++;
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if ($isunknown(control[index]) || (in_reset && control[index] !== 1'b0)) begin
        faults++;
        if (faults <= 10) begin
          $display("%t: %s is %b %s reset", $realtime, control_name(index), control[index], in_reset ? "in" : "after");
        end
      end
    end
  endtask

  // clocks, cfg_clk offset so that no edges meet
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_PERIOD / 40);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    int reset_checks;
    $timeformat(-9, 1, " ns", 0);

    // both resets fall before the first clock edge, so that assertion is an edge
    #0.1ns;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1ns;
    repeat (100) begin
      @(negedge clk);
      check_control(1'b1);
    end
    reset_checks = checks;

    #0.4ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (300) begin
      @(negedge clk);
      check_control(1'b0);
    end

    $display("control outputs after reset: cu req ready %b, cu rsp valid %b, l2 req valid %b, l2 rsp ready %b, cfg_ack %b",
             cu_req_ready, cu_rsp_valid, l2_req_valid, l2_rsp_ready, cfg_ack);
    if (faults != 0) begin
      $error("FAIL reset x: %0d unknown or wrong control bits in %0d checks", faults, checks);
    end else begin
      $display("PASS reset x: %0d control outputs known in %0d checks (%0d in reset, %0d after)",
               CONTROL_BITS, checks, reset_checks, checks - reset_checks);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int NUM_CHAINS = 16;
  localparam int MAX_SHIFT = 16384;
  localparam realtime PERIOD = 10ns;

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
  logic scan_en = 1'b1;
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

  // chain figures
  int chain_length [NUM_CHAINS];
  int chain_inversions [NUM_CHAINS];
  int compared [NUM_CHAINS];
  int mismatches [NUM_CHAINS];
  bit pattern [NUM_CHAINS][MAX_SHIFT];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift: cannot open %s", path);
    end
    for (int k = 0; k < NUM_CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inversions) != 3 || chain != k) begin
        $fatal(1, "FAIL scan shift: line %0d of %s is not chain %0d", k + 1, path, k);
      end
      if (length < 1 || 2 * length > MAX_SHIFT) begin
        $fatal(1, "FAIL scan shift: chain %0d has length %0d", k, length);
      end
      chain_length[k] = length;
      chain_inversions[k] = inversions;
    end
    $fclose(file);
  endtask

  // per-chain pseudo-random bits
  function automatic void make_patterns();
    for (int k = 0; k < NUM_CHAINS; k++) begin
      bit [31:0] state = 32'h9e3779b9 * (k + 1);
      for (int n = 0; n < MAX_SHIFT; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[0];
      end
    end
  endfunction

  // clocks at 100 MHz
  // cfg_clk rises a quarter period after clk, while the lockup latch ahead of the cfg_clk flops is closed.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    int cycles;
    int failed_chains;
    int total;
    read_chains();
    make_patterns();
    for (int k = 0; k < NUM_CHAINS; k++) begin
      cycles = (2 * chain_length[k] > cycles) ? 2 * chain_length[k] : cycles;
    end

    // sample and drive once a cycle, after both clocks have risen
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      #(PERIOD / 8);
      for (int k = 0; k < NUM_CHAINS; k++) begin
        if (n >= chain_length[k] && n < 2 * chain_length[k]) begin
          logic expected;
          expected = pattern[k][n - chain_length[k]] ^ chain_inversions[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", k, n, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = pattern[k][n];
      end
    end

    for (int k = 0; k < NUM_CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d inversions, %0d bits compared, %0d mismatches",
               k, chain_length[k], chain_inversions[k], compared[k], mismatches[k]);
      total += compared[k];
      if (mismatches[k] != 0 || compared[k] != chain_length[k]) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("FAIL scan shift: %0d of %0d chains wrong", failed_chains, NUM_CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains, %0d bits compared at scan_out after %0d shift cycles", NUM_CHAINS, total, cycles);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module saumur_xbar_tb;

  import xbar_ref_model::*;
  import xbar_cu_driver::*;
  import xbar_l2_model::*;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;

  // cu ports
  logic [NUM_PORTS-1:0] cu_req_valid;
  logic [NUM_PORTS-1:0] cu_req_ready;
  logic [NUM_PORTS-1:0][255:0] cu_req_data;
  logic [NUM_PORTS-1:0][1:0] cu_req_side;
  logic [NUM_PORTS-1:0] cu_rsp_valid;
  logic [NUM_PORTS-1:0] cu_rsp_ready;
  logic [NUM_PORTS-1:0][255:0] cu_rsp_data;
  logic [NUM_PORTS-1:0][6:0] cu_rsp_side;

  // l2 ports
  logic [NUM_CHANNELS-1:0] l2_req_valid;
  logic [NUM_CHANNELS-1:0][255:0] l2_req_data;
  logic [NUM_CHANNELS-1:0][10:0] l2_req_side;
  logic [NUM_CHANNELS-1:0] l2_req_credit;
  logic [NUM_CHANNELS-1:0] l2_rsp_valid;
  logic [NUM_CHANNELS-1:0] l2_rsp_ready;
  logic [NUM_CHANNELS-1:0][255:0] l2_rsp_data;
  logic [NUM_CHANNELS-1:0][9:0] l2_rsp_side;

  // register port and scan
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  saumur_xbar dut (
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

  // run settings
  string test_name;
  string revision;
  int seed;
  real period_ns;
  real cfg_period_ns;
  int watchdog_cycles;

  // bench state
  longint cycle;
  bit armed;
  bit in_reset;
  xbar_random random;
  reference_model model;
  cu_driver cu [NUM_PORTS];
  l2_model l2 [NUM_CHANNELS];

  // measurement window
  typedef enum int {
    WINDOW_IDLE,
    WINDOW_ARMED,
    WINDOW_OPEN,
    WINDOW_DONE
  } window_state_t;
  window_state_t window_state;
  int window_length;
  int window_start_channel;
  int window_cycles;
  int window_req [NUM_CHANNELS];
  int window_rsp [NUM_CHANNELS];
  int window_delivered [NUM_PORTS];
  int watch_rsp_port;
  int window_overlap;

  // grant order on one channel
  bit watch_writes;
  int watch_port;
  int watch_channel;
  int grants_since [NUM_PORTS];
  int watched_writes;
  int max_write_wait;

  // grant sequence on one channel
  int sequence_channel;
  int sequence_grants [NUM_PORTS];
  int write_run;
  int max_write_run;

  // disabled ports
  bit [NUM_PORTS-1:0] grant_forbidden;
  longint forbidden_after [NUM_PORTS];
  int packets_seen [NUM_PORTS];
  longint beats_sent;

  // write beats back to back at the l2 port
  bit check_write_spacing;
  int write_beats_due [NUM_CHANNELS];

  // response port stability
  bit [NUM_PORTS-1:0] rsp_waiting;
  logic [255:0] rsp_held_data [NUM_PORTS];
  logic [6:0] rsp_held_side [NUM_PORTS];

  // first transfers after a core reset
  longint release_cycle;
  int first_accept [NUM_PORTS];
  int first_rsp_ready [NUM_CHANNELS];

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // offset so that its edges miss those of a 1 ns clk
  initial begin
    cfg_clk = 1'b0;
    cfg_period_ns = 10.0;
    #0.25;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    #1;
    watchdog_cycles = (test_name == "errors") ? 150000 : 60000;
    repeat (watchdog_cycles) @(posedge clk);
    $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish(0);
  end

  task automatic core_handshakes_low(string when);
    if (cu_req_ready !== '0 || cu_rsp_valid !== '0 || l2_req_valid !== '0 || l2_rsp_ready !== '0) begin
      model.error($sformatf("handshake high %s: cu_req_ready %b cu_rsp_valid %b l2_req_valid %b l2_rsp_ready %b",
                            when, cu_req_ready, cu_rsp_valid, l2_req_valid, l2_rsp_ready));
    end
  endtask

  // handshakes fall with their reset, without a clock edge
  always @(negedge rst_n) begin
    if (armed) begin
      #0.001;
      core_handshakes_low("just after rst_n fell");
    end
  end

  always @(negedge clk) begin
    if (armed && !rst_n) begin
      core_handshakes_low("during core reset");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (armed) begin
      #0.001;
      if (cfg_ack !== 1'b0) begin
        model.error("cfg_ack high just after cfg_rst_n fell");
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (armed && !cfg_rst_n && cfg_ack !== 1'b0) begin
      model.error("cfg_ack high during register port reset");
    end
    if (armed && cfg_rst_n && rst_n && $isunknown(cfg_ack)) begin
      model.error("cfg_ack unknown");
    end
  end

  always @(posedge cfg_ack) begin
    if (armed && !rst_n) begin
      model.error("cfg_ack rose during core reset");
    end
  end

  // cu and l2 models, sampled and driven on clk
  always @(posedge clk) begin
    bit [NUM_PORTS-1:0] req_taken;
    bit [NUM_CHANNELS-1:0] rsp_taken;
    bit [NUM_CHANNELS-1:0] credits_short;
    int answered;
    request_entry entry;
    int port;
    int credits_before;

    cycle = cycle + 1;
    if (model != null) begin
      model.cycle = cycle;
    end

    if (!armed || !rst_n || model == null) begin
      in_reset = 1;
      if (model != null) begin
        model.reset();
        foreach (cu[p]) begin
          cu[p].reset();
        end
        foreach (l2[m]) begin
          l2[m].reset();
        end
      end
      rsp_waiting = '0;
      cu_req_valid <= '0;
      cu_req_data <= '0;
      cu_req_side <= '0;
      cu_rsp_ready <= '0;
      l2_req_credit <= '0;
      l2_rsp_valid <= '0;
      l2_rsp_data <= '0;
      l2_rsp_side <= '0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        foreach (first_accept[p]) begin
          first_accept[p] = -1;
        end
        foreach (first_rsp_ready[m]) begin
          first_rsp_ready[m] = -1;
        end
      end

      if ($isunknown(cu_req_ready) || $isunknown(cu_rsp_valid) || $isunknown(l2_req_valid) || $isunknown(l2_rsp_ready)) begin
        model.error($sformatf("handshake unknown: cu_req_ready %b cu_rsp_valid %b l2_req_valid %b l2_rsp_ready %b",
                              cu_req_ready, cu_rsp_valid, l2_req_valid, l2_rsp_ready));
      end

      // cu ports
      for (int p = 0; p < NUM_PORTS; p++) begin
        req_taken[p] = cu_req_valid[p] && cu_req_ready[p];
        if (req_taken[p]) begin
          model.accept_request(p, cu_req_data[p], cu_req_side[p]);
          if (first_accept[p] < 0) begin
            first_accept[p] = int'(cycle - release_cycle);
          end
        end

        if (rsp_waiting[p] && (cu_rsp_valid[p] !== 1'b1 || cu_rsp_data[p] !== rsp_held_data[p] || cu_rsp_side[p] !== rsp_held_side[p])) begin
          model.error($sformatf("port %0d: response beat changed or withdrawn before it was taken", p));
        end
        if (cu_rsp_valid[p] && cu_rsp_ready[p]) begin
          model.check_cu_response(p, cu_rsp_data[p], cu_rsp_side[p]);
          if (window_state == WINDOW_OPEN) begin
            window_delivered[p]++;
          end
        end
        rsp_waiting[p] = cu_rsp_valid[p] && !cu_rsp_ready[p];
        rsp_held_data[p] = cu_rsp_data[p];
        rsp_held_side[p] = cu_rsp_side[p];
      end

      // window start
      if (window_state == WINDOW_ARMED && (window_start_channel < 0 || l2_req_valid[window_start_channel])) begin
        window_state = WINDOW_OPEN;
      end

      // l2 ports
      answered = 0;
      credits_short = '0;
      for (int m = 0; m < NUM_CHANNELS; m++) begin
        if (first_rsp_ready[m] < 0 && l2_rsp_ready[m]) begin
          first_rsp_ready[m] = int'(cycle - release_cycle);
        end
        entry = null;
        credits_short[m] = l2[m].credits_held() < 2 && model.channel_busy(m);
        if (write_beats_due[m] > 0) begin
          if (check_write_spacing && !l2_req_valid[m]) begin
            model.error($sformatf("channel %0d: gap between the beats of a write with credits in hand", m));
          end
          write_beats_due[m]--;
        end
        if (l2_req_valid[m]) begin
          beats_sent++;
          credits_before = l2[m].credits_held();
          entry = model.check_l2_request(m, l2_req_data[m], l2_req_side[m]);
          // three credits in hand cover the whole write despite the one-edge lag of the credit flag
          if (check_write_spacing && entry != null && entry.write && credits_before >= 3) begin
            write_beats_due[m] = 2;
          end
          l2[m].receive(l2_req_data[m], l2_req_side[m], entry);
          if (window_state == WINDOW_OPEN) begin
            window_req[m]++;
          end
        end
        if (entry != null && entry.control) begin
          port = entry.port;
          packets_seen[port]++;
          if (m == sequence_channel) begin
            sequence_grants[port]++;
            write_run = entry.write ? write_run + 1 : 0;
            if (write_run > max_write_run) begin
              max_write_run = write_run;
            end
          end
          if (grant_forbidden[port] && cycle > forbidden_after[port]) begin
            model.error($sformatf("channel %0d: packet of disabled port %0d", m, port));
          end
          if (watch_writes && m == watch_channel) begin
            if (entry.write && port == watch_port) begin
              watched_writes++;
              if (grants_since[port] > max_write_wait) begin
                max_write_wait = grants_since[port];
              end
              if (grants_since[port] > model.loss_bound()) begin
                model.error($sformatf("channel %0d: write of port %0d granted after %0d other packets",
                                      m, port, grants_since[port]));
              end
            end
            foreach (grants_since[q]) begin
              grants_since[q]++;
            end
            grants_since[port] = 0;
          end
        end

        rsp_taken[m] = l2_rsp_valid[m] && l2_rsp_ready[m];
        if (rsp_taken[m]) begin
          if (window_state == WINDOW_OPEN) begin
            window_rsp[m]++;
          end
          if (int'(l2_rsp_side[m][2:0]) == watch_rsp_port) begin
            answered++;
          end
        end
        l2[m].step(l2_req_credit[m], l2_rsp_ready[m], rsp_taken[m]);
        l2_req_credit[m] <= l2[m].credit;
        l2_rsp_valid[m] <= l2[m].rsp_valid;
        l2_rsp_data[m] <= l2[m].rsp_data;
        l2_rsp_side[m] <= l2[m].rsp_side;
      end
      model.arbitration_step(credits_short);

      // window end
      if (window_state == WINDOW_OPEN) begin
        if (answered > 1) begin
          window_overlap++;
        end
        window_cycles++;
        if (window_cycles >= window_length) begin
          window_state = WINDOW_DONE;
        end
      end

      // cu drivers
      for (int p = 0; p < NUM_PORTS; p++) begin
        cu[p].step(req_taken[p]);
        cu_req_valid[p] <= cu[p].req_valid;
        cu_req_data[p] <= cu[p].req_beat.data;
        cu_req_side[p] <= cu[p].req_beat.kind;
        cu_rsp_ready[p] <= cu[p].rsp_ready;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic measure(int length, int start_channel);
    window_length = length;
    window_start_channel = start_channel;
    window_cycles = 0;
    window_overlap = 0;
    foreach (window_req[m]) begin
      window_req[m] = 0;
      window_rsp[m] = 0;
    end
    foreach (window_delivered[p]) begin
      window_delivered[p] = 0;
    end
    window_state = WINDOW_ARMED;
    while (window_state != WINDOW_DONE) begin
      @(negedge clk);
    end
    window_state = WINDOW_IDLE;
  endtask

  function automatic int per_kcycle(int beats, int length);
    return (beats * 1000) / length;
  endfunction

  function automatic bit all_idle();
    if (!model.drained()) begin
      return 0;
    end
    foreach (cu[p]) begin
      if (!cu[p].idle()) begin
        return 0;
      end
    end
    foreach (l2[m]) begin
      if (!l2[m].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // stop new packets and wait for every beat to arrive
  task automatic drain(int timeout);
    int waited;
    foreach (cu[p]) begin
      cu[p].generate_traffic = 0;
      cu[p].rsp_ready_percent = 100;
    end
    foreach (l2[m]) begin
      l2[m].hold = 0;
      if (l2[m].consume_percent == 0) begin
        l2[m].consume_percent = 100;
      end
    end
    waited = 0;
    while (!all_idle() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!all_idle()) begin
      model.error($sformatf("traffic not drained after %0d cycles", timeout));
      model.report_backlog();
    end
    cycles(30);
  endtask

  // four-phase register access, driven and sampled between cfg_clk edges
  task automatic register_request(bit write, bit [7:0] address, bit [31:0] data, bit wait_edge);
    if (wait_edge) begin
      @(negedge cfg_clk);
    end
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
  endtask

  // acknowledge taken, rest of the bus kept
  task automatic register_take_ack(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data, output bit acked);
    int waited;
    acked = 0;
    read_data = '0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n && waited < 300);
    if (!cfg_rst_n) begin
      cfg_req <= 1'b0;
      return;
    end
    if (cfg_ack !== 1'b1) begin
      model.error($sformatf("no cfg_ack for address %h", address));
      cfg_req <= 1'b0;
      return;
    end
    read_data = cfg_rdata;
    if (write) begin
      if (read_data !== '0) begin
        model.error($sformatf("cfg_rdata %h on a write acknowledge", read_data));
      end
      model.write_register(address, data);
    end
    cfg_req <= 1'b0;
    acked = 1;
  endtask

  task automatic register_finish(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data, output bit completed);
    int waited;
    bit acked;
    completed = 0;
    register_take_ack(write, address, data, read_data, acked);
    if (!acked) begin
      return;
    end
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && cfg_rst_n && waited < 300);
    if (cfg_ack !== 1'b0 && cfg_rst_n) begin
      model.error($sformatf("cfg_ack stays high after address %h", address));
    end
    completed = 1;
  endtask

  // model side of a write
  function automatic void expect_write(bit [7:0] address, bit [31:0] data);
    if (address == REG_PORT_ENABLE) begin
      model.enable_pending = 1;
    end
    // a raised slot limit may act before the acknowledge
    if (address[7:3] == REG_SLOT_LIMIT[7:3] && data >= 1 && data <= 64 && data > model.slot_limit[address[2:0]]) begin
      model.write_register(address, data);
    end
  endfunction

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit completed;
    expect_write(address, data);
    register_request(1'b1, address, data, 1'b1);
    register_finish(1'b1, address, data, ignored, completed);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit completed;
    register_request(1'b0, address, 32'd0, 1'b1);
    register_finish(1'b0, address, 32'd0, data, completed);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] value);
    bit [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      model.error($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  function automatic bit [31:0] idle_value(bit [7:0] address);
    bit [31:0] credits [NUM_CHANNELS];
    foreach (l2[m]) begin
      credits[m] = l2[m].credits_held();
    end
    return model.idle_register(address, credits);
  endfunction

  task automatic expect_idle_register(bit [7:0] address);
    bit [31:0] data;
    read_register(address, data);
    if (data !== idle_value(address)) begin
      model.error($sformatf("register %h reads %h, expected %h", address, data, idle_value(address)));
    end
  endtask

  // status after traffic has drained
  task automatic check_idle_registers(bit every_address);
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      expect_idle_register(REG_CREDITS + m);
      expect_idle_register(REG_QUEUE_OCCUPANCY + m);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_idle_register(REG_OUTSTANDING + p);
    end
    if (every_address) begin
      expect_idle_register(REG_PORT_ENABLE);
      expect_idle_register(REG_UNEXPECTED);
      for (int p = 0; p < NUM_PORTS; p++) begin
        expect_idle_register(REG_SLOT_LIMIT + p);
        expect_idle_register(REG_DROPPED + p);
        expect_idle_register(REG_STRAY + p);
      end
    end
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int hold_cycles);
    cycles(hold_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // first reset of both domains, after the settings of the test
  task automatic start();
    cycles(2);
    #(period_ns * 0.3);
    armed = 1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(4 * cfg_period_ns + 1.3);
    cfg_rst_n = 1'b1;
    release_core_reset(10);
    cycles(30);
  endtask

  task automatic traffic(int gap, int write_percent, int ready_percent);
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_RANDOM;
      cu[p].write_every = 0;
      cu[p].write_percent = write_percent;
      cu[p].gap_percent = gap;
      cu[p].rsp_ready_percent = ready_percent;
      cu[p].generate_traffic = 1;
    end
  endtask

  task automatic stop_traffic();
    foreach (cu[p]) begin
      cu[p].generate_traffic = 0;
    end
  endtask

  task automatic l2_timing(int delay_min, int delay_span, int interleave, int gap);
    foreach (l2[m]) begin
      l2[m].delay_min = delay_min;
      l2[m].delay_span = delay_span;
      l2[m].interleave_percent = interleave;
      l2[m].gap_percent = gap;
    end
  endtask

  function automatic int lowest(int values [NUM_CHANNELS]);
    int result;
    result = values[0];
    foreach (values[m]) begin
      if (values[m] < result) begin
        result = values[m];
      end
    end
    return result;
  endfunction

  function automatic int total(int values [NUM_CHANNELS]);
    int result;
    result = 0;
    foreach (values[m]) begin
      result += values[m];
    end
    return result;
  endfunction

  task automatic require_rate(string name, int rate);
    $display("FIGURE %s %0d", name, rate);
    if (rate < 990) begin
      model.error($sformatf("%s %0d is below 990", name, rate));
    end
  endtask

  // ports M and M+4 load channel M, three reads to each write
  task automatic test_workload();
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_FIXED;
      cu[p].fixed_channel = p % NUM_CHANNELS;
      cu[p].write_every = 4;
      cu[p].gap_percent = 0;
      cu[p].rsp_ready_percent = 100;
    end
    l2_timing(20, 7, 0, 0);
    model.mirror_on = 1;
    start();
    foreach (cu[p]) begin
      cu[p].generate_traffic = 1;
    end
    cycles(1000);
    measure(2000, -1);
    require_rate("req_beats_per_kcycle", per_kcycle(lowest(window_req), window_cycles));
    require_rate("rsp_beats_per_kcycle", per_kcycle(lowest(window_rsp), window_cycles));
    drain(3000);
    check_idle_registers(0);
  endtask

  // one packet at a time on an idle block
  task automatic test_latency();
    int read_latency;
    int write_latency;
    int request_latency;
    int response_latency;
    l2_timing(3, 5, 0, 0);
    model.mirror_on = 1;
    start();
    cycles(20);
    model.clear_latency();
    check_write_spacing = 1;
    for (int i = 0; i < 8; i++) begin
      cu[i].push_read(i % NUM_CHANNELS);
      drain(500);
      cu[(i + 3) % NUM_PORTS].push_write((i + 1) % NUM_CHANNELS);
      drain(500);
    end
    read_latency = model.max_read_latency;
    write_latency = model.max_write_latency;
    response_latency = model.max_rsp_latency;
    request_latency = (read_latency > write_latency) ? read_latency : write_latency;
    $display("read %0d, write %0d, response %0d cycles", read_latency, write_latency, response_latency);
    $display("FIGURE req_latency_cycles %0d", request_latency);
    $display("FIGURE rsp_latency_cycles %0d", response_latency);
    if (read_latency != 4 || write_latency != 6 || response_latency != 4) begin
      model.error("zero-load latency differs from 4, 6 and 4 cycles");
    end
    check_idle_registers(0);
  endtask

  // addresses spread over the channels, rate reported only
  task automatic test_random();
    l2_timing(4, 56, 20, 0);
    model.mirror_on = 1;
    start();
    traffic(0, 25, 100);
    foreach (cu[p]) begin
      cu[p].odd_kind_percent = 20;
    end
    cycles(500);
    measure(2000, -1);
    $display("FIGURE random_req_beats_per_kcycle %0d", per_kcycle(total(window_req), NUM_CHANNELS * window_cycles));
    $display("FIGURE random_rsp_beats_per_kcycle %0d", per_kcycle(total(window_rsp), NUM_CHANNELS * window_cycles));
    drain(4000);
    check_idle_registers(0);
  endtask

  task automatic check_first_transfers();
    $display("first request beats taken %0d to %0d edges after the reset, response ready after %0d",
             first_accept.min()[0], first_accept.max()[0], first_rsp_ready.max()[0]);
    foreach (first_accept[p]) begin
      if (first_accept[p] < 0 || first_accept[p] > 3) begin
        model.error($sformatf("port %0d: first request beat after reset taken at edge %0d", p, first_accept[p]));
      end
    end
    foreach (first_rsp_ready[m]) begin
      if (first_rsp_ready[m] < 0 || first_rsp_ready[m] > 3) begin
        model.error($sformatf("channel %0d: l2 response ready after reset at edge %0d", m, first_rsp_ready[m]));
      end
    end
  endtask

  // rst_n alone in mid-traffic, with a register write caught by it
  task automatic test_core_reset();
    bit [31:0] data;
    bit completed;
    l2_timing(4, 36, 10, 0);
    foreach (l2[m]) begin
      l2[m].consume_percent = 70;
    end
    start();
    traffic(0, 25, 80);
    cycles(300);

    // reset before the request reaches the core
    register_request(1'b1, REG_SLOT_LIMIT + 6, 23, 1'b1);
    #2;
    @(negedge clk);
    assert_core_reset();
    release_core_reset(25);
    register_finish(1'b1, REG_SLOT_LIMIT + 6, 23, data, completed);
    check_first_transfers();
    expect_register(REG_SLOT_LIMIT + 6, 23);
    cycles(300);

    // reset after the write has acted, with its acknowledge on the way back
    register_request(1'b1, REG_SLOT_LIMIT + 2, 11, 1'b1);
    @(posedge cfg_clk);
    #11;
    @(negedge clk);
    if (cfg_ack) begin
      model.error("cfg_ack within 12 ns of the request");
    end
    assert_core_reset();
    release_core_reset(25);
    register_finish(1'b1, REG_SLOT_LIMIT + 2, 11, data, completed);
    check_first_transfers();
    expect_register(REG_SLOT_LIMIT + 2, 11);
    expect_register(REG_SLOT_LIMIT + 6, 64);
    expect_register(REG_PORT_ENABLE, 8'hFF);
    cycles(300);

    drain(4000);
    check_idle_registers(1);
  endtask

  // write up to its acknowledge
  task automatic write_until_ack(bit [7:0] address, bit [31:0] data, output bit acked);
    bit [31:0] ignored;
    expect_write(address, data);
    register_request(1'b1, address, data, 1'b1);
    register_take_ack(1'b1, address, data, ignored, acked);
  endtask

  // cfg_rst_n pulse between cfg_clk edges
  task automatic pulse_cfg_reset(real offset, real width);
    @(posedge cfg_clk);
    #(offset);
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
  endtask

  // register after a reset, restored on a mismatch
  task automatic expect_control(string when, bit [7:0] address);
    bit [31:0] data;
    read_register(address, data);
    if (data !== idle_value(address)) begin
      model.error($sformatf("%s: register %h reads %h, expected %h", when, address, data, idle_value(address)));
      write_register(address, idle_value(address));
    end
  endtask

  // Once cfg_ack is taken the bus moves to a write of zero to PORT_ENABLE, and the pulse that follows
  // holds no cfg_clk edge, so the request is still forwarded when the clk half leaves reset. Nothing of
  // the moved bus may take effect.
  task automatic cfg_reset_after_ack(real offset, real width);
    bit acked;
    write_until_ack(REG_SLOT_LIMIT + 1, 33, acked);
    if (!acked) begin
      return;
    end
    cfg_write <= 1'b1;
    cfg_addr <= REG_PORT_ENABLE;
    cfg_wdata <= '0;
    pulse_cfg_reset(offset, width);
    repeat (3) @(negedge cfg_clk);
    expect_control($sformatf("cfg_rst_n %0.1f ns after the bus moved past an acknowledge", offset), REG_PORT_ENABLE);
    expect_control("cfg_rst_n after an acknowledged write", REG_SLOT_LIMIT + 1);
  endtask

  // Both resets follow an acknowledge, cfg_rst_n first (variant 0) or inside rst_n (variant 1), or come
  // a cycle earlier while cfg_ack is high and not yet taken (variant 2). The registers must keep their
  // reset values, since the acknowledged write is not performed again.
  task automatic resets_after_ack(bit [7:0] address, bit [31:0] data, int variant);
    bit acked;
    int waited;
    if (variant == 2) begin
      expect_write(address, data);
      register_request(1'b1, address, data, 1'b1);
      waited = 0;
      do begin
        @(posedge cfg_clk);
        #0.1;
        waited++;
      end while (cfg_ack !== 1'b1 && waited < 300);
      if (cfg_ack !== 1'b1) begin
        model.error($sformatf("no cfg_ack for address %h", address));
        cfg_req = 1'b0;
        return;
      end
      #0.7;
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      #0.8;
      rst_n = 1'b0;
    end else begin
      write_until_ack(address, data, acked);
      if (!acked) begin
        return;
      end
      @(posedge cfg_clk);
      #0.8;
      if (variant == 0) begin
        cfg_rst_n = 1'b0;
        #0.8;
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        #0.8;
        cfg_rst_n = 1'b0;
      end
    end
    #2.5;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    expect_control($sformatf("both resets after the acknowledge of a write of %h to %h (variant %0d)", data, address, variant),
                   address);
  endtask

  // cfg_rst_n alone in mid-access, with the core busy
  task automatic test_cfg_reset();
    bit [31:0] data;
    bit [31:0] old_limit;
    bit completed;
    longint beats_before;
    l2_timing(4, 36, 10, 0);
    start();
    traffic(30, 25, 90);
    cycles(200);

    for (int i = 0; i < 3; i++) begin
      old_limit = model.slot_limit[5];
      register_request(1'b1, REG_SLOT_LIMIT + 5, 9 + i, 1'b1);
      case (i)
        0: begin
          @(posedge cfg_clk);
          #3.7;
        end
        1: begin
          repeat (3) @(posedge cfg_clk);
          #6.1;
        end
        default: begin
          while (cfg_ack !== 1'b1) begin
            @(negedge cfg_clk);
          end
          @(posedge cfg_clk);
          #2.3;
        end
      endcase
      beats_before = beats_sent;
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #3.1;
      cfg_rst_n = 1'b1;

      // request present at the first cfg_clk edge after the reset
      register_request(1'b1, REG_SLOT_LIMIT + 3, 17 + i, 1'b0);
      register_finish(1'b1, REG_SLOT_LIMIT + 3, 17 + i, data, completed);
      if (!completed) begin
        model.error("register write after cfg_rst_n did not complete");
      end
      if (beats_sent == beats_before) begin
        model.error("core traffic stopped during the register port reset");
      end
      expect_register(REG_SLOT_LIMIT + 3, 17 + i);
      read_register(REG_SLOT_LIMIT + 5, data);
      if (data != old_limit && data != 9 + i) begin
        model.error($sformatf("abandoned write left SLOT_LIMIT_5 at %0d", data));
      end
      model.write_register(REG_SLOT_LIMIT + 5, data);
      cycles(50);
    end

    // register port reset after an acknowledge
    cfg_reset_after_ack(0.5, 1.0);
    cfg_reset_after_ack(1.3, 3.0);

    // both resets after an acknowledge
    resets_after_ack(REG_SLOT_LIMIT + 5, 56, 0);
    resets_after_ack(REG_SLOT_LIMIT + 5, 56, 1);
    resets_after_ack(REG_SLOT_LIMIT + 5, 56, 2);
    resets_after_ack(REG_PORT_ENABLE, 8'hF7, 0);
    cycles(50);

    drain(4000);
    check_idle_registers(0);
  endtask

  // enables and slot limits, at rest and in traffic
  task automatic test_config();
    bit [7:0] unlisted [18] = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h30, 8'h34, 8'h38,
                                8'h3C, 8'h40, 8'h48, 8'h6C, 8'h80, 8'h88, 8'hAC, 8'hC0, 8'hFF};
    int seen_before [NUM_PORTS];

    // a full credit counter reads all ones
    foreach (l2[m]) begin
      l2[m].capacity = 255;
    end
    start();
    cycles(300);

    // reset values and plain read-back
    check_idle_registers(1);
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 0);
    end
    write_register(REG_PORT_ENABLE, 32'hFFFF_FF5A);
    expect_register(REG_PORT_ENABLE, 32'h5A);
    write_register(REG_PORT_ENABLE, 32'h0000_01A5);
    expect_register(REG_PORT_ENABLE, 32'hA5);
    write_register(REG_PORT_ENABLE, 32'hFF);
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(REG_SLOT_LIMIT + p, p * 9 + 1);
      expect_register(REG_SLOT_LIMIT + p, p * 9 + 1);
    end
    write_register(REG_SLOT_LIMIT + 0, 0);
    write_register(REG_SLOT_LIMIT + 1, 65);
    write_register(REG_SLOT_LIMIT + 2, 127);
    write_register(REG_SLOT_LIMIT + 3, 64);
    for (int p = 0; p < 4; p++) begin
      expect_register(REG_SLOT_LIMIT + p, idle_value(REG_SLOT_LIMIT + p));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(REG_SLOT_LIMIT + p, 63);
      expect_register(REG_SLOT_LIMIT + p, 63);
    end

    // out of range as 32-bit values, in range in bits 6:0
    write_register(REG_SLOT_LIMIT + 4, 32'h0000_0105);
    write_register(REG_SLOT_LIMIT + 5, 32'h8000_0020);
    write_register(REG_SLOT_LIMIT + 6, 32'h0040_0000);
    for (int p = 4; p < 7; p++) begin
      expect_register(REG_SLOT_LIMIT + p, 63);
    end

    // writes to read-only and unused addresses
    write_register(REG_UNEXPECTED, 32'hFFFF_FFFF);
    write_register(REG_OUTSTANDING + 3, 32'h55);
    write_register(REG_DROPPED + 2, 7);
    write_register(REG_STRAY + 1, 9);
    write_register(REG_QUEUE_OCCUPANCY + 0, 3);
    write_register(REG_CREDITS + 1, 32'h77);
    write_register(8'h30, 32'h1234_5678);
    write_register(8'h40, 32'h0);
    write_register(8'h80, 32'h0);
    write_register(8'h04, 32'h5);
    write_register(8'h48, 32'h5);
    write_register(8'h88, 32'h5);
    check_idle_registers(1);
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 0);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(REG_SLOT_LIMIT + p, 64);
    end

    // port enable in traffic, with valid sometimes withdrawn
    traffic(80, 25, 100);
    foreach (cu[p]) begin
      cu[p].withdraw_percent = 10;
    end
    cycles(200);
    write_register(REG_PORT_ENABLE, 8'hDB);
    forbidden_after[2] = cycle + LIMIT_GRACE_CYCLES;
    forbidden_after[5] = cycle + LIMIT_GRACE_CYCLES;
    grant_forbidden = 8'h24;
    cycles(400);
    if (cu_req_ready[2] || cu_req_ready[5]) begin
      model.error("disabled port still ready after its buffer should be full");
    end
    seen_before = packets_seen;
    grant_forbidden = '0;
    write_register(REG_PORT_ENABLE, 8'hFF);
    cycles(200);
    if (packets_seen[2] == seen_before[2] || packets_seen[5] == seen_before[5]) begin
      model.error("ports 2 and 5 did not resume after enable");
    end
    write_register(REG_PORT_ENABLE, 8'h00);
    foreach (forbidden_after[p]) begin
      forbidden_after[p] = cycle + LIMIT_GRACE_CYCLES;
    end
    grant_forbidden = '1;
    cycles(200);
    grant_forbidden = '0;
    write_register(REG_PORT_ENABLE, 8'hFF);
    cycles(100);
    foreach (cu[p]) begin
      cu[p].withdraw_percent = 0;
    end

    // slot limit lowered below the outstanding reads, then raised
    cu[1].write_percent = 0;
    cu[1].gap_percent = 0;
    cu[1].rsp_ready_percent = 0;
    cycles(250);
    expect_register(REG_OUTSTANDING + 1, 64);
    write_register(REG_SLOT_LIMIT + 1, 3);
    cu[1].rsp_ready_percent = 50;
    cycles(300);
    cu[1].rsp_ready_percent = 0;
    cycles(200);
    expect_register(REG_OUTSTANDING + 1, 3);
    write_register(REG_SLOT_LIMIT + 1, 64);
    cycles(200);
    expect_register(REG_OUTSTANDING + 1, 64);
    cu[1].rsp_ready_percent = 100;
    cycles(100);

    // every port held at 63 and then at 64 outstanding reads
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(REG_SLOT_LIMIT + p, 63);
    end
    foreach (cu[p]) begin
      cu[p].write_percent = 0;
      cu[p].gap_percent = 0;
      cu[p].rsp_ready_percent = 0;
    end
    cycles(300);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_register(REG_OUTSTANDING + p, 63);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(REG_SLOT_LIMIT + p, 64);
    end
    cycles(100);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_register(REG_OUTSTANDING + p, 64);
    end
    foreach (cu[p]) begin
      cu[p].rsp_ready_percent = 100;
    end
    cycles(100);

    drain(4000);
    check_idle_registers(1);
  endtask

  // slow, stalled and single credits
  task automatic test_credits();
    bit [31:0] data;
    int withdrawals;
    int consume [4] = '{15, 35, 60, 100};
    int gaps [3] = '{0, 50, 90};
    int waited;
    withdrawals = 0;
    l2[2].capacity = 8;
    start();

    // one write among reads of seven ports, behind a full queue
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_FIXED;
      cu[p].fixed_channel = 2;
      cu[p].write_every = 0;
      cu[p].write_percent = 0;
      cu[p].gap_percent = 0;
      cu[p].rsp_ready_percent = 100;
    end
    cu[0].write_every = 3;
    l2[2].consume_percent = 0;
    watch_channel = 2;
    watch_port = 0;
    watched_writes = 0;
    max_write_wait = 0;
    grants_since = '{default: 0};
    watch_writes = 1;
    foreach (cu[p]) begin
      cu[p].generate_traffic = 1;
    end
    cycles(150);
    read_register(REG_QUEUE_OCCUPANCY + 2, data);
    $display("queue 2 holds %0d beats in the stall", data);
    if (data < 126 || data > 131) begin
      model.error($sformatf("QUEUE_OCCUPANCY_2 is %0d in an L2 stall", data));
    end
    expect_register(REG_CREDITS + 2, 0);
    l2[2].consume_percent = 50;

    // count only writes granted against a full queue
    cycles(300);
    watched_writes = 0;
    max_write_wait = 0;
    waited = 0;
    while (watched_writes < 6 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    watch_writes = 0;
    $display("%0d writes of port 0, at most %0d other packets before each", watched_writes, max_write_wait);
    if (watched_writes < 6) begin
      model.error("writes of port 0 starved behind reads");
    end
    drain(4000);

    // credits one at a time in bursts of traffic
    for (int round = 0; round < 6; round++) begin
      foreach (l2[m]) begin
        l2[m].consume_percent = consume[random.below(4)];
        l2[m].interleave_percent = 20;
      end
      traffic(gaps[random.below(3)], 30, 90);
      foreach (cu[p]) begin
        cu[p].odd_kind_percent = 10;
        cu[p].withdraw_percent = 10;
      end
      cycles(200);
      stop_traffic();
      cycles(60);
    end
    drain(4000);
    foreach (cu[p]) begin
      cu[p].withdraw_percent = 0;
      withdrawals += cu[p].withdrawals;
    end
    $display("%0d request beats withdrawn before they were taken", withdrawals);

    // full queue drained at one credit per cycle
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_FIXED;
      cu[p].fixed_channel = 1;
      cu[p].write_percent = 0;
      cu[p].gap_percent = 0;
      cu[p].rsp_ready_percent = 100;
      cu[p].generate_traffic = 1;
    end
    foreach (l2[m]) begin
      l2[m].consume_percent = 100;
      l2[m].interleave_percent = 0;
    end
    l2[1].consume_percent = 0;
    cycles(150);
    read_register(REG_QUEUE_OCCUPANCY + 1, data);
    if (data < 126 || data > 131) begin
      model.error($sformatf("QUEUE_OCCUPANCY_1 is %0d in an L2 stall", data));
    end
    l2[1].stream_credits = 1;
    l2[1].consume_percent = 100;
    measure(500, 1);
    require_rate("drain_beats_per_kcycle", per_kcycle(window_req[1], window_cycles));
    stop_traffic();
    cycles(100);
    l2[1].stream_credits = 0;
    drain(4000);
    check_idle_registers(0);
  endtask

  // response ready withheld, random and held high
  task automatic test_backpressure();
    l2_timing(4, 26, 10, 10);
    start();
    traffic(30, 25, 50);
    cycles(800);
    for (int p = 0; p < 4; p++) begin
      cu[p].rsp_ready_percent = 0;
    end
    cycles(400);
    for (int p = 0; p < 4; p++) begin
      cu[p].rsp_ready_percent = 100;
    end
    cycles(300);
    drain(4000);

    // one port answered by all four channels
    l2_timing(4, 16, 0, 0);
    cu[3].channel_mode = CHANNEL_ROTATE;
    cu[3].write_percent = 0;
    cu[3].gap_percent = 0;
    cu[3].rsp_ready_percent = 100;
    cu[3].generate_traffic = 1;
    watch_rsp_port = 3;
    cycles(300);
    measure(1000, -1);
    watch_rsp_port = -1;
    $display("cycles with beats for port 3 on two or more channels: %0d", window_overlap);
    require_rate("port_rsp_beats_per_kcycle", per_kcycle(window_delivered[3], window_cycles));
    if (window_overlap == 0) begin
      model.error("port 3 never received from two channels at once");
    end
    drain(4000);
    check_idle_registers(0);
  endtask

  // stray beats and bad responses
  task automatic test_errors();
    read_record second;
    int waited;
    int port;
    int kind_ports [4] = '{0, 3, 5, 7};
    int flood_ports [NUM_CHANNELS] = '{0, 2, 5, 7};
    l2_timing(4, 20, 0, 0);

    // credit counters read with bit 4 clear
    foreach (l2[m]) begin
      l2[m].capacity = 15;
    end
    start();
    traffic(85, 25, 100);
    foreach (cu[p]) begin
      if (p == 2 || p == 4 || p == 6) begin
        cu[p].generate_traffic = 0;
      end
    end

    // stray beats at packet boundaries of port 4
    cu[4].odd_kind_percent = 100;
    cu[4].push_beat(KIND_DATA, random.beat());
    cu[4].push_read(0);
    cu[4].push_beat(KIND_RESERVED, random.beat());
    cu[4].push_write(1);
    cu[4].push_beat(KIND_DATA, random.beat());
    cu[4].push_beat(KIND_DATA, random.beat());
    cu[4].push_read(2);
    cu[4].push_write(3);
    cu[4].push_read(3);
    cycles(200);

    // responses to slots that are not outstanding
    l2[0].push_injected(6, 10, 0, 1, random.beat());
    l2[3].push_injected(6, 63, 1, 1, random.beat());
    cycles(100);

    // duplicate response while an older read holds the line back
    l2[0].hold = 1;
    cu[2].push_read(0);
    cu[2].push_read(1);
    waited = 0;
    while (waited < 500 && !(model.pending[2].size() == 2 && model.pending[2][1].rsp_accepted[1] && model.pending[2][0].at_l2)) begin
      cycles(1);
      waited++;
    end
    if (waited >= 500) begin
      model.error("setup of the duplicate response failed");
    end else begin
      second = model.pending[2][1];
      cycles(20);
      l2[1].push_injected(2, second.slot, 0, 1, random.beat());
      l2[3].push_injected(2, second.slot, 1, 1, random.beat());
      l2[1].push_injected(2, (second.slot + 5) % NUM_SLOTS, 0, 1, random.beat());
      while (!(l2[1].inject.size() == 0 && l2[3].inject.size() == 0)) begin
        cycles(1);
      end
      cycles(20);
      if (model.pending[2].size() != 2) begin
        model.error("port 2 delivered a line past its oldest read");
      end
    end
    l2[0].hold = 0;
    cycles(100);

    // ports keep working afterwards, with valid sometimes withdrawn
    traffic(50, 25, 100);
    foreach (cu[p]) begin
      cu[p].withdraw_percent = 20;
    end
    cycles(300);
    drain(4000);
    foreach (cu[p]) begin
      cu[p].withdraw_percent = 0;
    end
    $display("dropped beats %0d at port 2 and %0d at port 6, stray beats %0d at port 4",
             model.dropped[2], model.dropped[6], model.stray[4]);
    check_idle_registers(1);

    // write data beats of every kind, back to back and then with gaps
    check_write_spacing = 1;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (kind_ports[i]) begin
        port = kind_ports[i];
        cu[port].gap_percent = pass * 60;
        for (int first = 0; first < 4; first++) begin
          for (int second = 0; second < 4; second++) begin
            cu[port].push_write_kinds((first + second + i) % NUM_CHANNELS, first, second);
          end
        end
        cu[port].push_read(i);
        cu[port].push_write_kinds((i + 1) % NUM_CHANNELS, KIND_DATA, KIND_DATA);
        cu[port].push_read((i + 2) % NUM_CHANNELS);
      end
      drain(3000);
    end
    check_write_spacing = 0;
    $display("%0d write data beats of kinds 0, 1 and 2 forwarded", model.odd_data_beats);

    // counters one short of saturation
    foreach (cu[p]) begin
      cu[p].gap_percent = 0;
      cu[p].stray_left = COUNTER_MAX - 1 - model.stray[p];
    end
    foreach (l2[m]) begin
      l2[m].flood_port = flood_ports[m];
      l2[m].flood_slot = 9 + 13 * m;
      l2[m].flood_left = COUNTER_MAX - 1 - model.dropped[flood_ports[m]];
    end
    drain(70000);
    check_error_counters();

    // past saturation, then further beats
    for (int round = 0; round < 2; round++) begin
      foreach (cu[p]) begin
        cu[p].stray_left = 3 + round * 300;
      end
      foreach (l2[m]) begin
        l2[m].flood_left = 3 + round * 300;
      end
      drain(1000);
      check_error_counters();
    end
    $display("stray beats %0d at port 0, dropped beats %0d at port 0", model.stray[0], model.dropped[0]);

    // every port still works
    traffic(30, 25, 100);
    cycles(400);
    drain(4000);
    check_idle_registers(1);
  endtask

  task automatic check_error_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_idle_register(REG_STRAY + p);
      expect_idle_register(REG_DROPPED + p);
    end
  endtask

  // one port alone at full rate
  task automatic test_stream();
    int read_rate;
    int write_rate;
    l2_timing(2, 2, 0, 0);
    start();
    cu[5].channel_mode = CHANNEL_FIXED;
    cu[5].fixed_channel = 2;
    cu[5].write_every = 0;
    cu[5].write_percent = 0;
    cu[5].gap_percent = 0;
    cu[5].rsp_ready_percent = 100;

    // answered in order, so the 64 slots last past the window
    l2[2].in_order = 1;
    cu[5].generate_traffic = 1;
    measure(100, 2);
    read_rate = per_kcycle(window_req[2], window_cycles);
    drain(2000);

    cu[5].write_percent = 100;
    cu[5].generate_traffic = 1;
    measure(1000, 2);
    write_rate = per_kcycle(window_req[2], window_cycles);
    drain(2000);

    require_rate("stream_read_beats_per_kcycle", read_rate);
    require_rate("stream_write_beats_per_kcycle", write_rate);
    check_idle_registers(0);
  endtask

  // write losses in a row, as counted from the l2 ports
  function automatic void report_losses();
    $display("write losses in a row at most %0d, %0d, %0d and %0d on channels 0 to 3 (bound %0d); %0d writes judged, %0d of them exactly, %0d not judged",
             model.max_losses[0], model.max_losses[1], model.max_losses[2], model.max_losses[3], model.loss_bound(),
             model.writes_judged, model.writes_exact, model.writes_open);
    if (model.mirror_on) begin
      $display("%0d grants predicted by the arbitration mirror", model.mirror_grants);
      if (model.mirror_grants == 0) begin
        model.error("the arbitration mirror judged no grant");
      end
    end
  endfunction

  function automatic loss_record find_losses(int port);
    foreach (model.losses[i]) begin
      if (model.losses[i].port == port) begin
        return model.losses[i];
      end
    end
    return null;
  endfunction

  // the next write of a port, counted exactly
  task automatic expect_losses(int port, int count);
    loss_record result;
    int waited;
    waited = 0;
    result = find_losses(port);
    while (result == null && waited < 500) begin
      cycles(1);
      waited++;
      result = find_losses(port);
    end
    if (result == null) begin
      model.error($sformatf("write of port %0d never reached its channel", port));
    end else if (!result.judged || result.low != result.high) begin
      model.error($sformatf("losses of the write of port %0d not counted exactly (%0d to %0d)", port, result.low, result.high));
    end else if (result.low != count) begin
      model.error($sformatf("write of port %0d lost %0d times in a row, expected %0d", port, result.low, count));
    end
  endtask

  // read-before-write priority and the loss bound
  task automatic test_read_priority();
    int writes;
    int fewest;
    int most;
    bit [NUM_PORTS-1:0] writers;
    l2_timing(4, 8, 0, 0);
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_FIXED;
      cu[p].write_every = 0;
      cu[p].write_percent = 0;
      cu[p].gap_percent = 0;
      cu[p].rsp_ready_percent = 100;
    end
    model.mirror_on = 1;
    start();

    // lone write behind the reads of the port before it, in bursts that stay clear of the slot limit
    cu[2].fixed_channel = 1;
    for (int i = 0; i < 3; i++) begin
      model.losses.delete();
      cu[2].packets_left = 24;
      cu[2].generate_traffic = 1;
      cycles(10);
      cu[3].push_write(1);
      expect_losses(3, model.revision_b ? URGENT_LOSSES : 0);
      drain(1000);
    end
    cu[2].packets_left = -1;

    // two writers among six readers on one channel
    writers = 8'h22;
    foreach (cu[p]) begin
      cu[p].fixed_channel = 2;
      cu[p].write_percent = writers[p] ? 100 : 0;
      cu[p].generate_traffic = 1;
    end
    model.losses.delete();
    sequence_grants = '{default: 0};
    write_run = 0;
    max_write_run = 0;
    sequence_channel = 2;
    cycles(1500);
    sequence_channel = -1;
    stop_traffic();
    writes = 0;
    fewest = 1000;
    most = 0;
    foreach (model.losses[i]) begin
      if (model.losses[i].channel == 2) begin
        writes++;
        if (!model.losses[i].judged || model.losses[i].low != model.losses[i].high) begin
          model.error($sformatf("losses of a write of port %0d not counted exactly", model.losses[i].port));
        end
        fewest = (model.losses[i].low < fewest) ? model.losses[i].low : fewest;
        most = (model.losses[i].low > most) ? model.losses[i].low : most;
      end
    end
    $display("channel 2: %0d writes lost %0d to %0d times in a row, at most %0d write grants in a row",
             writes, fewest, most, max_write_run);
    foreach (sequence_grants[p]) begin
      if (sequence_grants[p] < 20) begin
        model.error($sformatf("port %0d granted only %0d times on channel 2", p, sequence_grants[p]));
      end
    end
    if (max_write_run > 2) begin
      model.error($sformatf("%0d write grants in a row shut the reads out", max_write_run));
    end
    if (model.revision_b && fewest < URGENT_LOSSES) begin
      model.error($sformatf("a write won after %0d losses while reads were offered", fewest));
    end
    drain(2000);

    // the bound: seven writers reach four behind the reads of port 0
    foreach (cu[p]) begin
      cu[p].fixed_channel = 0;
      cu[p].write_percent = 0;
    end
    for (int round = 0; round < 2; round++) begin
      model.losses.delete();
      cu[0].packets_left = 40;
      cu[0].generate_traffic = 1;
      cycles(10);
      for (int p = 1; p < NUM_PORTS; p++) begin
        cu[p].push_write(0);
      end
      for (int p = 1; p < NUM_PORTS; p++) begin
        expect_losses(p, model.revision_b ? URGENT_LOSSES + p - 1 : p - 1);
      end
      drain(1000);
    end
    cu[0].packets_left = -1;

    // full offered load, ports M and M+4 on channel M and then every port on one channel
    foreach (model.max_losses[m]) begin
      model.max_losses[m] = 0;
    end
    foreach (cu[p]) begin
      cu[p].fixed_channel = p % NUM_CHANNELS;
      cu[p].write_every = 4;
      cu[p].generate_traffic = 1;
    end
    cycles(2000);
    $display("full load, ports M and M+4 on channel M: write losses in a row at most %0d, %0d, %0d and %0d",
             model.max_losses[0], model.max_losses[1], model.max_losses[2], model.max_losses[3]);
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      model.max_losses[m] = 0;
      foreach (cu[p]) begin
        cu[p].fixed_channel = m;
      end
      cycles(600);
      $display("full load, every port on channel %0d: write losses in a row at most %0d", m, model.max_losses[m]);
    end
    drain(3000);
    check_idle_registers(0);
  endtask

  task automatic wait_injected();
    int waited;
    waited = 0;
    while (waited < 1000 && (l2[0].inject.size() + l2[1].inject.size() + l2[2].inject.size() + l2[3].inject.size()) != 0) begin
      cycles(1);
      waited++;
    end
    if (waited >= 1000) begin
      model.error("injected response beats were not taken");
    end
    cycles(20);
  endtask

  // sticky flags of dropped response beats
  task automatic test_unexpected_flag();
    read_record second;
    int waited;
    bit acked;
    bit [31:0] data;
    l2_timing(4, 20, 0, 0);
    start();

    // traffic on ports 1 and 5 alone, so that port 6 has no read outstanding
    foreach (cu[p]) begin
      cu[p].channel_mode = CHANNEL_FIXED;
      cu[p].write_every = 0;
      cu[p].write_percent = 25;
      cu[p].gap_percent = 30;
      cu[p].rsp_ready_percent = 100;
    end
    cu[1].fixed_channel = 2;
    cu[5].fixed_channel = 3;
    cu[1].generate_traffic = 1;
    cu[5].generate_traffic = 1;
    cycles(200);
    expect_idle_register(REG_UNEXPECTED);

    // response to a slot that is not outstanding
    l2[0].push_injected(6, 10, 0, 0, random.beat());
    wait_injected();
    expect_idle_register(REG_UNEXPECTED);

    // zeros and the other ports' bits leave the flag
    write_register(REG_UNEXPECTED, 32'h0);
    expect_idle_register(REG_UNEXPECTED);
    write_register(REG_UNEXPECTED, 32'hFFFF_FFBF);
    expect_idle_register(REG_UNEXPECTED);
    write_register(REG_UNEXPECTED, 32'h40);
    expect_idle_register(REG_UNEXPECTED);

    // duplicate beat while an older read holds the line back
    l2[0].hold = 1;
    cu[6].push_read(0);
    cu[6].push_read(1);
    waited = 0;
    while (waited < 500 && !(model.pending[6].size() == 2 && model.pending[6][1].rsp_accepted[1] && model.pending[6][0].at_l2)) begin
      cycles(1);
      waited++;
    end
    if (waited >= 500) begin
      model.error("setup of the duplicate response failed");
    end else begin
      second = model.pending[6][1];
      l2[2].push_injected(6, second.slot, 1, 1, random.beat());
      wait_injected();
      expect_idle_register(REG_UNEXPECTED);
      if (model.pending[6].size() != 2) begin
        model.error("port 6 delivered a line past its oldest read");
      end
    end
    l2[0].hold = 0;
    cycles(100);
    write_register(REG_UNEXPECTED, 32'h40);
    expect_idle_register(REG_UNEXPECTED);

    // two flags, each cleared alone
    l2[1].push_injected(6, 40, 0, 1, random.beat());
    l2[3].push_injected(3, 20, 1, 1, random.beat());
    wait_injected();
    expect_idle_register(REG_UNEXPECTED);
    write_register(REG_UNEXPECTED, 32'h40);
    expect_idle_register(REG_UNEXPECTED);
    l2[2].push_injected(6, 41, 0, 0, random.beat());
    wait_injected();
    write_register(REG_UNEXPECTED, 32'h08);
    expect_idle_register(REG_UNEXPECTED);
    $display("dropped beats %0d at port 6 and %0d at port 3, flags %02h", model.dropped[6], model.dropped[3], model.unexpected);

    // drop after an acknowledged clear, then cfg_rst_n
    l2[0].push_injected(6, 42, 0, 0, random.beat());
    wait_injected();
    write_until_ack(REG_UNEXPECTED, 32'h40, acked);
    if (acked) begin
      l2[1].push_injected(6, 43, 1, 1, random.beat());
      pulse_cfg_reset(0.8, 2.0);
      wait_injected();
      read_register(REG_UNEXPECTED, data);
      if (data !== idle_value(REG_UNEXPECTED)) begin
        model.error($sformatf("drop after an acknowledged clear, then cfg_rst_n: register %h reads %h, expected %h",
                              REG_UNEXPECTED, data, idle_value(REG_UNEXPECTED)));
      end
      expect_idle_register(REG_DROPPED + 6);
    end

    // a flag left set is cleared by the core reset
    drain(3000);
    check_idle_registers(1);
    assert_core_reset();
    release_core_reset(20);
    cycles(30);
    expect_idle_register(REG_UNEXPECTED);
    expect_idle_register(REG_DROPPED + 6);
  endtask

  initial begin
    // pins at rest
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cu_req_valid = '0;
    cu_req_data = '0;
    cu_req_side = '0;
    cu_rsp_ready = '0;
    l2_req_credit = '0;
    l2_rsp_valid = '0;
    l2_rsp_data = '0;
    l2_rsp_side = '0;

    // bench state
    cycle = 0;
    armed = 0;
    in_reset = 1;
    release_cycle = 0;
    window_state = WINDOW_IDLE;
    window_length = 0;
    window_start_channel = -1;
    window_cycles = 0;
    window_overlap = 0;
    watch_rsp_port = -1;
    sequence_channel = -1;
    write_run = 0;
    max_write_run = 0;
    watch_writes = 0;
    watch_port = 0;
    watch_channel = 0;
    watched_writes = 0;
    max_write_wait = 0;
    grant_forbidden = '0;
    beats_sent = 0;
    check_write_spacing = 0;
    write_beats_due = '{default: 0};
    rsp_waiting = '0;
    foreach (packets_seen[p]) begin
      packets_seen[p] = 0;
      forbidden_after[p] = 0;
      grants_since[p] = 0;
      first_accept[p] = -1;
      window_delivered[p] = 0;
    end
    foreach (first_rsp_ready[m]) begin
      first_rsp_ready[m] = -1;
      window_req[m] = 0;
      window_rsp[m] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    random = new(64'(seed));
    model = new();
    model.revision_b = revision == "b";
    foreach (cu[p]) begin
      cu[p] = new(p, random);
    end
    foreach (l2[m]) begin
      l2[m] = new(m, random, model);
    end
    $display("test %s, seed %0d, revision %s", test_name, seed, revision);
    if (revision != "base" && revision != "b") begin
      model.error($sformatf("unknown revision %s", revision));
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "config": test_config();
      "credits": test_credits();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "stream": test_stream();
      "read_priority": test_read_priority();
      "unexpected_flag": test_unexpected_flag();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase

    report_losses();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", model.errors);
    end
    $finish(0);
  end

endmodule

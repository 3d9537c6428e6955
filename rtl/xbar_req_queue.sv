module xbar_req_queue #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         output_reset,
  input  logic         scan_en,
  input  logic         mux_valid,
  input  logic [255:0] mux_data,
  input  logic [10:0]  mux_side,
  input  logic         l2c_req_credit,
  output logic         l2c_req_valid,
  output logic [255:0] l2c_req_data,
  output logic [10:0]  l2c_req_side,
  output logic         beat_sent,
  output logic [7:0]   credits
);

  import xbar_pkg::*;

  localparam int STAGES = QUEUE_STAGE_DEPTH;
  localparam logic [1:0] STAGE_LAST = 2'(STAGES - 1);

  // credit input and counter
  logic       credit_in;
  logic       have_credit;
  logic [7:0] credit_count;

  always_ff @(posedge clk) begin
    credit_in <= l2c_req_credit;
  end

  // state
  logic [6:0] ring_head;
  logic [6:0] ring_tail;
  logic       ring_empty;
  logic       older_none;
  logic       hold_valid;
  logic [6:0] hold_entry;
  logic       read_pending;
  logic       read_odd;
  logic [1:0] stage_count;
  logic [1:0] stage_head;
  logic [1:0] stage_tail;
  logic       stage_open;
  logic       send_valid;

  logic [STAGES-1:0][BEAT_BITS-1:0]     stage_data;
  logic [STAGES-1:0][REQ_SIDE_BITS-1:0] stage_side;

  // where the incoming beat goes
  logic stage_empty;
  logic launch;
  logic stage_pop;
  logic direct_send;
  logic stage_bypass;
  logic ring_write;
  logic read_room;
  logic hold_blocks_read;
  logic read_issue;
  logic to_hold;
  logic direct_write;
  logic stage_push;

  assign stage_empty = stage_count == 2'd0;
  assign stage_pop = have_credit & !stage_empty;
  assign direct_send = mux_valid & older_none & stage_empty & have_credit;
  assign launch = direct_send | stage_pop;
  assign stage_bypass = mux_valid & older_none & !direct_send & (stage_open | stage_pop);
  assign ring_write = mux_valid & !direct_send & !stage_bypass;

  // macro read into staging, counting the read in flight
  assign read_room = stage_open | stage_pop;
  assign hold_blocks_read = hold_valid && hold_entry[0] == ring_head[0];
  assign read_issue = !ring_empty && read_room && !hold_blocks_read;

  // a write into the macro being read waits in the holding register
  assign to_hold = ring_write && read_issue && ring_tail[0] == ring_head[0];
  assign direct_write = ring_write & !to_hold;
  assign stage_push = read_pending | stage_bypass;

  // macros
  logic [1:0]                 macro_enable;
  logic [1:0]                 macro_write;
  logic [1:0][5:0]            macro_address;
  logic [1:0][BEAT_BITS-1:0]  macro_write_data;
  logic [1:0][BEAT_BITS-1:0]  macro_read_data;
  logic [BEAT_BITS-1:0]       hold_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_address[m] = ring_head[6:1];
      macro_write_data[m] = mux_data;
      if (hold_valid && hold_entry[0] == 1'(m)) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m] = hold_entry[6:1];
        macro_write_data[m] = hold_data;
      end else if (direct_write && ring_tail[0] == 1'(m)) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m] = ring_tail[6:1];
      end else if (read_issue && ring_head[0] == 1'(m)) begin
        macro_enable[m] = 1'b1;
      end
    end
  end

  xbar_sram u_sram_even (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  xbar_sram u_sram_odd (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  // holding register
  logic hold_clk;

  xbar_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (to_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= mux_data;
    hold_entry <= ring_tail;
  end

  // side fields of the ring entries
  logic [QUEUE_BEATS-1:0]                    side_load;
  logic [QUEUE_BEATS-1:0]                    side_clk;
  logic [QUEUE_BEATS-1:0][REQ_SIDE_BITS-1:0] side_store;
  logic [REQ_SIDE_BITS-1:0]                  read_side;

  for (genvar i = 0; i < QUEUE_BEATS; i++) begin : gen_side
    assign side_load[i] = ring_write && ring_tail == 7'(i);

    xbar_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (side_load[i]),
      .test_enable (scan_en),
      .gated_clk   (side_clk[i])
    );

    logic [REQ_SIDE_BITS-1:0] side;

    always_ff @(posedge side_clk[i]) begin
      side <= mux_side;
    end

    assign side_store[i] = side;
  end

  // the side field is taken on the read edge, before a new beat can reuse the entry of a full ring
  always_ff @(posedge clk) begin
    read_odd <= ring_head[0];
    read_side <= side_store[ring_head];
  end

  // staging entries
  logic [BEAT_BITS-1:0]     stage_in_data;
  logic [REQ_SIDE_BITS-1:0] stage_in_side;
  logic [STAGES-1:0]        stage_load;
  logic [STAGES-1:0]        stage_clk;

  assign stage_in_data = read_pending ? macro_read_data[read_odd] : mux_data;
  assign stage_in_side = read_pending ? read_side : mux_side;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    assign stage_load[i] = stage_push && stage_tail == 2'(i);

    xbar_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );

    logic [BEAT_BITS-1:0]     data;
    logic [REQ_SIDE_BITS-1:0] side;

    always_ff @(posedge stage_clk[i]) begin
      data <= stage_in_data;
      side <= stage_in_side;
    end

    assign stage_data[i] = data;
    assign stage_side[i] = side;
  end

  // next state, with the flags of the next cycle decoded ahead
  logic [7:0] credit_next;
  logic       ring_one;
  logic       ring_empty_next;
  logic [1:0] stage_count_next;
  logic [2:0] stage_reserved_next;

  assign credit_next = credit_count + 8'(credit_in) - 8'(launch);

  assign ring_one = ring_tail - ring_head == 7'd1;
  assign ring_empty_next = !ring_write && (ring_empty || (ring_one && read_issue));
  assign stage_count_next = stage_count + 2'(stage_push) - 2'(stage_pop);
  assign stage_reserved_next = 3'(stage_count_next) + 3'(read_issue);

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      have_credit <= 1'b0;
      send_valid <= 1'b0;
      beat_sent <= 1'b0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_empty <= 1'b1;
      older_none <= 1'b1;
      hold_valid <= 1'b0;
      read_pending <= 1'b0;
      stage_count <= '0;
      stage_head <= '0;
      stage_tail <= '0;
      stage_open <= 1'b1;
    end else begin
      credit_count <= credit_next;
      have_credit <= credit_next != 8'd0;
      send_valid <= launch;
      beat_sent <= launch;

      if (read_issue) begin
        ring_head <= ring_head + 7'd1;
      end

      if (ring_write) begin
        ring_tail <= ring_tail + 7'd1;
      end

      ring_empty <= ring_empty_next;
      older_none <= ring_empty_next && !read_issue;
      hold_valid <= to_hold;
      read_pending <= read_issue;
      stage_count <= stage_count_next;
      stage_open <= stage_reserved_next < 3'(STAGES);

      if (stage_pop) begin
        stage_head <= stage_head == STAGE_LAST ? 2'd0 : stage_head + 2'd1;
      end

      if (stage_push) begin
        stage_tail <= stage_tail == STAGE_LAST ? 2'd0 : stage_tail + 2'd1;
      end
    end
  end

  // l2 output register
  logic [BEAT_BITS-1:0]     send_data;
  logic [REQ_SIDE_BITS-1:0] send_side;
  logic [BEAT_BITS-1:0]     stage_head_data;
  logic [REQ_SIDE_BITS-1:0] stage_head_side;

  always_comb begin
    stage_head_data = '0;
    stage_head_side = '0;
    for (int i = 0; i < STAGES; i++) begin
      if (stage_head == 2'(i)) begin
        stage_head_data = stage_data[i];
        stage_head_side = stage_side[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_empty) begin
      send_data <= mux_data;
      send_side <= mux_side;
    end else begin
      send_data <= stage_head_data;
      send_side <= stage_head_side;
    end
  end

  assign l2c_req_valid = send_valid & !output_reset;
  assign l2c_req_data = send_data;
  assign l2c_req_side = send_side;
  assign credits = credit_count;

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ring_write && !read_issue && !ring_empty && ring_tail == ring_head));
      assert (!(hold_valid && direct_write && hold_entry[0] == ring_tail[0]));
      // the holding register has the newest entry and empties in the next cycle, so no read finds its entry there
      assert (!(hold_valid && !ring_empty && hold_entry == ring_head));
      assert (have_credit == (credit_count != 8'd0));
      assert (!(stage_push && stage_count == 2'(STAGES) && !stage_pop));
    end
  end

endmodule

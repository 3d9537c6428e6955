module xbar_cu_ingress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         output_reset,
  input  logic         scan_en,
  input  logic         cu_req_valid,
  input  logic [255:0] cu_req_data,
  input  logic [1:0]   cu_req_side,
  output logic         cu_req_ready,
  output logic [3:0]   offer,
  output logic         offer_write,
  input  logic [3:0]   grant,
  output logic [255:0] granted_data,
  output logic [10:0]  granted_side,
  output logic         slot_alloc,
  input  logic         slot_release,
  input  logic         port_enable,
  input  logic [6:0]   slot_limit,
  output logic [6:0]   outstanding,
  output logic [15:0]  stray_count
);

  import xbar_pkg::*;

  localparam int DEPTH = INGRESS_DEPTH;
  localparam logic [2:0] LAST_INDEX = 3'(DEPTH - 1);
  localparam logic [2:0] FULL_COUNT = 3'(DEPTH);

  // input registers
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic [1:0]           in_kind;
  logic                 in_ready;
  logic                 ready;

  always_ff @(posedge clk) begin
    in_valid <= cu_req_valid;
    in_data <= cu_req_data;
    in_kind <= cu_req_side;
  end

  // ready as seen at the edge that loaded the input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= cu_req_ready;
    end
  end

  assign cu_req_ready = ready & !output_reset;

  // framing
  logic [1:0]  data_left;
  logic        in_beat;
  logic        at_boundary;
  logic        in_read;
  logic        in_write;
  logic        stray;
  logic        push;
  logic        stray_full;
  logic [15:0] stray_next;

  assign in_beat = in_valid & in_ready;
  assign at_boundary = data_left == 2'd0;
  assign in_read = in_kind == KIND_READ;
  assign in_write = in_kind == KIND_WRITE;
  assign stray = in_beat & at_boundary & !in_read & !in_write;
  assign push = in_beat & !stray;
  assign stray_full = &stray_count;
  assign stray_next = stray_count + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_left <= '0;
      stray_count <= '0;
    end else begin
      if (push && at_boundary && in_write) begin
        data_left <= 2'd2;
      end else if (push && !at_boundary) begin
        data_left <= data_left - 2'd1;
      end

      if (stray && !stray_full) begin
        stray_count <= stray_next;
      end
    end
  end

  // buffer entries
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;

  logic [DEPTH-1:0]                      entry_load;
  logic [DEPTH-1:0]                      entry_clk;
  logic [DEPTH-1:0][BEAT_BITS-1:0]       entry_data;
  logic [DEPTH-1:0][1:0]                 entry_kind;
  logic [DEPTH-1:0]                      entry_control;
  logic [DEPTH-1:0]                      entry_write;
  logic [DEPTH-1:0][1:0]                 entry_channel;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_load[i] = push && tail == 3'(i);

    xbar_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_BITS-1:0] data;
    logic [1:0]           kind;
    logic                 control;
    logic                 write;
    logic [1:0]           channel;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
      kind <= in_kind;
      control <= at_boundary;
      write <= at_boundary & in_write;
      channel <= in_data[CHANNEL_LSB +: 2];
    end

    assign entry_data[i] = data;
    assign entry_kind[i] = kind;
    assign entry_control[i] = control;
    assign entry_write[i] = write;
    assign entry_channel[i] = channel;
  end

  // decoded head
  logic       head_valid;
  logic       head_control;
  logic       head_write;
  logic [1:0] head_channel;
  logic [1:0] send_left;
  logic       sending;
  logic       grant_any;
  logic       pop;
  logic [2:0] head_next_index;
  logic [2:0] tail_next_index;

  assign grant_any = |grant;
  assign sending = send_left != 2'd0;
  assign pop = grant_any | sending;
  assign head_next_index = head == LAST_INDEX ? 3'd0 : head + 3'd1;
  assign tail_next_index = tail == LAST_INDEX ? 3'd0 : tail + 3'd1;

  // head after a pop
  logic       popped_valid;
  logic       popped_control;
  logic       popped_write;
  logic [1:0] popped_channel;
  logic [2:0] popped_count;

  logic       second_control;
  logic       second_write;
  logic [1:0] second_channel;

  always_comb begin
    second_control = 1'b0;
    second_write = 1'b0;
    second_channel = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_next_index == 3'(i)) begin
        second_control = entry_control[i];
        second_write = entry_write[i];
        second_channel = entry_channel[i];
      end
    end
  end

  always_comb begin
    popped_count = count - 3'd1 + 3'(push);
    if (count >= 3'd2) begin
      popped_valid = 1'b1;
      popped_control = second_control;
      popped_write = second_write;
      popped_channel = second_channel;
    end else begin
      popped_valid = push;
      popped_control = at_boundary;
      popped_write = at_boundary & in_write;
      popped_channel = in_data[CHANNEL_LSB +: 2];
    end
  end

  // head without a pop
  logic       kept_valid;
  logic       kept_control;
  logic       kept_write;
  logic [1:0] kept_channel;
  logic [2:0] kept_count;

  always_comb begin
    kept_count = count + 3'(push);
    if (head_valid) begin
      kept_valid = 1'b1;
      kept_control = head_control;
      kept_write = head_write;
      kept_channel = head_channel;
    end else begin
      kept_valid = push;
      kept_control = at_boundary;
      kept_write = at_boundary & in_write;
      kept_channel = in_data[CHANNEL_LSB +: 2];
    end
  end

  // offer of a head state
  function automatic logic [3:0] offer_for(
    input logic       valid,
    input logic       control,
    input logic       write,
    input logic [1:0] channel,
    input logic [2:0] entries,
    input logic [6:0] reads,
    input logic       enabled,
    input logic [6:0] limit
  );
    logic qualified;
    qualified = valid & control & enabled & (write ? entries >= 3'd3 : reads < limit);
    offer_for = {4{qualified}} & (4'b0001 << channel);
  endfunction

  // next state with a grant in this cycle. Ready takes the input register as full whenever ready
  // was high, because the valid pin goes to its register with no logic in front.
  logic       granted_read;
  logic [6:0] outstanding_grant;
  logic [3:0] offer_grant;
  logic       ready_grant;

  assign granted_read = !head_write;
  assign outstanding_grant = outstanding + 7'(granted_read) - 7'(slot_release);
  assign offer_grant = offer_for(popped_valid, popped_control, popped_write, popped_channel, popped_count, outstanding_grant, port_enable, slot_limit);
  assign ready_grant = popped_count + 3'(ready) < FULL_COUNT;

  // next state without a grant
  logic       idle_valid;
  logic       idle_control;
  logic       idle_write;
  logic [1:0] idle_channel;
  logic [2:0] idle_count;
  logic [6:0] outstanding_idle;
  logic [3:0] offer_idle;
  logic       ready_idle;

  assign idle_valid = sending ? popped_valid : kept_valid;
  assign idle_control = sending ? popped_control : kept_control;
  assign idle_write = sending ? popped_write : kept_write;
  assign idle_channel = sending ? popped_channel : kept_channel;
  assign idle_count = sending ? popped_count : kept_count;
  assign outstanding_idle = outstanding - 7'(slot_release);
  assign offer_idle = offer_for(idle_valid, idle_control, idle_write, idle_channel, idle_count, outstanding_idle, port_enable, slot_limit);
  assign ready_idle = idle_count + 3'(ready) < FULL_COUNT;

  // the grant picks between the two prepared states
  logic [5:0] slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_control <= 1'b0;
      head_write <= 1'b0;
      head_channel <= '0;
      offer <= '0;
      offer_write <= 1'b0;
      ready <= 1'b0;
      outstanding <= '0;
      send_left <= '0;
      slot <= '0;
      slot_alloc <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail_next_index;
      end

      if (pop) begin
        head <= head_next_index;
      end

      if (grant_any) begin
        count <= popped_count;
        head_valid <= popped_valid;
        head_control <= popped_control;
        head_write <= popped_write;
        head_channel <= popped_channel;
        offer <= offer_grant;
        offer_write <= popped_write;
        ready <= ready_grant;
        outstanding <= outstanding_grant;
        send_left <= head_write ? 2'd2 : 2'd0;
      end else begin
        count <= idle_count;
        head_valid <= idle_valid;
        head_control <= idle_control;
        head_write <= idle_write;
        head_channel <= idle_channel;
        offer <= offer_idle;
        offer_write <= idle_write;
        ready <= ready_idle;
        outstanding <= outstanding_idle;
        send_left <= sending ? send_left - 2'd1 : 2'd0;
      end

      if (grant_any && granted_read) begin
        slot <= slot + 6'd1;
      end

      slot_alloc <= grant_any & granted_read;
    end
  end

  // granted-beat register, loaded on every edge and read by the mux only under its select
  logic [BEAT_BITS-1:0] head_data;
  logic [1:0]           head_kind;

  always_comb begin
    head_data = '0;
    head_kind = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 3'(i)) begin
        head_data = entry_data[i];
        head_kind = entry_kind[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_data <= head_data;
    granted_side[1:0] <= head_kind;
    granted_side[4:2] <= 3'(PORT);
    granted_side[10:5] <= (head_control && !head_write) ? slot : 6'd0;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((grant & (grant - 4'd1)) == '0);
      assert (!grant_any || (grant & ~offer) == '0);
      assert (!pop || count != 3'd0);
      assert (!push || count != FULL_COUNT || pop);
    end
  end

endmodule

module xbar_rob #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         output_reset,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [255:0] select_data,
  input  logic [6:0]   select_side,
  input  logic         slot_alloc,
  output logic         slot_release,
  output logic         cu_rsp_valid,
  output logic [255:0] cu_rsp_data,
  output logic [6:0]   cu_rsp_side,
  input  logic         cu_rsp_ready,
  output logic [15:0]  dropped_count
);

  import xbar_pkg::*;

  localparam int HOLD_ENTRIES = 2;
  localparam int OUTPUT_ENTRIES = 3;

  // slot table
  logic [NUM_SLOTS-1:0] slot_outstanding;
  logic [NUM_SLOTS-1:0] beat0_arrived;
  logic [NUM_SLOTS-1:0] beat1_arrived;
  logic [SLOT_BITS-1:0] alloc_slot;

  // release pointer and read in flight
  logic [SLOT_BITS-1:0] release_slot;
  logic                 release_beat;
  logic                 read_landing;
  logic [SLOT_BITS-1:0] landing_slot;
  logic                 landing_beat;

  // holding buffer
  logic [HOLD_ENTRIES-1:0]                hold_valid;
  logic [HOLD_ENTRIES-1:0][SLOT_BITS-1:0] hold_slot;
  logic [HOLD_ENTRIES-1:0]                hold_beat;
  logic [HOLD_ENTRIES-1:0][255:0]         hold_data;
  logic                                   hold_older;

  // output buffer, entry 0 drives the port
  logic [OUTPUT_ENTRIES-1:0]                       output_valid;
  logic [OUTPUT_ENTRIES-1:0][255:0]                output_data;
  logic [OUTPUT_ENTRIES-1:0][CU_RSP_SIDE_BITS-1:0] output_side;

  // macros
  logic [1:0]                macro_enable;
  logic [1:0]                macro_write;
  logic [1:0][SLOT_BITS-1:0] macro_address;
  logic [1:0][255:0]         macro_write_data;
  logic [1:0][255:0]         macro_read_data;

  xbar_sram u_sram_beat0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  xbar_sram u_sram_beat1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  // arrival check
  logic [SLOT_BITS-1:0] arrival_slot;
  logic                 arrival_beat;
  logic                 arrival_accept;
  logic                 arrival_drop;

  assign arrival_slot = select_side[SLOT_BITS-1:0];
  assign arrival_beat = select_side[SLOT_BITS];

  always_comb begin
    if (arrival_beat) begin
      arrival_accept = select_valid && slot_outstanding[arrival_slot] && !beat1_arrived[arrival_slot];
    end else begin
      arrival_accept = select_valid && slot_outstanding[arrival_slot] && !beat0_arrived[arrival_slot];
    end
  end

  assign arrival_drop = select_valid && !arrival_accept;

  // release choice
  logic [1:0] output_count;
  logic       output_room;
  logic       head_arrived;
  logic       head_in_hold;
  logic       hold_blocks_read;
  logic       read_want;
  logic       read_cancel;
  logic       read_go;
  logic       direct;
  logic       release_step;

  always_comb begin
    output_count = '0;
    for (int entry = 0; entry < OUTPUT_ENTRIES; entry++) begin
      output_count = output_count + 2'(output_valid[entry]);
    end
  end

  assign output_room = (3'(output_count) + 3'(read_landing)) < 3'(OUTPUT_ENTRIES);

  assign head_arrived = release_beat ? beat1_arrived[release_slot] : beat0_arrived[release_slot];

  always_comb begin
    head_in_hold = 1'b0;
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_valid[entry] && hold_slot[entry] == release_slot && hold_beat[entry] == release_beat) begin
        head_in_hold = 1'b1;
      end
    end
  end

  assign hold_blocks_read = (&hold_valid) && hold_beat[0] == release_beat && hold_beat[1] == release_beat;

  assign read_want = head_arrived && !head_in_hold && output_room;

  // with both holding entries waiting on the macro that the release wants, an
  // arrival for that macro would find no free entry, so the read yields
  assign read_cancel = hold_blocks_read && arrival_accept && arrival_beat == release_beat;

  assign read_go = read_want && !read_cancel;

  assign direct = arrival_accept && arrival_slot == release_slot && arrival_beat == release_beat
                  && !read_landing && output_room;

  assign release_step = read_go || direct;

  // macro scheduling, release read first, then holding, then arrival
  logic [1:0]                   macro_read;
  logic [1:0]                   hold_write;
  logic [1:0]                   hold_write_entry;
  logic [1:0]                   arrival_write;
  logic [1:0][HOLD_ENTRIES-1:0] hold_waiting;
  logic                         arrival_store;
  logic       arrival_hold;

  assign arrival_store = arrival_accept && !direct;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_read[macro] = read_go && release_beat == 1'(macro);
      for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
        hold_waiting[macro][entry] = hold_valid[entry] && hold_beat[entry] == 1'(macro);
      end
      hold_write[macro] = |hold_waiting[macro] && !macro_read[macro];
      if (&hold_waiting[macro]) begin
        hold_write_entry[macro] = hold_older;
      end else begin
        hold_write_entry[macro] = hold_waiting[macro][1];
      end
      arrival_write[macro] = arrival_store && arrival_beat == 1'(macro) && !macro_read[macro] && !hold_write[macro];
    end
  end

  assign arrival_hold = arrival_store && !(|arrival_write);

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_enable[macro] = macro_read[macro] || hold_write[macro] || arrival_write[macro];
      macro_write[macro] = hold_write[macro] || arrival_write[macro];
      if (macro_read[macro]) begin
        macro_address[macro] = release_slot;
      end else if (hold_write[macro]) begin
        macro_address[macro] = hold_slot[hold_write_entry[macro]];
      end else begin
        macro_address[macro] = arrival_slot;
      end
      if (hold_write[macro]) begin
        macro_write_data[macro] = hold_data[hold_write_entry[macro]];
      end else begin
        macro_write_data[macro] = select_data;
      end
    end
  end

  // holding buffer update
  logic [HOLD_ENTRIES-1:0] hold_leave;
  logic [HOLD_ENTRIES-1:0] hold_kept;
  logic                    hold_fill_entry;
  logic [HOLD_ENTRIES-1:0] hold_fill;

  always_comb begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      hold_leave[entry] = (hold_write[0] && hold_write_entry[0] == 1'(entry))
                          || (hold_write[1] && hold_write_entry[1] == 1'(entry));
      hold_kept[entry] = hold_valid[entry] && !hold_leave[entry];
    end
  end

  assign hold_fill_entry = hold_kept[0];

  always_comb begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      hold_fill[entry] = arrival_hold && hold_fill_entry == 1'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= '0;
      hold_older <= 1'b0;
    end else begin
      hold_valid <= hold_kept | hold_fill;
      if (arrival_hold && hold_kept[!hold_fill_entry]) begin
        hold_older <= !hold_fill_entry;
      end
    end
  end

  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : gen_hold
    logic                 gated_clk;
    logic [SLOT_BITS-1:0] slot;
    logic                 beat;
    logic [255:0]         data;

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hold_fill[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= arrival_slot;
      beat <= arrival_beat;
      data <= select_data;
    end

    assign hold_slot[entry] = slot;
    assign hold_beat[entry] = beat;
    assign hold_data[entry] = data;
  end

  // slot table update
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_outstanding <= '0;
      beat0_arrived <= '0;
      beat1_arrived <= '0;
      alloc_slot <= '0;
    end else begin
      if (arrival_accept && !arrival_beat) begin
        beat0_arrived[arrival_slot] <= 1'b1;
      end
      if (arrival_accept && arrival_beat) begin
        beat1_arrived[arrival_slot] <= 1'b1;
      end
      if (release_step && release_beat) begin
        slot_outstanding[release_slot] <= 1'b0;
        beat0_arrived[release_slot] <= 1'b0;
        beat1_arrived[release_slot] <= 1'b0;
      end
      if (slot_alloc) begin
        slot_outstanding[alloc_slot] <= 1'b1;
        alloc_slot <= alloc_slot + 1'b1;
      end
    end
  end

  // release pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      release_slot <= '0;
      release_beat <= 1'b0;
      read_landing <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (release_step) begin
        release_beat <= !release_beat;
        if (release_beat) begin
          release_slot <= release_slot + 1'b1;
        end
      end
      read_landing <= read_go;
      slot_release <= (direct && release_beat) || (read_landing && landing_beat);
    end
  end

  always_ff @(posedge clk) begin
    landing_slot <= release_slot;
    landing_beat <= release_beat;
  end

  // output buffer
  logic                        output_pop;
  logic                        output_push;
  logic [255:0]                push_data;
  logic [CU_RSP_SIDE_BITS-1:0] push_side;
  logic [1:0]                  push_position;
  logic                        load0;
  logic                        load1;
  logic                        load2;
  logic [OUTPUT_ENTRIES:0]     valid_shift;

  assign output_pop = cu_rsp_ready && cu_rsp_valid;
  assign output_push = direct || read_landing;

  always_comb begin
    if (read_landing) begin
      push_data = macro_read_data[landing_beat];
      push_side = {landing_beat, landing_slot};
    end else begin
      push_data = select_data;
      push_side = select_side;
    end
  end

  // entry numbers after the pop, where a pushed beat lands
  assign push_position = output_count - 2'(output_pop);

  assign load0 = output_pop || !output_valid[0];
  assign load1 = (output_pop && output_valid[2]) || push_position == 2'd1;
  assign load2 = push_position == 2'd2;

  always_comb begin
    valid_shift = {1'b0, output_valid};
    if (output_pop) begin
      valid_shift = valid_shift >> 1;
    end
    if (output_push) begin
      valid_shift[push_position] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else begin
      output_valid <= valid_shift[OUTPUT_ENTRIES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      if (output_pop && output_valid[1]) begin
        output_data[0] <= output_data[1];
        output_side[0] <= output_side[1];
      end else begin
        output_data[0] <= push_data;
        output_side[0] <= push_side;
      end
    end
  end

  logic gated_clk1;
  logic gated_clk2;

  xbar_clock_gate u_clock_gate_output1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (gated_clk1)
  );

  xbar_clock_gate u_clock_gate_output2 (
    .clk         (clk),
    .enable      (load2),
    .test_enable (scan_en),
    .gated_clk   (gated_clk2)
  );

  always_ff @(posedge gated_clk1) begin
    if (output_pop && output_valid[2]) begin
      output_data[1] <= output_data[2];
      output_side[1] <= output_side[2];
    end else begin
      output_data[1] <= push_data;
      output_side[1] <= push_side;
    end
  end

  always_ff @(posedge gated_clk2) begin
    output_data[2] <= push_data;
    output_side[2] <= push_side;
  end

  assign cu_rsp_valid = output_valid[0] && !output_reset;
  assign cu_rsp_data = output_data[0];
  assign cu_rsp_side = output_side[0];

  // drop counter
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (arrival_drop && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 1'b1;
    end
  end

endmodule

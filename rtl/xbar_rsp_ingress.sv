module xbar_rsp_ingress #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         output_reset,
  input  logic         scan_en,
  input  logic         l2c_rsp_valid,
  input  logic [255:0] l2c_rsp_data,
  input  logic [9:0]   l2c_rsp_side,
  output logic         l2c_rsp_ready,
  output logic         head_valid,
  output logic [2:0]   head_port,
  output logic [255:0] head_data,
  output logic [6:0]   head_side,
  input  logic         pop
);

  import xbar_pkg::*;

  localparam int DEPTH = RSP_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // input registers
  logic                        input_valid;
  logic                        input_taken;
  logic [255:0]                input_data;
  logic [L2_RSP_SIDE_BITS-1:0] input_side;
  logic                        ready_register;

  always_ff @(posedge clk) begin
    input_valid <= l2c_rsp_valid;
    input_data <= l2c_rsp_data;
    input_side <= l2c_rsp_side;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_taken <= 1'b0;
    end else begin
      input_taken <= l2c_rsp_ready;
    end
  end

  assign l2c_rsp_ready = ready_register && !output_reset;

  // split the side field into port and CU layout
  logic                        input_beat;
  logic [2:0]                  input_port;
  logic [CU_RSP_SIDE_BITS-1:0] input_cu_side;

  assign input_beat = input_valid && input_taken;
  assign input_port = input_side[2:0];
  assign input_cu_side = {input_side[9], input_side[8:3]};

  // buffer pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic                    next_ready;

  logic [DEPTH-1:0][255:0]                  entry_data;
  logic [DEPTH-1:0][CU_RSP_SIDE_BITS-1:0]   entry_side;
  logic [DEPTH-1:0][2:0]                    entry_port;

  always_comb begin
    next_read_pointer = read_pointer;
    if (pop) begin
      next_read_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  assign next_count = count + COUNT_BITS'(input_beat) - COUNT_BITS'(pop);

  // the pin valid stays out of this path, so the registered ready stands in
  // for the beat that this edge may bring into the input register
  assign next_ready = (32'(next_count) + 32'(ready_register) + 1) <= DEPTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_register <= 1'b0;
    end else begin
      if (input_beat) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= next_read_pointer;
      count <= next_count;
      ready_register <= next_ready;
    end
  end

  // buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                        load;
    logic                        gated_clk;
    logic [255:0]                data;
    logic [CU_RSP_SIDE_BITS-1:0] side;
    logic [2:0]                  port;

    assign load = input_beat && write_pointer == POINTER_BITS'(entry);

    xbar_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= input_data;
      side <= input_cu_side;
      port <= input_port;
    end

    assign entry_data[entry] = data;
    assign entry_side[entry] = side;
    assign entry_port[entry] = port;
  end

  // head fields for the allocator
  logic [2:0] next_head_port;

  always_comb begin
    if (count == COUNT_BITS'(pop)) begin
      next_head_port = input_port;
    end else begin
      next_head_port = entry_port[next_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= next_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    head_port <= next_head_port;
  end

  assign head_data = entry_data[read_pointer];
  assign head_side = entry_side[read_pointer];

endmodule

module xbar_rsp_select #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        bus_hit,
  input  logic [3:0][255:0] bus_data,
  input  logic [3:0][6:0]   bus_side,
  output logic              select_valid,
  output logic [255:0]      select_data,
  output logic [6:0]        select_side
);

  import xbar_pkg::*;

  logic [255:0]                next_data;
  logic [CU_RSP_SIDE_BITS-1:0] next_side;

  // and-or select, the allocator sends at most one bus per port
  always_comb begin
    next_data = '0;
    next_side = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      next_data = next_data | ({256{bus_hit[channel]}} & bus_data[channel]);
      next_side = next_side | ({CU_RSP_SIDE_BITS{bus_hit[channel]}} & bus_side[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |bus_hit;
    end
  end

  always_ff @(posedge clk) begin
    select_data <= next_data;
    select_side <= next_side;
  end

endmodule

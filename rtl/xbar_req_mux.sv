module xbar_req_mux (
  input  logic                  clk,
  input  logic [7:0]            select,
  input  logic [7:0][255:0]     granted_data,
  input  logic [7:0][10:0]      granted_side,
  output logic                  mux_valid,
  output logic [255:0]          mux_data,
  output logic [10:0]           mux_side
);

  import xbar_pkg::*;

  logic [BEAT_BITS-1:0]     merged_data;
  logic [REQ_SIDE_BITS-1:0] merged_side;

  // and-or over the ports
  always_comb begin
    merged_data = '0;
    merged_side = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      merged_data = merged_data | (granted_data[p] & {BEAT_BITS{select[p]}});
      merged_side = merged_side | (granted_side[p] & {REQ_SIDE_BITS{select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    mux_valid <= |select;
    mux_data <= merged_data;
    mux_side <= merged_side;
  end

endmodule

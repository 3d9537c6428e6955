module xbar_req_arbiter #(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] offer,
  input  logic [7:0] offer_write,
  output logic [7:0] grant,
  output logic [7:0] select,
  input  logic       beat_sent,
  output logic [7:0] occupancy
);

  import xbar_pkg::*;

  localparam logic [7:0] SPACE_LIMIT = 8'(QUEUE_BEATS + QUEUE_STAGE_DEPTH);
  localparam logic [7:0] GRANT_LIMIT = SPACE_LIMIT - 8'd3;

  // ports below each port
  localparam logic [7:0][7:0] BELOW = {8'h7f, 8'h3f, 8'h1f, 8'h0f, 8'h07, 8'h03, 8'h01, 8'h00};

  logic [7:0] last_grant;
  logic [7:0] after_last;
  logic [7:0] offer_after;
  logic [7:0] first_after;
  logic [7:0] first_any;
  logic       seen_after;
  logic       grant_any;
  logic       grant_write;
  logic [1:0] lock_count;
  logic       locked;
  logic [7:0] space_count;
  logic       grant_open;
  logic [7:0] count_idle;
  logic [7:0] count_read;
  logic [7:0] count_write;

  // ports after the last grant
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      after_last[p] = |(last_grant & BELOW[p]);
    end
  end

  assign locked = |lock_count;
  assign offer_after = offer & after_last;
  assign seen_after = |offer_after;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_after[p] = offer_after[p] & !(|(offer_after & BELOW[p]));
      first_any[p] = offer[p] & !(|(offer & BELOW[p]));
    end
  end

  // the space and lock gate comes last, off the priority chain
  assign grant = (seen_after ? first_after : first_any) & {NUM_PORTS{grant_open}};
  assign grant_any = |grant;
  assign grant_write = |(grant & offer_write);

  // space counter candidates, picked by the grant
  assign count_idle = space_count - 8'(beat_sent);
  assign count_read = space_count + 8'd1 - 8'(beat_sent);
  assign count_write = space_count + 8'd3 - 8'(beat_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 8'h80;
      select <= '0;
      lock_count <= '0;
      space_count <= '0;
      grant_open <= 1'b1;
    end else begin
      if (grant_any) begin
        last_grant <= grant;
      end

      if (!locked) begin
        select <= grant;
      end

      if (grant_write) begin
        lock_count <= 2'd2;
      end else if (locked) begin
        lock_count <= lock_count - 2'd1;
      end

      // a write closes the arbiter for the two cycles of its data beats
      if (grant_write) begin
        space_count <= count_write;
        grant_open <= 1'b0;
      end else if (grant_any) begin
        space_count <= count_read;
        grant_open <= count_read <= GRANT_LIMIT;
      end else begin
        space_count <= count_idle;
        grant_open <= lock_count <= 2'd1 && count_idle <= GRANT_LIMIT;
      end
    end
  end

  assign occupancy = space_count;

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((grant & (grant - 8'd1)) == '0);
      assert ((grant & ~offer) == '0);
      assert (space_count <= SPACE_LIMIT);
    end
  end

endmodule

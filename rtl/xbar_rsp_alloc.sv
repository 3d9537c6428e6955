module xbar_rsp_alloc (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [3:0]           head_valid,
  input  logic [3:0][2:0]      head_port,
  input  logic [3:0][255:0]    head_data,
  input  logic [3:0][6:0]      head_side,
  output logic [3:0]           pop,
  output logic [3:0][7:0]      bus_target,
  output logic [3:0][255:0]    bus_data,
  output logic [3:0][6:0]      bus_side
);

  import xbar_pkg::*;

  localparam int CHANNEL_BITS = $clog2(NUM_CHANNELS);

  // requests per port
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] request;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        request[port][channel] = head_valid[channel] && head_port[channel] == 3'(port);
      end
    end
  end

  // round robin per port, starting after the last grant
  logic [NUM_PORTS-1:0][CHANNEL_BITS-1:0] last_grant;
  logic [NUM_PORTS-1:0][NUM_CHANNELS-1:0] grant;
  logic [NUM_PORTS-1:0]                   granted;
  logic [NUM_PORTS-1:0][CHANNEL_BITS-1:0] grant_channel;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant[port] = '0;
      granted[port] = 1'b0;
      grant_channel[port] = last_grant[port];
      for (int offset = 1; offset <= NUM_CHANNELS; offset++) begin
        logic [CHANNEL_BITS-1:0] channel;

        channel = last_grant[port] + CHANNEL_BITS'(offset);
        if (!granted[port] && request[port][channel]) begin
          grant[port][channel] = 1'b1;
          granted[port] = 1'b1;
          grant_channel[port] = channel;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= {NUM_PORTS{CHANNEL_BITS'(NUM_CHANNELS - 1)}};
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (granted[port]) begin
          last_grant[port] <= grant_channel[port];
        end
      end
    end
  end

  // a head has one destination, so at most one port grants it
  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      pop[channel] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        pop[channel] = pop[channel] || grant[port][channel];
      end
    end
  end

  // bus launch registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_target <= '0;
    end else begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          bus_target[channel][port] <= grant[port][channel];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= head_data;
    bus_side <= head_side;
  end

endmodule

module xbar_regs (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             cfg_reset_core,
  input  logic             cfg_clk,
  input  logic             cfg_reset,
  input  logic             core_reset_cfg,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic [7:0]       port_enable,
  output logic [7:0][6:0]  slot_limit,
  input  logic [7:0][6:0]  outstanding,
  input  logic [7:0][15:0] dropped,
  input  logic [7:0][15:0] stray,
  input  logic [3:0][7:0]  occupancy,
  input  logic [3:0][7:0]  credits
);

  import xbar_pkg::*;

  // cfg_clk input registers
  logic        cfg_req_in;
  logic        cfg_write_in;
  logic [7:0]  cfg_addr_in;
  logic [31:0] cfg_wdata_in;

  always_ff @(posedge cfg_clk) begin
    cfg_req_in <= cfg_req;
    cfg_write_in <= cfg_write;
    cfg_addr_in <= cfg_addr;
    cfg_wdata_in <= cfg_wdata;
  end

  // acknowledge back into cfg_clk
  logic core_ack;
  logic ack_synced;

  xbar_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // cfg_clk handshake
  // a request that meets a core reset stays forwarded until its acknowledge
  // returns and is dropped, so that acknowledge is never taken for the repeat
  logic        forward;
  logic        discard;
  logic        ack_reg;
  logic [31:0] read_hold;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      forward <= 1'b0;
      discard <= 1'b0;
      ack_reg <= 1'b0;
    end else if (!forward && !ack_reg) begin
      if (cfg_req_in && !ack_synced && !core_reset_cfg) begin
        forward <= 1'b1;
      end
    end else if (forward && !ack_reg) begin
      if (ack_synced) begin
        if (discard || core_reset_cfg) begin
          forward <= 1'b0;
          discard <= 1'b0;
        end else begin
          ack_reg <= 1'b1;
        end
      end else if (core_reset_cfg) begin
        discard <= 1'b1;
      end
    end else if (forward) begin
      if (!cfg_req_in) begin
        forward <= 1'b0;
      end
    end else if (!ack_synced) begin
      ack_reg <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (forward && !ack_reg && ack_synced && !discard && !core_reset_cfg) begin
      cfg_rdata <= read_hold;
    end
  end

  assign cfg_ack = ack_reg && !cfg_reset;

  // request into clk
  logic request_synced;

  xbar_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (cfg_reset_core),
    .d     (forward),
    .q     (request_synced)
  );

  // clk handshake
  logic        access_start;
  logic        pick_stage;
  logic        finish_stage;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;

  assign access_start = request_synced && !core_ack && !pick_stage && !finish_stage;
  assign write_strobe = pick_stage && access_write;

  always_ff @(posedge clk) begin
    if (cfg_reset_core) begin
      pick_stage <= 1'b0;
      finish_stage <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      pick_stage <= access_start;
      finish_stage <= pick_stage;
      core_ack <= finish_stage || (core_ack && request_synced);
    end
  end

  // held access, stable while the request is forwarded
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= cfg_write_in;
      access_addr <= cfg_addr_in;
      access_wdata <= cfg_wdata_in;
    end
  end

  // control registers
  logic limit_in_range;

  assign limit_in_range = access_wdata != '0 && access_wdata <= 32'(NUM_SLOTS);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_enable <= '1;
    end else if (write_strobe && access_addr == ADDR_PORT_ENABLE) begin
      port_enable <= access_wdata[7:0];
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_limit
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_limit[port] <= 7'(NUM_SLOTS);
      end else if (write_strobe && limit_in_range && access_addr == ADDR_SLOT_LIMIT + 8'(port)) begin
        slot_limit[port] <= access_wdata[6:0];
      end
    end
  end

  // read mux, first stage by index
  logic [2:0]  index;
  logic [6:0]  pick_limit;
  logic [6:0]  pick_outstanding;
  logic [15:0] pick_dropped;
  logic [15:0] pick_stray;
  logic [7:0]  pick_occupancy;
  logic [7:0]  pick_credits;

  assign index = access_addr[2:0];

  always_ff @(posedge clk) begin
    pick_limit <= slot_limit[index];
    pick_outstanding <= outstanding[index];
    pick_dropped <= dropped[index];
    pick_stray <= stray[index];
    pick_occupancy <= occupancy[index[1:0]];
    pick_credits <= credits[index[1:0]];
  end

  // read mux, second stage by group
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr[7:3])
      ADDR_PORT_ENABLE[7:3]: begin
        if (access_addr == ADDR_PORT_ENABLE) begin
          read_value[7:0] = port_enable;
        end
      end
      ADDR_SLOT_LIMIT[7:3]: read_value[6:0] = pick_limit;
      ADDR_OUTSTANDING[7:3]: read_value[6:0] = pick_outstanding;
      ADDR_DROPPED[7:3]: read_value[15:0] = pick_dropped;
      ADDR_STRAY[7:3]: read_value[15:0] = pick_stray;
      ADDR_QUEUE_OCCUPANCY[7:3]: begin
        if (access_addr[2]) begin
          read_value[7:0] = pick_credits;
        end else begin
          read_value[7:0] = pick_occupancy;
        end
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cfg_reset_core) begin
      read_hold <= '0;
    end else if (finish_stage) begin
      if (access_write) begin
        read_hold <= '0;
      end else begin
        read_hold <= read_value;
      end
    end
  end

endmodule

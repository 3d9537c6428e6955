package xbar_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int BEAT_BITS = 256;
  localparam int NUM_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int QUEUE_BEATS = 128;
  localparam int INGRESS_DEPTH = 6;
  localparam int RSP_FIFO_DEPTH = 4;

  // set from the first synthesis, 1 to 3
  localparam int QUEUE_STAGE_DEPTH = 2;

  // side fields
  localparam int REQ_SIDE_BITS = 11;
  localparam int L2_RSP_SIDE_BITS = 10;
  localparam int CU_RSP_SIDE_BITS = 7;

  // request beat kinds
  localparam logic [1:0] KIND_RESERVED = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  // channel select bits of a control beat
  localparam int CHANNEL_LSB = 12;

  // register addresses
  localparam logic [7:0] ADDR_PORT_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_RESERVED = 8'h01;
  localparam logic [7:0] ADDR_SLOT_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_OUTSTANDING = 8'h10;
  localparam logic [7:0] ADDR_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_STRAY = 8'h20;
  localparam logic [7:0] ADDR_QUEUE_OCCUPANCY = 8'h28;
  localparam logic [7:0] ADDR_CREDITS = 8'h2C;

endpackage

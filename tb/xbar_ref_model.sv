`timescale 1ns/1ps

package xbar_ref_model;

  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_SLOTS = 64;
  localparam int SLOT_LIMIT_RESET = 64;
  localparam int COUNTER_MAX = 65535;

  // reads granted before a limit change can still reach the L2 this long after its acknowledge
  localparam int LIMIT_GRACE_CYCLES = 40;

  // beat kinds
  localparam bit [1:0] KIND_RESERVED = 2'd0;
  localparam bit [1:0] KIND_READ = 2'd1;
  localparam bit [1:0] KIND_WRITE = 2'd2;
  localparam bit [1:0] KIND_DATA = 2'd3;

  // register addresses
  localparam bit [7:0] REG_PORT_ENABLE = 8'h00;
  localparam bit [7:0] REG_RESERVED = 8'h01;
  localparam bit [7:0] REG_SLOT_LIMIT = 8'h08;
  localparam bit [7:0] REG_OUTSTANDING = 8'h10;
  localparam bit [7:0] REG_DROPPED = 8'h18;
  localparam bit [7:0] REG_STRAY = 8'h20;
  localparam bit [7:0] REG_QUEUE_OCCUPANCY = 8'h28;
  localparam bit [7:0] REG_CREDITS = 8'h2C;

  class xbar_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    // xorshift64*
    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] beat();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  class read_record;
    int port;
    int slot;
    int channel;
    bit [255:0] control;
    bit [63:0] salt;
    bit at_l2;
    bit [255:0] data [2];
    bit rsp_accepted [2];
    longint rsp_accept_cycle [2];
  endclass

  class request_entry;
    bit [255:0] data;
    bit [10:0] side;
    int port;
    bit control;
    bit write;
    longint accept_cycle;
    read_record read;
  endclass

  function automatic bit [255:0] response_data(bit [255:0] control, bit [63:0] salt, int beat);
    bit [63:0] address;
    bit [63:0] key;
    address = control[63:0];
    key = (beat == 0) ? salt : ~{salt[31:0], salt[63:32]};
    return {address ^ key, {address[40:0], address[63:41]} + key, control[127:64] ^ key, control[255:192] - key};
  endfunction

  class reference_model;
    longint cycle;
    int errors;
    int error_limit;

    // register state
    bit [7:0] port_enable;
    int slot_limit [NUM_PORTS];
    int previous_limit [NUM_PORTS];
    longint limit_changed [NUM_PORTS];
    int stray [NUM_PORTS];
    int dropped [NUM_PORTS];

    // request prediction
    request_entry expected [NUM_PORTS][NUM_CHANNELS][$];
    int frame_left [NUM_PORTS];
    int frame_channel [NUM_PORTS];
    int next_slot [NUM_PORTS];
    int write_port [NUM_CHANNELS];
    int write_left [NUM_CHANNELS];

    // response prediction
    read_record pending [NUM_PORTS][$];
    int next_beat [NUM_PORTS];
    int in_flight [NUM_PORTS];
    int max_in_flight [NUM_PORTS];

    // data beats forwarded with a kind other than 3
    int odd_data_beats;

    // latency in cycles
    int max_read_latency;
    int max_write_latency;
    int max_rsp_latency;

    function new();
      errors = 0;
      error_limit = 20;
      odd_data_beats = 0;
      reset();
      clear_latency();
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish(0);
      end
    endfunction

    function void clear_latency();
      max_read_latency = 0;
      max_write_latency = 0;
      max_rsp_latency = 0;
    endfunction

    // traffic and registers restart from empty with the core
    function void reset();
      port_enable = 8'hFF;
      for (int p = 0; p < NUM_PORTS; p++) begin
        slot_limit[p] = SLOT_LIMIT_RESET;
        previous_limit[p] = SLOT_LIMIT_RESET;
        limit_changed[p] = 0;
        stray[p] = 0;
        dropped[p] = 0;
        frame_left[p] = 0;
        frame_channel[p] = 0;
        next_slot[p] = 0;
        next_beat[p] = 0;
        in_flight[p] = 0;
        max_in_flight[p] = 0;
        pending[p].delete();
        for (int m = 0; m < NUM_CHANNELS; m++) begin
          expected[p][m].delete();
        end
      end
      for (int m = 0; m < NUM_CHANNELS; m++) begin
        write_port[m] = -1;
        write_left[m] = 0;
      end
    endfunction

    // register writes as the block applies them
    function void write_register(bit [7:0] address, bit [31:0] value);
      int port;
      port = int'(address[2:0]);
      if (address == REG_PORT_ENABLE) begin
        port_enable = value[7:0];
      end
      if (address[7:3] == REG_SLOT_LIMIT[7:3] && value >= 1 && value <= 64) begin
        previous_limit[port] = slot_limit[port];
        slot_limit[port] = int'(value);
        limit_changed[port] = cycle;
      end
    endfunction

    // value that a register read must return after traffic has drained
    function bit [31:0] idle_register(bit [7:0] address, bit [31:0] credits [NUM_CHANNELS]);
      int port;
      port = int'(address[2:0]);
      if (address == REG_PORT_ENABLE) begin
        return {24'd0, port_enable};
      end
      if (address[7:3] == REG_SLOT_LIMIT[7:3]) begin
        return slot_limit[port];
      end
      if (address[7:3] == REG_DROPPED[7:3]) begin
        return (dropped[port] > COUNTER_MAX) ? COUNTER_MAX : dropped[port];
      end
      if (address[7:3] == REG_STRAY[7:3]) begin
        return (stray[port] > COUNTER_MAX) ? COUNTER_MAX : stray[port];
      end
      if (address[7:2] == REG_CREDITS[7:2]) begin
        return credits[address[1:0]];
      end
      return 0;
    endfunction

    // beat accepted at a CU request port
    function void accept_request(int port, bit [255:0] data, bit [1:0] kind);
      request_entry entry;
      read_record read;
      int channel;

      if (frame_left[port] > 0) begin
        entry = new();
        entry.data = data;
        entry.side = {6'd0, port[2:0], kind};
        entry.port = port;
        entry.accept_cycle = cycle;
        expected[port][frame_channel[port]].push_back(entry);
        frame_left[port]--;
        return;
      end

      if (kind == KIND_RESERVED || kind == KIND_DATA) begin
        stray[port]++;
        return;
      end

      channel = int'(data[13:12]);
      entry = new();
      entry.data = data;
      entry.port = port;
      entry.control = 1;
      entry.accept_cycle = cycle;
      if (kind == KIND_READ) begin
        read = new();
        read.port = port;
        read.slot = next_slot[port];
        read.channel = channel;
        read.control = data;
        entry.read = read;
        entry.side = {read.slot[5:0], port[2:0], kind};
        next_slot[port] = (next_slot[port] + 1) % NUM_SLOTS;
        pending[port].push_back(read);
      end else begin
        entry.write = 1;
        entry.side = {6'd0, port[2:0], kind};
        frame_left[port] = 2;
        frame_channel[port] = channel;
      end
      expected[port][channel].push_back(entry);
    endfunction

    // beat sent at an L2 request port
    function request_entry check_l2_request(int channel, bit [255:0] data, bit [10:0] side);
      request_entry entry;
      int port;
      int latency;
      int bound;

      port = int'(side[4:2]);
      if (write_left[channel] > 0 && port != write_port[channel]) begin
        error($sformatf("channel %0d: beat of port %0d splits the write of port %0d", channel, port, write_port[channel]));
      end
      if (expected[port][channel].size() == 0) begin
        error($sformatf("channel %0d: unexpected beat side %h data %h", channel, side, data));
        return null;
      end

      entry = expected[port][channel].pop_front();
      if (data !== entry.data || side !== entry.side) begin
        error($sformatf("channel %0d port %0d: beat side %h data %h, expected side %h data %h",
                        channel, port, side, data, entry.side, entry.data));
      end else if (!entry.control && side[1:0] != KIND_DATA) begin
        odd_data_beats++;
      end

      latency = int'(cycle - entry.accept_cycle - 1);
      if (entry.write || !entry.control) begin
        if (latency > max_write_latency) begin
          max_write_latency = latency;
        end
      end else if (latency > max_read_latency) begin
        max_read_latency = latency;
      end

      if (entry.write) begin
        write_port[channel] = port;
        write_left[channel] = 2;
      end else if (write_left[channel] > 0) begin
        write_left[channel]--;
      end

      // reads in flight between the L2 request and full delivery
      if (entry.read != null) begin
        entry.read.at_l2 = 1;
        in_flight[port]++;
        if (in_flight[port] > max_in_flight[port]) begin
          max_in_flight[port] = in_flight[port];
        end
        bound = slot_limit[port];
        if (cycle <= limit_changed[port] + LIMIT_GRACE_CYCLES && previous_limit[port] > bound) begin
          bound = previous_limit[port];
        end
        if (in_flight[port] > bound + 2) begin
          error($sformatf("port %0d: %0d reads in flight with a slot limit of %0d", port, in_flight[port], bound));
        end
      end
      return entry;
    endfunction

    // beat taken at a CU response port
    function void check_cu_response(int port, bit [255:0] data, bit [6:0] side);
      read_record read;
      int beat;
      int latency;

      if (pending[port].size() == 0) begin
        error($sformatf("port %0d: response beat side %h with no read pending", port, side));
        return;
      end
      read = pending[port][0];
      beat = next_beat[port];
      if (!read.at_l2) begin
        error($sformatf("port %0d: response for slot %0d before its read reached the L2", port, read.slot));
      end else if (side !== {beat[0], read.slot[5:0]} || data !== read.data[beat]) begin
        error($sformatf("port %0d: response side %h data %h, expected side %h data %h",
                        port, side, data, {beat[0], read.slot[5:0]}, read.data[beat]));
      end
      if (read.rsp_accepted[beat]) begin
        latency = int'(cycle - read.rsp_accept_cycle[beat] - 1);
        if (latency > max_rsp_latency) begin
          max_rsp_latency = latency;
        end
      end
      if (beat == 1) begin
        void'(pending[port].pop_front());
        next_beat[port] = 0;
        if (in_flight[port] > 0) begin
          in_flight[port]--;
        end
      end else begin
        next_beat[port] = 1;
      end
    endfunction

    function bit drained();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pending[p].size() != 0 || frame_left[p] != 0) begin
          return 0;
        end
        for (int m = 0; m < NUM_CHANNELS; m++) begin
          if (expected[p][m].size() != 0) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void report_backlog();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pending[p].size() != 0) begin
          error($sformatf("port %0d: %0d reads not answered, oldest slot %0d on channel %0d (at L2 %0d)",
                          p, pending[p].size(), pending[p][0].slot, pending[p][0].channel, pending[p][0].at_l2));
        end
        for (int m = 0; m < NUM_CHANNELS; m++) begin
          if (expected[p][m].size() != 0) begin
            error($sformatf("port %0d: %0d beats never reached channel %0d", p, expected[p][m].size(), m));
          end
        end
      end
    endfunction
  endclass

endpackage

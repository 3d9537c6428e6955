`timescale 1ns/1ps

package xbar_ref_model;

  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_SLOTS = 64;
  localparam int SLOT_LIMIT_RESET = 64;
  localparam int COUNTER_MAX = 65535;

  // reads granted before a limit change can still reach the L2 this long after its acknowledge
  localparam int LIMIT_GRACE_CYCLES = 40;

  // arbitration timing in edges, and the write losses in a row that each revision allows
  localparam int ACCEPT_TO_GRANT = 2;
  localparam int GRANT_TO_L2 = 3;
  localparam int URGENT_LOSSES = 4;
  localparam int BASE_LOSS_BOUND = NUM_PORTS - 1;
  localparam int REVISION_B_LOSS_BOUND = URGENT_LOSSES + NUM_PORTS - 2;
  localparam int GRANT_HISTORY = 256;

  // beat kinds
  localparam bit [1:0] KIND_RESERVED = 2'd0;
  localparam bit [1:0] KIND_READ = 2'd1;
  localparam bit [1:0] KIND_WRITE = 2'd2;
  localparam bit [1:0] KIND_DATA = 2'd3;

  // register addresses
  localparam bit [7:0] REG_PORT_ENABLE = 8'h00;
  localparam bit [7:0] REG_UNEXPECTED = 8'h01;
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

  // losses in a row of one write, counted at its grant
  class loss_record;
    int port;
    int channel;
    bit judged;
    int low;
    int high;
    longint cycle;
  endclass

  // one packet as the arbiters see it, with bounds on its grant edge
  class packet_record;
    int port;
    int channel;
    bit write;
    packet_record previous;
    bit complete;
    longint ready;
    longint floor;
    bit granted;
    longint grant_low;
    longint grant_high;
    loss_record losses;
    int running_losses;
    bit over_bound;
  endclass

  class request_entry;
    bit [255:0] data;
    bit [10:0] side;
    int port;
    bit control;
    bit write;
    longint accept_cycle;
    read_record read;
    packet_record packet;
  endclass

  function automatic int spacing(packet_record packet);
    return packet.write ? 3 : 1;
  endfunction

  function automatic longint lower_grant(packet_record packet);
    return packet.granted ? packet.grant_low : packet.floor;
  endfunction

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
    bit revision_b;

    // register state
    bit [7:0] port_enable;
    int slot_limit [NUM_PORTS];
    int previous_limit [NUM_PORTS];
    longint limit_changed [NUM_PORTS];
    int stray [NUM_PORTS];
    int dropped [NUM_PORTS];
    bit [7:0] unexpected;
    longint enable_changed [NUM_PORTS];
    bit enable_pending;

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

    // grants seen at the l2 ports
    packet_record last_packet [NUM_PORTS];
    packet_record history [NUM_CHANNELS][$];
    packet_record seen [NUM_CHANNELS];
    packet_record deferred [$];
    loss_record losses [$];
    int max_losses [NUM_CHANNELS];
    int writes_judged;
    int writes_exact;
    int writes_open;

    // arbitration mirror, cycle by cycle
    bit mirror_on;
    packet_record waiting [NUM_PORTS][$];
    longint next_offer [NUM_PORTS];
    int loss_count [NUM_PORTS];
    int streak [NUM_PORTS];
    int last_grant [NUM_CHANNELS];
    longint open_edge [NUM_CHANNELS];
    int mirror_grants;

    // latency in cycles
    int max_read_latency;
    int max_write_latency;
    int max_rsp_latency;

    function new();
      errors = 0;
      error_limit = 20;
      revision_b = 0;
      odd_data_beats = 0;
      mirror_on = 0;
      mirror_grants = 0;
      writes_judged = 0;
      writes_exact = 0;
      writes_open = 0;
      enable_pending = 0;
      foreach (max_losses[m]) begin
        max_losses[m] = 0;
      end
      reset();
      clear_latency();
    endfunction

    function int loss_bound();
      return revision_b ? REVISION_B_LOSS_BOUND : BASE_LOSS_BOUND;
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
        enable_changed[p] = cycle;
        last_packet[p] = null;
        waiting[p].delete();
        next_offer[p] = 0;
        loss_count[p] = 0;
        streak[p] = 0;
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
        history[m].delete();
        seen[m] = null;
        deferred.delete();
        last_grant[m] = NUM_PORTS - 1;
        open_edge[m] = 0;
      end
      unexpected = '0;
    endfunction

    // register writes as the block applies them
    function void write_register(bit [7:0] address, bit [31:0] value);
      int port;
      port = int'(address[2:0]);
      if (address == REG_PORT_ENABLE) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (port_enable[p] != value[p]) begin
            enable_changed[p] = cycle;
          end
        end
        port_enable = value[7:0];
        enable_pending = 0;
      end
      if (address == REG_UNEXPECTED && revision_b) begin
        unexpected = unexpected & ~value[7:0];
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
      if (address == REG_UNEXPECTED) begin
        return {24'd0, unexpected};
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

    // response beat that the block must drop
    function void drop_response(int port);
      dropped[port]++;
      if (revision_b) begin
        unexpected[port] = 1'b1;
      end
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
        if (frame_left[port] == 0) begin
          complete_packet(last_packet[port]);
        end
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
      entry.packet = new();
      entry.packet.port = port;
      entry.packet.channel = channel;
      entry.packet.write = kind == KIND_WRITE;
      entry.packet.previous = last_packet[port];
      last_packet[port] = entry.packet;
      waiting[port].push_back(entry.packet);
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
        complete_packet(entry.packet);
      end else begin
        entry.write = 1;
        entry.side = {6'd0, port[2:0], kind};
        frame_left[port] = 2;
        frame_channel[port] = channel;
      end
      expected[port][channel].push_back(entry);
    endfunction

    // last beat inside the block, so the packet can be offered two edges later
    function void complete_packet(packet_record packet);
      packet.complete = 1;
      packet.ready = cycle + ACCEPT_TO_GRANT;
      packet.floor = packet.ready;
      if (packet.previous != null && lower_grant(packet.previous) + spacing(packet.previous) > packet.floor) begin
        packet.floor = lower_grant(packet.previous) + spacing(packet.previous);
      end
    endfunction

    // Grant order on a channel is the order at its l2 port. A grant edge lies between the lower bound
    // from the cu side and the earlier grants, and the l2 cycle less the pipeline, and the two meet
    // while the queue sends straight through.
    function void note_grant(int channel, packet_record packet);
      packet_record earlier;
      packet.grant_high = cycle - GRANT_TO_L2;
      packet.grant_low = packet.floor;
      if (packet.previous != null && packet.previous.granted
          && packet.previous.grant_low + spacing(packet.previous) > packet.grant_low) begin
        packet.grant_low = packet.previous.grant_low + spacing(packet.previous);
      end
      if (history[channel].size() > 0) begin
        earlier = history[channel][$];
        if (earlier.grant_low + spacing(earlier) > packet.grant_low) begin
          packet.grant_low = earlier.grant_low + spacing(earlier);
        end
      end
      if (!packet.complete || packet.grant_low > packet.grant_high) begin
        error($sformatf("channel %0d: packet of port %0d reached the l2 port before its grant could have been made (edge %0d at the earliest, %0d at the latest)",
                        channel, packet.port, packet.grant_low, packet.grant_high));
        packet.grant_low = packet.grant_high;
      end
      packet.granted = 1;
      count_running(channel, packet);
      history[channel].push_back(packet);
      if (history[channel].size() > GRANT_HISTORY) begin
        void'(history[channel].pop_front());
      end
      seen[channel] = packet;

      // A write whose port's previous packet is still on its way to another channel is counted once
      // that packet is seen. The previous packet is needed only up to then, and the chain would keep
      // every packet.
      if (packet.write && start_high(packet) < 0) begin
        deferred.push_back(packet);
      end else begin
        if (packet.write) begin
          count_losses(packet.channel, packet);
        end
        packet.previous = null;
      end
      for (int i = deferred.size() - 1; i >= 0; i--) begin
        if (deferred[i].previous == packet) begin
          count_losses(deferred[i].channel, deferred[i]);
          deferred[i].previous = null;
          deferred.delete(i);
        end
      end
    endfunction

    // A write is offered from the later of its ready edge and the edge after its port's previous
    // grant. The latest start is known only once that grant has been seen.
    function longint start_low(packet_record packet);
      longint start;
      start = packet.ready;
      if (packet.previous != null && lower_grant(packet.previous) + spacing(packet.previous) > start) begin
        start = lower_grant(packet.previous) + spacing(packet.previous);
      end
      return start;
    endfunction

    function longint start_high(packet_record packet);
      longint start;
      start = packet.ready;
      if (packet.previous != null) begin
        if (!packet.previous.granted) begin
          return -1;
        end
        if (packet.previous.grant_high + spacing(packet.previous) > start) begin
          start = packet.previous.grant_high + spacing(packet.previous);
        end
      end
      return start;
    endfunction

    // a change of the port's enable while the write waits leaves its offers unknown
    function bit countable(packet_record packet);
      return !enable_pending && start_high(packet) >= 0 && enable_changed[packet.port] < start_low(packet);
    endfunction

    function void check_bound(int channel, packet_record packet, int count, string state);
      if (count > loss_bound() && !packet.over_bound) begin
        packet.over_bound = 1;
        error($sformatf("channel %0d: write of port %0d %s at least %0d arbitrations in a row, above the bound of %0d",
                        channel, packet.port, state, count, loss_bound()));
      end
    endfunction

    // the oldest packet of every other port, if it is a write waiting for this channel
    function void count_running(int channel, packet_record granted);
      packet_record packet;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (p == granted.port || waiting[p].size() == 0) begin
          continue;
        end
        packet = waiting[p][0];
        if (packet.write && packet.complete && packet.channel == channel && countable(packet)
            && granted.grant_low >= start_high(packet)) begin
          packet.running_losses++;
          check_bound(channel, packet, packet.running_losses, "has lost");
        end
      end
    endfunction

    // A loss is a grant to another port made while the write was offered. Only grants surely made
    // after the write was surely offered count towards the lower bound, and every grant that may have
    // been made after it was first offered counts towards the upper bound.
    function void count_losses(int channel, packet_record packet);
      packet_record other;
      loss_record result;
      longint earliest;
      longint latest;
      int position;

      result = new();
      result.port = packet.port;
      result.channel = channel;
      result.cycle = cycle;
      result.judged = countable(packet);
      earliest = start_low(packet);
      latest = start_high(packet);

      // grants before the write in the channel's order
      position = -1;
      for (int i = history[channel].size() - 1; i >= 0; i--) begin
        if (history[channel][i] == packet) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        result.judged = 0;
      end
      for (int i = position - 1; i >= 0; i--) begin
        other = history[channel][i];
        if (other.grant_high < earliest) begin
          break;
        end
        if (other.port != packet.port) begin
          result.high++;
          if (result.judged && other.grant_low >= latest) begin
            result.low++;
          end
        end
      end

      if (!result.judged) begin
        writes_open++;
      end else begin
        writes_judged++;
        if (result.low == result.high) begin
          writes_exact++;
        end
        if (result.low > max_losses[channel]) begin
          max_losses[channel] = result.low;
        end
        check_bound(channel, packet, result.low, "lost");
      end
      packet.losses = result;
      losses.push_back(result);
      if (losses.size() > 1000) begin
        void'(losses.pop_front());
      end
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

      if (entry.packet != null) begin
        note_grant(channel, entry.packet);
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

    // round robin from the port after the last grant
    function int round_robin(bit [NUM_PORTS-1:0] requests, int last);
      int port;
      for (int step = 1; step <= NUM_PORTS; step++) begin
        port = (last + step) % NUM_PORTS;
        if (requests[port]) begin
          return port;
        end
      end
      return -1;
    endfunction

    // the grant that each revision's rule makes from one channel's offers
    function int arbitrate(bit [NUM_PORTS-1:0] offers, bit [NUM_PORTS-1:0] writes, int last);
      bit [NUM_PORTS-1:0] urgent;
      bit [NUM_PORTS-1:0] reads;
      if (!revision_b) begin
        return round_robin(offers, last);
      end
      urgent = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        urgent[p] = offers[p] && writes[p] && loss_count[p] >= URGENT_LOSSES;
      end
      reads = offers & ~writes;
      if (urgent != 0) begin
        return round_robin(offers, last);
      end
      if (reads != 0) begin
        return round_robin(reads, last);
      end
      return round_robin(offers, last);
    endfunction

    // Called once a cycle after the l2 ports. A grant at an edge reaches the l2 port GRANT_TO_L2
    // edges later while the queue sends straight through, so the grants of the edge that far back
    // are all known here. With the mirror on, the offers of that edge are rebuilt from the cu side
    // and each channel's grant is compared with those that the rule allows. A read near its port's
    // slot limit may or may not be offered, because the release of a slot is not seen at the ports.
    function void arbitration_step(bit [NUM_CHANNELS-1:0] credits_short);
      longint grant_edge;
      packet_record head;
      packet_record packet;
      int offer_channel [NUM_PORTS];
      bit [NUM_PORTS-1:0] uncertain;
      bit [NUM_PORTS-1:0] offers;
      bit [NUM_PORTS-1:0] maybe;
      bit [NUM_PORTS-1:0] writes;
      bit [NUM_PORTS-1:0] subset;
      bit [NUM_PORTS-1:0] allowed;
      bit idle_allowed;
      int choice;
      int observed;
      string text;

      grant_edge = cycle - GRANT_TO_L2;

      // offers of that edge
      uncertain = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        offer_channel[p] = -1;
        head = (waiting[p].size() > 0) ? waiting[p][0] : null;
        if (head != null && head.complete && head.ready <= grant_edge && next_offer[p] <= grant_edge && port_enable[p]) begin
          offer_channel[p] = head.channel;
          uncertain[p] = !head.write && in_flight[p] + 2 >= slot_limit[p];
        end
      end

      if (mirror_on) begin
        if (port_enable != 8'hFF || enable_pending) begin
          error("a port is disabled while the grants are predicted");
        end
        for (int m = 0; m < NUM_CHANNELS; m++) begin
          if (credits_short[m]) begin
            error($sformatf("channel %0d ran short of credits while the grants are predicted", m));
          end
          offers = '0;
          maybe = '0;
          writes = '0;
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (offer_channel[p] == m) begin
              offers[p] = !uncertain[p];
              maybe[p] = uncertain[p];
              writes[p] = waiting[p][0].write;
            end
          end

          // every choice of the uncertain reads
          allowed = '0;
          idle_allowed = 0;
          subset = maybe;
          forever begin
            choice = (grant_edge >= open_edge[m]) ? arbitrate(offers | subset, writes, last_grant[m]) : -1;
            if (choice < 0) begin
              idle_allowed = 1;
            end else begin
              allowed[choice] = 1'b1;
            end
            if (subset == 0) begin
              break;
            end
            subset = (subset - 1) & maybe;
          end

          observed = (seen[m] != null) ? seen[m].port : -1;
          if (observed < 0 ? !idle_allowed : !allowed[observed]) begin
            text = "";
            for (int p = 0; p < NUM_PORTS; p++) begin
              if (offers[p] || maybe[p]) begin
                text = {text, $sformatf(" %0d%s%s/%0d", p, writes[p] ? "w" : "r", maybe[p] ? "?" : "", loss_count[p])};
              end
            end
            error($sformatf("channel %0d edge %0d: grant to port %0d, the rule allows ports %b%s (last grant %0d, offers%s)",
                            m, grant_edge, observed, allowed, idle_allowed ? " or none" : "", last_grant[m], text));
          end
          if (observed >= 0) begin
            mirror_grants++;
          end
        end
      end

      // loss counts of the offered writes
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (offer_channel[p] >= 0 && waiting[p][0].write && seen[offer_channel[p]] != null) begin
          if (seen[offer_channel[p]].port != p) begin
            streak[p]++;
            if (loss_count[p] < URGENT_LOSSES) begin
              loss_count[p]++;
            end
          end
        end
      end

      // grants of that grant_edge
      for (int m = 0; m < NUM_CHANNELS; m++) begin
        packet = seen[m];
        seen[m] = null;
        if (packet == null) begin
          continue;
        end
        if (mirror_on && packet.losses != null && packet.losses.judged) begin
          if (streak[packet.port] < packet.losses.low || streak[packet.port] > packet.losses.high) begin
            error($sformatf("channel %0d: write of port %0d lost %0d times by the mirror, %0d to %0d by the bounds",
                            m, packet.port, streak[packet.port], packet.losses.low, packet.losses.high));
          end
        end
        if (packet.write) begin
          loss_count[packet.port] = 0;
          streak[packet.port] = 0;
        end
        for (int i = 0; i < waiting[packet.port].size(); i++) begin
          if (waiting[packet.port][i] == packet) begin
            if (mirror_on && i != 0) begin
              error($sformatf("channel %0d: packet of port %0d granted ahead of %0d older ones", m, packet.port, i));
            end
            waiting[packet.port].delete(i);
            break;
          end
        end
        next_offer[packet.port] = grant_edge + spacing(packet);
        open_edge[m] = grant_edge + spacing(packet);
        last_grant[m] = packet.port;
      end
    endfunction

    function bit channel_busy(int channel);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (expected[p][channel].size() != 0) begin
          return 1;
        end
      end
      return 0;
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

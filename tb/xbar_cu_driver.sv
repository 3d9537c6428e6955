`timescale 1ns/1ps

package xbar_cu_driver;

  import xbar_ref_model::*;

  typedef struct packed {
    bit [1:0] kind;
    bit [255:0] data;
  } cu_beat;

  // channel choice of generated packets
  typedef enum int {
    CHANNEL_FIXED,
    CHANNEL_RANDOM,
    CHANNEL_ROTATE
  } channel_mode_t;

  class cu_driver;
    int port;
    xbar_random random;
    cu_beat queue [$];

    // traffic settings
    bit generate_traffic;
    int packets_left;
    channel_mode_t channel_mode;
    int fixed_channel;
    int write_every;
    int write_percent;
    int gap_percent;
    int odd_kind_percent;
    int rsp_ready_percent;
    int withdraw_percent;
    int stray_left;
    int withdrawals;
    int packet_count;

    // pins
    bit req_valid;
    cu_beat req_beat;
    bit rsp_ready;

    function new(int port_number, xbar_random generator);
      port = port_number;
      random = generator;
      generate_traffic = 0;
      packets_left = -1;
      channel_mode = CHANNEL_FIXED;
      fixed_channel = port_number % NUM_CHANNELS;
      write_every = 0;
      write_percent = 25;
      gap_percent = 0;
      odd_kind_percent = 0;
      rsp_ready_percent = 100;
      withdraw_percent = 0;
      withdrawals = 0;
      reset();
    endfunction

    function void reset();
      queue.delete();
      stray_left = 0;
      packet_count = 0;
      req_valid = 0;
      req_beat = '0;
      rsp_ready = 0;
    endfunction

    function bit idle();
      return queue.size() == 0 && !req_valid && stray_left == 0;
    endfunction

    function void push_beat(bit [1:0] kind, bit [255:0] data);
      cu_beat beat;
      beat.kind = kind;
      beat.data = data;
      queue.push_back(beat);
    endfunction

    function bit [255:0] control_beat(int channel);
      bit [255:0] data;
      data = random.beat();
      data[5:0] = 6'd0;
      data[13:12] = channel[1:0];
      return data;
    endfunction

    function void push_read(int channel);
      push_beat(KIND_READ, control_beat(channel));
    endfunction

    // data beats keep their kind field as sent
    function void push_write(int channel);
      bit [1:0] kind;
      push_beat(KIND_WRITE, control_beat(channel));
      for (int beat = 0; beat < 2; beat++) begin
        kind = KIND_DATA;
        if (random.chance(odd_kind_percent)) begin
          kind = random.below(4);
        end
        push_beat(kind, random.beat());
      end
    endfunction

    function void push_write_kinds(int channel, bit [1:0] first_kind, bit [1:0] second_kind);
      push_beat(KIND_WRITE, control_beat(channel));
      push_beat(first_kind, random.beat());
      push_beat(second_kind, random.beat());
    endfunction

    function void new_packet();
      int channel;
      bit write;
      case (channel_mode)
        CHANNEL_RANDOM: channel = random.below(NUM_CHANNELS);
        CHANNEL_ROTATE: channel = packet_count % NUM_CHANNELS;
        default: channel = fixed_channel;
      endcase
      if (write_every > 0) begin
        write = (packet_count % write_every) == write_every - 1;
      end else begin
        write = random.chance(write_percent);
      end
      if (write) begin
        push_write(channel);
      end else begin
        push_read(channel);
      end
      packet_count++;
      if (packets_left > 0) begin
        packets_left--;
      end
    endfunction

    // one clock edge
    function void step(bit accepted);
      if (accepted) begin
        void'(queue.pop_front());
        req_valid = 0;
      end
      while (generate_traffic && packets_left != 0 && queue.size() < 6) begin
        new_packet();
      end

      // stray beats at the packet boundary, kinds 3 and 0 in turn
      while (stray_left > 0 && queue.size() < 2) begin
        push_beat(stray_left[0] ? KIND_DATA : KIND_RESERVED, random.beat());
        stray_left--;
      end

      // valid may fall again before the beat is taken, drawing only when enabled to keep other streams
      if (req_valid && withdraw_percent > 0 && random.chance(withdraw_percent)) begin
        req_valid = 0;
        withdrawals++;
      end else if (!req_valid && queue.size() > 0 && !random.chance(gap_percent)) begin
        req_valid = 1;
      end
      req_beat = req_valid ? queue[0] : '0;
      rsp_ready = random.chance(rsp_ready_percent);
    endfunction
  endclass

endpackage

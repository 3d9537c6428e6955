`timescale 1ns/1ps

package xbar_l2_model;

  import xbar_ref_model::*;

  class response_job;
    int port;
    int slot;
    bit [255:0] data [2];
    longint ready_cycle;
    int next_beat;
    int last_beat;
    bit injected;
    read_record read;
  endclass

  class l2_model;
    int channel;
    xbar_random random;
    reference_model model;

    // credit settings
    int capacity;
    int consume_percent;
    bit stream_credits;
    int stream_window;

    // credit state
    bit started;
    int buffer_level;
    int owed;
    longint credits_given;
    longint beats_received;

    // response settings
    int delay_min;
    int delay_span;
    int interleave_percent;
    int gap_percent;
    bit in_order;
    bit hold;

    // beats to one slot that is not outstanding
    int flood_left;
    int flood_port;
    int flood_slot;
    bit flood_offered;

    // response state
    response_job jobs [$];
    response_job inject [$];
    response_job current;
    response_job offered;

    // pins
    bit credit;
    bit rsp_valid;
    bit [255:0] rsp_data;
    bit [9:0] rsp_side;

    function new(int channel_number, xbar_random generator, reference_model reference);
      channel = channel_number;
      random = generator;
      model = reference;
      capacity = 16;
      consume_percent = 100;
      stream_credits = 0;
      stream_window = 24;
      delay_min = 4;
      delay_span = 30;
      interleave_percent = 0;
      gap_percent = 0;
      in_order = 0;
      hold = 0;
      flood_port = 0;
      flood_slot = 0;
      reset();
    endfunction

    function void reset();
      started = 0;
      buffer_level = 0;
      owed = 0;
      credits_given = 0;
      beats_received = 0;
      jobs.delete();
      inject.delete();
      current = null;
      offered = null;
      flood_left = 0;
      flood_offered = 0;
      credit = 0;
      rsp_valid = 0;
      rsp_data = '0;
      rsp_side = '0;
    endfunction

    function int credits_held();
      return int'(credits_given - beats_received);
    endfunction

    function bit idle();
      return jobs.size() == 0 && inject.size() == 0 && offered == null && flood_left == 0 && !flood_offered;
    endfunction

    // beat at the request port, before this edge's credit is counted
    function void receive(bit [255:0] data, bit [10:0] side, request_entry entry);
      response_job job;
      read_record read;

      beats_received++;
      buffer_level++;
      if (beats_received > credits_given) begin
        model.error($sformatf("channel %0d: beat sent with no credit (%0d beats, %0d credits)",
                              channel, beats_received, credits_given));
      end
      if (entry == null || entry.read == null) begin
        return;
      end

      read = entry.read;
      read.salt = random.next64();
      read.data[0] = response_data(data, read.salt, 0);
      read.data[1] = response_data(data, read.salt, 1);
      job = new();
      job.port = int'(side[4:2]);
      job.slot = int'(side[10:5]);
      job.data = read.data;
      job.ready_cycle = model.cycle + delay_min + random.below(delay_span + 1);
      job.next_beat = 0;
      job.last_beat = 1;
      job.read = read;
      jobs.push_back(job);
    endfunction

    // response beats that the block must drop
    function void push_injected(int port, int slot, int first_beat, int last_beat, bit [255:0] data);
      response_job job;
      job = new();
      job.port = port;
      job.slot = slot;
      job.data[0] = data;
      job.data[1] = ~data;
      job.ready_cycle = 0;
      job.next_beat = first_beat;
      job.last_beat = last_beat;
      job.injected = 1;
      inject.push_back(job);
    endfunction

    function response_job pick_job();
      response_job ready_jobs [$];
      if (inject.size() > 0) begin
        return inject[0];
      end
      if (hold) begin
        return null;
      end
      foreach (jobs[index]) begin
        if (jobs[index].ready_cycle <= model.cycle) begin
          if (in_order) begin
            return jobs[index];
          end
          ready_jobs.push_back(jobs[index]);
        end
      end
      if (ready_jobs.size() == 0) begin
        return null;
      end
      return ready_jobs[random.below(ready_jobs.size())];
    endfunction

    function void retire(response_job job);
      if (job.injected) begin
        foreach (inject[index]) begin
          if (inject[index] == job) begin
            inject.delete(index);
            break;
          end
        end
      end else begin
        foreach (jobs[index]) begin
          if (jobs[index] == job) begin
            jobs.delete(index);
            break;
          end
        end
      end
    endfunction

    // one clock edge, with the credit and handshake values that the block sampled
    function void step(bit credit_sampled, bit rsp_ready_sampled, bit rsp_taken);
      response_job job;
      int beat;

      // credits
      if (credit_sampled) begin
        credits_given++;
      end
      if (!started && rsp_ready_sampled) begin
        started = 1;
        owed = owed + capacity;
      end
      if (buffer_level > 0 && random.chance(consume_percent)) begin
        buffer_level--;
        if (!stream_credits) begin
          owed++;
        end
      end
      credit = 0;
      if (owed > 0) begin
        credit = 1;
        owed--;
      end else if (stream_credits && started && credits_held() + buffer_level < stream_window) begin
        credit = 1;
      end

      // flood beats, one per cycle
      if (rsp_taken && flood_offered) begin
        model.drop_response(flood_port);
        flood_left--;
        flood_offered = 0;
        rsp_valid = 0;
      end
      if (flood_offered) begin
        return;
      end

      // response handshake
      if (rsp_taken && offered != null) begin
        beat = offered.next_beat;
        if (offered.injected) begin
          model.drop_response(offered.port);
        end else begin
          offered.read.rsp_accepted[beat] = 1;
          offered.read.rsp_accept_cycle[beat] = model.cycle;
        end
        offered.next_beat++;
        if (offered.next_beat > offered.last_beat) begin
          retire(offered);
          current = null;
        end else begin
          current = offered;
        end
        offered = null;
        rsp_valid = 0;
      end
      if (offered != null) begin
        return;
      end
      if (flood_left > 0 && current == null) begin
        flood_offered = 1;
        rsp_valid = 1;
        rsp_data = random.beat();
        rsp_side = {flood_left[0], flood_slot[5:0], flood_port[2:0]};
        return;
      end

      // a started response goes first unless interleaving
      job = null;
      if (current != null && !random.chance(interleave_percent)) begin
        job = current;
      end else begin
        job = pick_job();
      end
      if (job == null || random.chance(gap_percent)) begin
        return;
      end
      offered = job;
      beat = job.next_beat;
      rsp_valid = 1;
      rsp_data = job.data[beat];
      rsp_side = {beat[0], job.slot[5:0], job.port[2:0]};
    endfunction
  endclass

endpackage

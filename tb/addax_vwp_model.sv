// Addax-VWP reference model
`timescale 1ns / 1ps
package addax_vwp_model;

  // Window depth of the top's default; the bench never overrides it
  localparam int WINDOW_DEPTH = 32;

  localparam int LANES = 32;
  localparam int SLOTS = 64;

  // Bound a next group that is present for certain
  // The last group's loop turn comes 3 cycles after its acceptance at the earliest, and the next group counts once it
  // is written and its slot loaded by the end of the cycle before that turn. The input stage passes one packet a cycle
  // in link order, and only a descriptor's high half can wait there: for a draw-start read, the last group's own among
  // them, or for a slot release. So the next group is present for certain only when it comes within 2 cycles of the
  // last group with no high half between them, and its own high half comes before the last group or within those
  // 2 cycles.
  localparam int PRESENT_CYCLES = 2;

  // Pack an index group
  function automatic bit [159:0] group_word(bit [127:0] indices, bit [5:0] slot, bit last, int count);
    bit [159:0] word;
    word = '0;
    for (int i = 0; i < count; i++) begin
      word[32*i +: 32] = indices[32*i +: 32];
    end
    word[133:128] = slot;
    word[134] = last;
    word[136:135] = 2'(count - 1);
    word[137] = 1'b0;
    return word;
  endfunction

  // Pack a configuration packet
  function automatic bit [159:0] config_word(int operation, bit [5:0] address, bit [127:0] payload);
    bit [159:0] word;
    word = '0;
    word[127:0] = payload;
    word[133:128] = address;
    word[137] = 1'b1;
    word[139:138] = 2'(operation);
    return word;
  endfunction

  // One draw as it arrives at the link
  class draw_c;
    int         serial;
    bit [5:0]   slot;
    int         ordinal;
    int         first_gid;
    int         last_gid;
    int         count;
    bit         ended;
    bit         partial;
    bit [31:0]  indices [$];
    bit [255:0] descriptor;

    function new(int serial, bit [5:0] slot, int ordinal, int first_gid);
      this.serial = serial;
      this.slot = slot;
      this.ordinal = ordinal;
      this.first_gid = first_gid;
      last_gid = first_gid;
      count = 0;
      ended = 0;
      partial = 0;
      descriptor = '0;
    endfunction
  endclass

  // One accepted index group, or a TRI_CAP change in link order
  class group_c;
    int        gid;
    int        draw;
    bit [31:0] index [4];
    int        count;
    bit        last;
    bit        set_cap;
    int        cap;
  endclass

  // One window entry
  class entry_c;
    bit        valid;
    bit [31:0] index;
    int        draw;
    int        lane;
    int        wave;
  endclass

  // One closed wave with its triangles
  class wave_c;
    int         number;
    bit [5:0]   id;
    int         lane_count;
    bit [31:0]  vertex [LANES];
    bit [5:0]   slot [LANES];
    int         lane_draw [LANES];
    bit [63:0]  slots;
    bit         start_valid;
    bit [5:0]   start_slot;
    bit [4:0]   start_lane;
    bit [255:0] descriptor;
    int         start_draw;
    int         tri_count;
    bit [24:0]  record [$];
    bit [24:0]  care [$];
    int         gids [$];
    int         last_gid;

    function new(int number);
      this.number = number;
      id = 6'(number);
      lane_count = 0;
      start_valid = 0;
      start_slot = 0;
      start_lane = 0;
      descriptor = '0;
      start_draw = -1;
      tri_count = 0;
      last_gid = -1;
      slots = '0;
      for (int i = 0; i < LANES; i++) begin
        vertex[i] = '0;
        slot[i] = '0;
        lane_draw[i] = -1;
      end
    endfunction

    // Build the header beat
    function bit [511:0] header();
      bit [511:0] beat;
      beat = '0;
      beat[5:0] = id;
      beat[11:6] = 6'(lane_count);
      for (int i = 0; i < lane_count; i++) begin
        beat[12 + 6*i +: 6] = slot[i];
      end
      if (start_valid) begin
        beat[204] = 1'b1;
        beat[210:205] = start_slot;
        beat[215:211] = start_lane;
        beat[471:216] = descriptor;
      end
      return beat;
    endfunction

    // Build lane beat 0 or 1
    function bit [511:0] lanes(int half);
      bit [511:0] beat;
      beat = '0;
      for (int j = 0; j < 16; j++) begin
        if (16*half + j < lane_count) begin
          beat[32*j +: 32] = vertex[16*half + j];
        end
      end
      return beat;
    endfunction

    // A wave that a partial triangle left without triangles still takes one word, with both records invalid
    function int words();
      return (record.size() == 0) ? 1 : (record.size() + 1) / 2;
    endfunction

    // Build triangle beat w and the mask of bits that are checked
    function void triangle_beat(int w, output bit [127:0] value, output bit [127:0] mask);
      value = '0;
      mask = '1;
      for (int t = 0; t < 2; t++) begin
        int r;
        r = 2*w + t;
        if (r < record.size()) begin
          value[64*t +: 25] = record[r];
          value[64*t + 25] = 1'b1;
          value[64*t + 26 +: 6] = id;
          mask[64*t +: 25] = care[r];
        end
      end
    endfunction
  endclass

  // One expected first beat, a state beat or a wave's header
  class beat_c;
    bit         state;
    wave_c      wave;
    int         draw;
    int         gid;
    bit [5:0]   slot;
    bit [4:0]   lane;
    bit [255:0] descriptor;

    // Build the beat as the wave link carries it
    function bit [511:0] word();
      bit [511:0] beat;
      if (!state) begin
        return wave.header();
      end
      beat = '0;
      beat[5:0] = wave.id;
      beat[204] = 1'b1;
      beat[210:205] = slot;
      beat[215:211] = lane;
      beat[471:216] = descriptor;
      beat[511] = 1'b1;
      return beat;
    endfunction
  endclass

  // One triangle in API order, for the end-to-end check
  class triangle_c;
    int        draw;
    bit [31:0] index [3];
    bit        first;
  endclass

  // Transaction-level model of the whole block
  class model_c;

    // Input stage
    bit         low_staged;
    bit [5:0]   low_slot;
    bit [127:0] low_half;
    bit         in_draw;
    draw_c      draws [$];
    bit [255:0] descriptors [SLOTS][$];
    int         descriptor_packet [SLOTS][$];
    int         started [SLOTS];
    int         ended [SLOTS];
    int         errors;
    int         error_cycle;
    int         clears;
    int         clear_cycle;
    int         packets;
    int         groups;
    int         group_packet [$];
    int         group_cycle [$];
    int         group_draw [$];
    int         hold_gid [$];
    int         packet_cycle [$];
    bit         high_half [$];
    string      last_error;
    triangle_c  api_triangles [$];

    // Loop
    group_c     queue [$];
    entry_c     window [WINDOW_DEPTH];
    int         write_pointer;
    int         wave_number;
    wave_c      open;
    int         cap;
    int         draw;
    int         draw_position;
    bit [31:0]  base;
    bit [5:0]   draw_slot;
    bit [4:0]   corner_lane [3];
    bit         corner_select [3];
    bit         decision_pending;
    int         pending_gid;
    wave_c      last_record_wave;
    int         last_record_index;
    beat_c      outgoing [$];
    wave_c      closed [$];
    bit [5:0]   zero_lane_ids [$];
    int         closes;
    int         closes_inside_group;
    int         neighbors_across_close;
    int         closes_for_slot;
    int         kept_open;
    int         state_beats;

    function new();
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        window[i] = new();
      end
      reset();
    endfunction

    // Clear every valid state, as the block's reset does
    function void reset();
      low_staged = 0;
      low_slot = 0;
      low_half = '0;
      in_draw = 0;
      draws.delete();
      for (int s = 0; s < SLOTS; s++) begin
        descriptors[s].delete();
        descriptor_packet[s].delete();
        started[s] = 0;
        ended[s] = 0;
      end
      errors = 0;
      error_cycle = -1;
      clears = 0;
      clear_cycle = -1;
      packets = 0;
      groups = 0;
      group_packet.delete();
      group_cycle.delete();
      group_draw.delete();
      hold_gid.delete();
      packet_cycle.delete();
      high_half.delete();
      api_triangles.delete();
      queue.delete();
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        window[i].valid = 0;
      end
      write_pointer = 0;
      wave_number = 0;
      open = new(0);
      cap = 128;
      draw = -1;
      draw_position = 0;
      base = '0;
      draw_slot = '0;
      decision_pending = 0;
      pending_gid = -1;
      last_record_wave = null;
      last_record_index = -1;
      outgoing.delete();
      closed.delete();
      zero_lane_ids.delete();
      closes = 0;
      closes_inside_group = 0;
      neighbors_across_close = 0;
      closes_for_slot = 0;
      kept_open = 0;
      state_beats = 0;
    endfunction

    function void flag_error(int cycle, string reason);
      errors++;
      error_cycle = cycle;
      last_error = reason;
    endfunction

    // Take one packet accepted on the index link
    function void accept(bit [159:0] word, int cycle);
      bit [127:0] payload;
      bit [5:0]   slot;
      int         packet;
      payload = word[127:0];
      slot = word[133:128];
      packet = packets;
      packets++;
      packet_cycle.push_back(cycle);
      hold_gid.push_back(-1);
      high_half.push_back(word[137] && word[139:138] == 2'd1);
      if (!word[137]) begin
        accept_group(word, cycle, packet);
        return;
      end
      case (word[139:138])
        2'd0: begin
          if (low_staged) begin
            flag_error(cycle, "descriptor low half while one is staged");
          end
          low_staged = 1;
          low_slot = slot;
          low_half = payload;
        end
        2'd1: begin
          if (!low_staged || low_slot != slot) begin
            flag_error(cycle, "descriptor high half without its low half");
          end
          else if (descriptors[slot].size() > ended[slot]) begin
            flag_error(cycle, "descriptor for a slot whose draw has not ended");
            low_staged = 0;
          end
          else begin
            if (descriptors[slot].size() > 0) begin
              hold_gid[packet] = draws[previous_draw(slot)].last_gid;
            end
            descriptors[slot].push_back({payload, low_half});
            descriptor_packet[slot].push_back(packet);
            low_staged = 0;
          end
        end
        2'd2: begin
          accept_register(slot, payload[31:0], cycle);
        end
        default: begin
          flag_error(cycle, "unknown configuration operation");
        end
      endcase
    endfunction

    // Find the slot's draw that owns its latest descriptor
    function int previous_draw(bit [5:0] slot);
      int ordinal;
      ordinal = descriptors[slot].size() - 1;
      for (int i = draws.size() - 1; i >= 0; i--) begin
        if (draws[i].slot == slot && draws[i].ordinal == ordinal) begin
          return i;
        end
      end
      return 0;
    endfunction

    function void accept_register(bit [5:0] address, bit [31:0] data, int cycle);
      group_c marker;
      if (address == 0) begin
        if (data[31:8] != 0 || data[7:0] < 2 || data[7:0] > 128) begin
          flag_error(cycle, "TRI_CAP out of range");
          return;
        end
        marker = new();
        marker.set_cap = 1;
        marker.cap = int'(data[7:0]);
        marker.gid = -1;
        queue.push_back(marker);
      end
      else if (address == 1) begin
        if (data[0]) begin
          clears++;
          clear_cycle = cycle;
        end
      end
      else begin
        flag_error(cycle, "unknown register");
      end
    endfunction

    function void accept_group(bit [159:0] word, int cycle, int packet);
      group_c group;
      draw_c  current;
      int     count;
      bit     last;
      count = int'(word[136:135]) + 1;
      last = word[134];
      if (count < 4 && !last) begin
        flag_error(cycle, "short group without end of draw");
        return;
      end
      if (!in_draw) begin
        bit [5:0] slot;
        slot = word[133:128];
        current = new(draws.size(), slot, started[slot], groups);
        started[slot]++;
        draws.push_back(current);
        in_draw = 1;
      end
      current = draws[draws.size() - 1];
      group = new();
      group.gid = groups;
      group.draw = current.serial;
      group.count = count;
      group.last = last;
      group.set_cap = 0;
      for (int i = 0; i < 4; i++) begin
        group.index[i] = word[32*i +: 32];
      end
      for (int i = 0; i < count; i++) begin
        current.indices.push_back(word[32*i +: 32]);
        current.count++;
        if (current.count % 3 == 0) begin
          triangle_c triangle;
          triangle = new();
          triangle.draw = current.serial;
          triangle.first = (current.count == 3);
          for (int k = 0; k < 3; k++) begin
            triangle.index[k] = current.indices[current.count - 3 + k];
          end
          api_triangles.push_back(triangle);
        end
      end
      current.last_gid = groups;
      group_packet.push_back(packet);
      group_cycle.push_back(cycle);
      group_draw.push_back(current.serial);
      groups++;
      queue.push_back(group);
      if (last) begin
        current.ended = 1;
        ended[current.slot]++;
        in_draw = 0;
        if (current.count % 3 != 0) begin
          current.partial = 1;
          flag_error(cycle, "partial triangle at draw end");
        end
      end
    endfunction

    // Return the descriptor of a draw, or 0 when it has not arrived
    function bit descriptor_ready(int serial);
      draw_c d;
      d = draws[serial];
      return descriptors[d.slot].size() > d.ordinal;
    endfunction

    function int descriptor_packet_of(int serial);
      draw_c d;
      d = draws[serial];
      if (descriptor_packet[d.slot].size() > d.ordinal) begin
        return descriptor_packet[d.slot][d.ordinal];
      end
      return -1;
    endfunction

    // Run the loop as far as the link's packets decide it
    function void advance();
      group_c group;
      settle();
      while (!decision_pending && queue.size() > 0) begin
        group = queue[0];
        if (group.set_cap) begin
          cap = group.cap;
          void'(queue.pop_front());
          continue;
        end
        if (group.draw != draw) begin
          if (!descriptor_ready(group.draw)) begin
            return;
          end
          start_draw(group.draw);
        end
        void'(queue.pop_front());
        loop_group(group);
        settle();
      end
    endfunction

    // Start a draw with an empty window
    function void start_draw(int serial);
      draw_c d;
      d = draws[serial];
      d.descriptor = descriptors[d.slot][d.ordinal];
      draw = serial;
      draw_position = 0;
      base = d.descriptor[31:0];
      draw_slot = d.slot;
      last_record_wave = null;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        window[i].valid = 0;
      end
    endfunction

    // Look an index up in the window as it stood at the group's start and among the group's new vertices
    function bit lookup(bit [31:0] index, entry_c added [$], output bit [4:0] lane, output bit select);
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (window[i].valid && window[i].index == index && window[i].draw == draw && window[i].wave >= wave_number - 1) begin
          lane = 5'(window[i].lane);
          select = (window[i].wave != wave_number);
          return 1;
        end
      end
      foreach (added[i]) begin
        if (added[i].index == index && added[i].draw == draw && added[i].wave >= wave_number - 1) begin
          lane = 5'(added[i].lane);
          select = (added[i].wave != wave_number);
          return 1;
        end
      end
      lane = 0;
      select = 0;
      return 0;
    endfunction

    // Queue the start that the open wave's header held as a state beat
    function void push_state_beat(int gid);
      beat_c beat;
      beat = new();
      beat.state = 1;
      beat.wave = open;
      beat.draw = open.start_draw;
      beat.gid = gid;
      beat.slot = open.start_slot;
      beat.lane = open.start_lane;
      beat.descriptor = open.descriptor;
      outgoing.push_back(beat);
      state_beats++;
    endfunction

    function void loop_group(group_c group);
      entry_c added [$];
      bit [4:0] lane;
      bit       select;
      bit       last_index;
      bit       triangle_end;
      bit       close;
      for (int i = 0; i < group.count; i++) begin
        if (open.gids.size() == 0 || open.gids[open.gids.size() - 1] != group.gid) begin
          open.gids.push_back(group.gid);
        end
        open.slots[draw_slot] = 1'b1;

        // Resolve the index or give it the next lane
        foreach (added[k]) begin
          if (added[k].index == group.index[i] && added[k].draw == draw && added[k].wave == wave_number - 1) begin
            neighbors_across_close++;
          end
        end
        if (!lookup(group.index[i], added, lane, select)) begin
          entry_c entry;
          lane = 5'(open.lane_count);
          select = 0;
          open.vertex[open.lane_count] = group.index[i] + base;
          open.slot[open.lane_count] = draw_slot;
          open.lane_draw[open.lane_count] = draw;
          if (draw_position == 0) begin
            if (open.start_valid) begin
              push_state_beat(group.gid);
            end
            open.start_valid = 1;
            open.start_slot = draw_slot;
            open.start_lane = lane;
            open.descriptor = draws[draw].descriptor;
            open.start_draw = draw;
          end
          open.lane_count++;
          entry = new();
          entry.valid = 1;
          entry.index = group.index[i];
          entry.draw = draw;
          entry.lane = int'(lane);
          entry.wave = wave_number;
          added.push_back(entry);
        end
        corner_lane[draw_position % 3] = lane;
        corner_select[draw_position % 3] = select;
        draw_position++;
        last_index = group.last && (i == group.count - 1);
        triangle_end = (draw_position % 3 == 0);

        // Form the triangle record
        if (triangle_end) begin
          bit [24:0] record;
          record = {last_index, draw_slot, corner_select[2], corner_lane[2], corner_select[1], corner_lane[1], corner_select[0], corner_lane[0]};
          open.record.push_back(record);
          open.care.push_back('1);
          open.tri_count++;
          last_record_wave = open;
          last_record_index = open.record.size() - 1;
        end

        // Decide the close
        if (triangle_end || last_index) begin
          close = (open.lane_count >= 30) || (open.tri_count >= cap);
          if (last_index && !triangle_end && last_record_wave != null) begin
            last_record_wave.care[last_record_index][24] = 1'b0;
          end
          if (last_index) begin
            last_record_wave = null;
          end
          if (!close && last_index) begin
            decision_pending = 1;
            pending_gid = group.gid;
          end
          if (close) begin
            close_wave(group.gid);
            if (i < group.count - 1) begin
              closes_inside_group++;
            end
          end
        end
      end

      // Insert the new vertices in order
      foreach (added[i]) begin
        window[write_pointer].valid = 1;
        window[write_pointer].index = added[i].index;
        window[write_pointer].draw = added[i].draw;
        window[write_pointer].lane = added[i].lane;
        window[write_pointer].wave = added[i].wave;
        write_pointer = (write_pointer + 1) % WINDOW_DEPTH;
      end
    endfunction

    function void close_wave(int gid);
      open.last_gid = gid;
      closed.push_back(open);
      if (open.lane_count > 0) begin
        beat_c beat;
        beat = new();
        beat.state = 0;
        beat.wave = open;
        beat.draw = open.start_draw;
        beat.gid = gid;
        outgoing.push_back(beat);
      end
      else begin
        zero_lane_ids.push_back(open.id);
      end
      closes++;
      wave_number++;
      open = new(wave_number);
    endfunction

    // Find the next index group on the link, past any TRI_CAP change
    function group_c next_group();
      foreach (queue[i]) begin
        if (!queue[i].set_cap) begin
          return queue[i];
        end
      end
      return null;
    endfunction

    // Tell whether the next group is written and readable by the loop turn of the draw's last group, whatever the block's waits
    function bit surely_present(group_c next);
      int last;
      int packet;
      int descriptor;
      int limit;
      last = group_packet[pending_gid];
      packet = group_packet[next.gid];
      limit = packet_cycle[last] + PRESENT_CYCLES;
      if (packet_cycle[packet] > limit) begin
        return 0;
      end
      for (int p = last + 1; p < packet; p++) begin
        if (high_half[p]) begin
          return 0;
        end
      end
      descriptor = descriptor_packet_of(next.draw);
      if (descriptor < 0 || (descriptor > last && packet_cycle[descriptor] > limit)) begin
        return 0;
      end
      return 1;
    endfunction

    // Settle an open draw end from the next group where the link alone decides it
    // A next draw whose slot has an index in the open wave closes it, present or not. Otherwise the wave closes only
    // when no next group is present, which the model knows only when the group came soon enough.
    function void settle();
      group_c next;
      if (!decision_pending) begin
        return;
      end
      next = next_group();
      if (next == null) begin
        return;
      end
      if (open.slots[draws[next.draw].slot]) begin
        closes_for_slot++;
        resolve(1);
      end
      else if (surely_present(next)) begin
        kept_open++;
        resolve(0);
      end
    endfunction

    function void resolve(bit close);
      decision_pending = 0;
      if (close) begin
        close_wave(pending_gid);
      end
    endfunction

    // Settle a draw end that the model could not decide alone
    function void decide(bit close);
      resolve(close);
      advance();
    endfunction

    // Close every open draw end once the link has gone quiet for good
    function void finish();
      advance();
      while (decision_pending) begin
        decide(1);
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && !decision_pending && open.gids.size() == 0;
    endfunction
  endclass

endpackage

// Addax-VWP testbench partners and checks
`timescale 1ns / 1ps

package addax_vwp_bench;
  import addax_vwp_model::*;

  typedef bit [31:0] index_q [$];

  // Waits that the latency limit allows
  typedef enum int {WAIT_NONE, WAIT_BACKPRESSURE, WAIT_DESCRIPTOR} wait_cause_e;

  // Latency limit, from a wave's last index to its first beat
  localparam int LATENCY_LIMIT = 8;

  // Cycles that a stall can still hold the block after it ends, for up to 8 queued beats and the loop's restart
  localparam int STALL_SETTLE = 16;

  typedef struct packed {
    logic         gap;
    logic [31:0]  cycles;
    logic [159:0] word;
  } item_t;

  // Completion report waiting in the dispatcher
  class report_c;
    int       number;
    bit [5:0] id;
    int       due;
    bit       forced;
  endclass


  // Index fetch, dispatcher and primitive assembly around the block, with every check
  class bench_c;
    virtual addax_vwp_ports vif;
    string test;
    int    seed;
    real   period_ns;
    bit    verbose;
    int    trace_from;
    int    trace_to;

    model_c model;

    // Bench state
    int cycle;
    int max_cycles;
    int last_progress;
    bit finished;

    // Index fetch
    item_t        send_queue [$];
    bit           presenting;
    bit [159:0]   present_word;
    int           gap_left;
    int           gap_percent;
    bit           junk_fields;
    bit           offer_in_reset;
    int           offered_group_cycles;
    longint       accepted_indices;
    bit           measure;

    // Rate under the holds: a window's counts, and the first and last transfers while tracking
    bit           rate_window;
    int           rate_cycles;
    int           rate_indices;
    int           rate_beats;
    bit           rate_track;
    int           rate_groups;
    int           rate_first_group;
    int           rate_last_group;
    int           rate_first_beat;
    int           rate_last_beat;
    int           rate_group_cycle [$];
    int           rate_header_cycle [$];

    // Dispatcher
    int           wave_beat;
    wave_c        current_wave;
    beat_c        current_beat;
    bit           first_seen;
    int           header_cycle;
    int           sent_count;
    int           wave_state_beats;
    int           state_wave_id;
    int           headers_taken;
    int           state_beats_taken;
    int           beats_taken;
    bit [255:0]   slot_state [64];
    bit           slot_state_valid [64];
    bit [255:0]   seen_state [64][32];
    int           wave_ready_percent;
    int           wave_hold_from;
    int           wave_hold_until;
    int           wave_hold_period;
    int           wave_hold_length;
    longint       short_draw_index;
    report_c      reports [$];
    int           done_delay_max;
    bit           done_hold;
    bit           done_random_order;
    bit           done_after_header;
    bit           inject_early_report;
    int           id_state [64];
    int           id_sent_cycle [64];
    int           id_report_cycle [64];
    int           id_number [64];
    bit [31:0]    seen_vertex [64][32];
    bit [5:0]     seen_slot [64][32];
    int           seen_lanes [64];
    bit           seen_complete [64];
    int           next_start_draw;
    int           start_wave [int];
    int           start_lane [int];
    bit           last_wave_valid;
    bit           last_wave_ready;
    bit [511:0]   last_wave_data;

    // Primitive assembly
    int           tri_position;
    int           retired_count;
    int           tri_ready_percent;
    int           triangles_checked;
    int           vertex_skipped;
    int           zero_lane_count;
    bit           last_tri_valid;
    bit           last_tri_ready;
    bit [127:0]   last_tri_data;

    // Errors and reset
    int           done_errors;
    int           errors_at_clear;
    int           clear_seen;
    int           clear_cycle;
    bit           last_irq;
    bit           reset_active;
    int           reset_fall_cycle;
    int           reset_rise_cycle;
    bit           ready_seen_after_reset;
    int           first_ready_cycle;
    int           first_accept_cycle;
    item_t        reset_words [$];
    bit           for_reset;
    bit           poke_in_reset;
    bit           shift_clock;
    int           bist_off_cycle;

    // Latency bookkeeping
    int           link_time_of [$];
    int           loop_time_of [$];
    wait_cause_e  loop_cause_of [$];
    int           stall_from [$];
    int           stall_to [$];
    int           first_beat_of [int];
    int           paced_first_of [int];
    int           paced_end [int];
    int           paced_link_end;
    int           first_delay [int];
    int           paced_delay [int];
    int           header_delay [int];
    bit           check_presence;
    int           latency_checked;
    int           latency_worst;
    int           latency_backpressure;
    int           latency_descriptor;
    int           latency_misses;
    string        latency_first_miss;

    // Stop the run with a reason
    function void fail(string reason);
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      finished = 1;
      $finish;
    endfunction

    function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    // Clear the partners' state, which resets with the block
    function void reset_partners();
      model.reset();
      send_queue.delete();
      presenting = 0;
      gap_left = 0;
      wave_beat = 0;
      current_wave = null;
      current_beat = null;
      first_seen = 0;
      sent_count = 0;
      wave_state_beats = 0;
      state_wave_id = -1;
      reports.delete();
      inject_early_report = 0;
      for (int i = 0; i < 64; i++) begin
        id_state[i] = 0;
        id_sent_cycle[i] = 0;
        id_report_cycle[i] = 0;
        id_number[i] = -1;
        seen_lanes[i] = -1;
        seen_complete[i] = 0;
        slot_state[i] = '0;
        slot_state_valid[i] = 0;
      end
      next_start_draw = 0;
      start_wave.delete();
      start_lane.delete();
      tri_position = 0;
      retired_count = 0;
      done_errors = 0;
      errors_at_clear = 0;
      clear_seen = 0;
      link_time_of.delete();
      loop_time_of.delete();
      loop_cause_of.delete();
      stall_from.delete();
      stall_to.delete();
      first_beat_of.delete();
      paced_first_of.delete();
      paced_end.delete();
      first_delay.delete();
      paced_delay.delete();
      header_delay.delete();
      paced_link_end = cycle;
      last_wave_valid = 0;
      last_tri_valid = 0;
    endfunction

    // Queue packets for index fetch
    function void push_word(bit [159:0] word);
      item_t item;
      if (junk_fields) begin
        word[159:140] = 20'($urandom);
        if (!word[137]) begin
          word[139:138] = 2'($urandom);
          for (int i = int'(word[136:135]) + 1; i < 4; i++) begin
            word[32*i +: 32] = $urandom;
          end
        end
        else begin
          word[136:134] = 3'($urandom);
        end
      end
      item.gap = 0;
      item.cycles = 0;
      item.word = word;
      if (for_reset) begin
        reset_words.push_back(item);
      end
      else begin
        send_queue.push_back(item);
      end
    endfunction

    function void push_gap(int cycles);
      item_t item;
      item.gap = 1;
      item.cycles = cycles;
      item.word = '0;
      send_queue.push_back(item);
    endfunction

    function void push_descriptor(bit [5:0] slot, bit [255:0] descriptor);
      push_word(config_word(0, slot, descriptor[127:0]));
      push_word(config_word(1, slot, descriptor[255:128]));
    endfunction

    function void push_register(bit [5:0] address, bit [31:0] data);
      push_word(config_word(2, address, {96'h0, data}));
    endfunction

    // Send a draw's groups; the descriptor goes after late groups (-1: first, -2: not at all)
    function void push_draw(bit [5:0] slot, index_q indices, bit [255:0] descriptor, int late);
      int groups;
      groups = (indices.size() + 3) / 4;
      if (late == -1) begin
        push_descriptor(slot, descriptor);
      end
      for (int g = 0; g < groups; g++) begin
        bit [127:0] payload;
        int         count;
        count = indices.size() - 4*g;
        if (count > 4) begin
          count = 4;
        end
        payload = '0;
        for (int i = 0; i < count; i++) begin
          payload[32*i +: 32] = indices[4*g + i];
        end
        if (late == g) begin
          push_descriptor(slot, descriptor);
        end
        push_word(group_word(payload, slot, g == groups - 1, count));
      end
      if (late >= groups) begin
        push_descriptor(slot, descriptor);
      end
    endfunction

    function bit [255:0] random_descriptor();
      bit [255:0] descriptor;
      for (int i = 0; i < 8; i++) begin
        descriptor[32*i +: 32] = $urandom;
      end
      return descriptor;
    endfunction

    // Index patterns
    function index_q mesh(int quads, int rows, bit [31:0] first);
      index_q indices;
      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < quads; c++) begin
          bit [31:0] v00;
          bit [31:0] v01;
          bit [31:0] v10;
          bit [31:0] v11;
          v00 = first + 32'(r * (quads + 1) + c);
          v01 = v00 + 1;
          v10 = v00 + 32'(quads + 1);
          v11 = v10 + 1;
          indices.push_back(v00);
          indices.push_back(v01);
          indices.push_back(v10);
          indices.push_back(v10);
          indices.push_back(v01);
          indices.push_back(v11);
        end
      end
      return indices;
    endfunction

    function index_q strip(int triangles, bit [31:0] first);
      index_q indices;
      for (int t = 0; t < triangles; t++) begin
        if (t % 2 == 0) begin
          indices.push_back(first + 32'(t));
          indices.push_back(first + 32'(t + 1));
          indices.push_back(first + 32'(t + 2));
        end
        else begin
          indices.push_back(first + 32'(t + 1));
          indices.push_back(first + 32'(t));
          indices.push_back(first + 32'(t + 2));
        end
      end
      return indices;
    endfunction

    function index_q fan(int triangles, bit [31:0] centre, bit [31:0] first);
      index_q indices;
      for (int t = 0; t < triangles; t++) begin
        indices.push_back(centre);
        indices.push_back(first + 32'(t));
        indices.push_back(first + 32'(t + 1));
      end
      return indices;
    endfunction

    function index_q pool(int triangles, int size, bit [31:0] first);
      index_q indices;
      for (int i = 0; i < 3 * triangles; i++) begin
        indices.push_back(first + 32'($urandom % size));
      end
      return indices;
    endfunction

    function index_q unique_indices(int count, ref longint counter);
      index_q indices;
      for (int i = 0; i < count; i++) begin
        bit [31:0] pattern;
        pattern = ((counter / 4) % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555;
        indices.push_back(pattern ^ 32'(counter));
        counter++;
      end
      return indices;
    endfunction

    function index_q random_pattern(int kind, int triangles);
      bit [31:0] first;
      first = $urandom;
      case (kind)
        0: return mesh(2 + $urandom % 6, (triangles + 3) / 4 + 1, first);
        1: return strip(triangles, first);
        2: return fan(triangles, first - 1, first);
        3: return pool(triangles, 3 + $urandom % 40, first);
        default: return pool(triangles, 3 * triangles + 1000, first);
      endcase
    endfunction

    // Find the cycle from which the input stage could pass each packet on
    function int link_time(int packet);
      while (link_time_of.size() <= packet) begin
        int p;
        int t;
        int hold;
        p = link_time_of.size();
        t = model.packet_cycle[p];
        if (p > 0) begin
          t = max2(t, link_time_of[p - 1]);
        end
        hold = model.hold_gid[p];
        if (hold >= 0 && hold < loop_time_of.size()) begin
          t = max2(t, loop_time_of[hold] - 1);
        end
        link_time_of.push_back(t);
      end
      return link_time_of[packet];
    endfunction

    // Return when the wave buffer of wave number, or of the last sent wave before it, is free at the link's own pace
    function int paced_end_before(int number);
      for (int n = number; n >= 0 && n > number - 64; n--) begin
        if (paced_end.exists(n)) begin
          return paced_end[n];
        end
      end
      return 0;
    endfunction

    // Bound each group's loop turn by the waits that the latency limit allows, and note the wait that set it
    // Only waits for a descriptor and for the dispatcher or primitive assembly count, never the loop's own pace. A
    // backlog is taken to drain at one group every two cycles, since bank-pair bubbles can take every other read.
    function void loop_times(int gid);
      while (loop_time_of.size() <= gid) begin
        int          g;
        int          arrival;
        int          t;
        int          descriptor;
        wait_cause_e cause;
        g = loop_time_of.size();
        arrival = model.group_cycle[g];
        t = link_time(model.group_packet[g]) + 3;
        cause = (t > arrival + 3) ? WAIT_DESCRIPTOR : WAIT_NONE;

        // Wait for the draw's descriptor, which a group right behind its high half still finds loaded
        descriptor = model.descriptor_packet_of(model.group_draw[g]);
        if (link_time(descriptor) + 4 > t) begin
          t = link_time(descriptor) + 4;
          cause = WAIT_DESCRIPTOR;
        end

        // Wait behind the group before
        if (g > 0) begin
          int after;
          after = loop_time_of[g - 1] + ((loop_time_of[g - 1] + 1 > arrival + 3) ? 2 : 1);
          if (after > t) begin
            t = after;
            if (t > arrival + 3) begin
              cause = loop_cause_of[g - 1];
            end
          end
        end

        // Wait out the stalls that met the group inside the block
        for (int i = 0; i < stall_from.size() && stall_from[i] < t; i++) begin
          if (stall_to[i] + STALL_SETTLE > t) begin
            t = stall_to[i] + STALL_SETTLE;
            cause = WAIT_BACKPRESSURE;
          end
        end
        loop_time_of.push_back(t);
        loop_cause_of.push_back(cause);
      end
    endfunction

    // Note a cycle in which the dispatcher or primitive assembly may have held the block
    function void note_stall();
      if (stall_to.size() > 0 && stall_to[stall_to.size() - 1] >= cycle - 1) begin
        stall_to[stall_to.size() - 1] = cycle;
      end
      else begin
        stall_from.push_back(cycle);
        stall_to.push_back(cycle);
      end
    endfunction

    function bit stalled_between(int from, int to);
      foreach (stall_from[i]) begin
        if (stall_from[i] <= to && stall_to[i] >= from) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Note a wave's first state beat, and place the beat on the paced link
    // The paced link carries one beat a cycle from the loop turns above, so a failure can say how early the link's own
    // rate lets the wave leave. A state beat follows its draw start's loop turn by 1 cycle, and a header the close by 2.
    function void note_state_beat(beat_c beat);
      int number;
      int slot_cycle;
      number = beat.wave.number;
      loop_times(beat.gid);
      slot_cycle = max2(max2(loop_time_of[beat.gid], paced_end_before(number - 2) + 2) + 1, paced_link_end + 1);
      paced_link_end = slot_cycle;
      if (!first_beat_of.exists(number)) begin
        first_beat_of[number] = cycle;
        paced_first_of[number] = slot_cycle;
      end
    endfunction

    // Hold a wave's first beat, a state beat or the header, to 8 cycles after its last index
    // A beat is timed in the cycle in which wave_valid first presents it, where the Latency table places the header.
    // The waves held to the limit see wave_ready high throughout, so the transfer falls in the same cycle.
    function void check_latency(wave_c wave);
      int          arrival;
      int          first;
      int          delay;
      int          header;
      int          paced;
      wait_cause_e cause;
      string       reason;
      arrival = model.group_cycle[wave.last_gid];
      first = first_beat_of.exists(wave.number) ? first_beat_of[wave.number] : cycle;
      delay = first - arrival;
      first_delay[wave.number] = delay;
      header_delay[wave.number] = cycle - arrival;

      // Place the header and lane beats on the paced link
      loop_times(wave.last_gid);
      header = max2(max2(loop_time_of[wave.last_gid], paced_end_before(wave.number - 2) + 2) + 2, paced_link_end + 1);
      paced = paced_first_of.exists(wave.number) ? paced_first_of[wave.number] : header;
      paced_delay[wave.number] = paced - arrival;
      paced_link_end = header + 2;
      paced_end[wave.number] = paced_link_end;

      // Drop stalls that no later wave can meet
      while (stall_to.size() > 0 && stall_to[0] + 2 * STALL_SETTLE < model.group_cycle[wave.gids[0]]) begin
        void'(stall_from.pop_front());
        void'(stall_to.pop_front());
      end

      // Leave out a wave whose groups waited for a descriptor not yet loaded, their own draw's or an earlier one's
      cause = WAIT_NONE;
      foreach (wave.gids[i]) begin
        int g;
        g = wave.gids[i];
        if (loop_time_of[g] > model.group_cycle[g] + 3 && cause != WAIT_BACKPRESSURE) begin
          cause = loop_cause_of[g];
        end
      end

      // Leave out a wave that met backpressure: wave_ready low on a beat, or the loop short of wave ids or return-map words
      if (stalled_between(model.group_cycle[wave.gids[0]] - STALL_SETTLE, first)) begin
        cause = WAIT_BACKPRESSURE;
      end

      if (verbose) begin
        $display("[%0d] header wave %0d id %0d lanes %0d, first beat in cycle %0d, last group %0d accepted %0d, loop turn bound %0d, paced first beat %0d, wait %s",
                 cycle, wave.number, wave.id, wave.lane_count, first, wave.last_gid, arrival, loop_time_of[wave.last_gid], paced, cause.name());
      end
      case (cause)
        WAIT_BACKPRESSURE: latency_backpressure++;
        WAIT_DESCRIPTOR: latency_descriptor++;
        default: begin
          latency_checked++;
          latency_worst = max2(latency_worst, delay);
          if (delay > LATENCY_LIMIT) begin
            reason = $sformatf("wave %0d (id %0d) first beat, a %s in cycle %0d, %0d cycles after its last index (group %0d accepted in cycle %0d), limit %0d, %0d at the link's own pace; %0d waves held to the limit so far",
                               wave.number, wave.id, beat_kind(first_beat_of.exists(wave.number)), first, delay, wave.last_gid, arrival,
                               LATENCY_LIMIT, paced - arrival, latency_checked);
            $display("[%0d] latency miss: %s", cycle, reason);
            if (latency_misses == 0) begin
              latency_first_miss = reason;
            end
            latency_misses++;
          end
        end
      endcase
    endfunction

    // Check that a wave left open at a draw end had its next group present when the loop decided: in
    // the read stage, its skid register, or written as the pending-batch head with its slot loaded
    function void check_next_present();
      int last;
      int arrival;
      int turn;
      int descriptor;
      group_c next;
      last = model.pending_gid;
      arrival = model.group_cycle[last];
      turn = arrival + 4;
      next = model.next_group();
      if (next == null) begin
        fail("wave left open at a draw end with no next group");
        return;
      end
      descriptor = model.descriptor_packet_of(next.draw);
      if (model.group_cycle[next.gid] > turn - 2 || descriptor < 0 || model.packet_cycle[descriptor] > turn - 2) begin
        fail($sformatf("wave id %0d left open at the end of the draw in group %0d (cycle %0d) although the next group was not loaded",
                       model.open.id, last, arrival));
      end
    endfunction

    function string beat_kind(bit state);
      if (state) begin
        return "state beat";
      end
      return "header";
    endfunction

    // Find the next beat the model expects, settling open draw ends from what the block sends
    function beat_c expect_beat(bit [511:0] observed);
      bit       state;
      bit [5:0] id;
      int       lanes;
      state = observed[511];
      id = observed[5:0];
      lanes = state ? -1 : int'(observed[11:6]);
      model.advance();
      while (model.outgoing.size() == 0 && model.decision_pending) begin
        if (model.open.lane_count > 0) begin
          bit close;
          close = !state && id == model.open.id && lanes == model.open.lane_count;
          if (!close && check_presence) begin
            check_next_present();
            if (finished) return null;
          end
          model.decide(close);
        end
        else if (!state && id == model.open.id && lanes == 0) begin
          fail($sformatf("wave id %0d sent with no lanes", id));
          return null;
        end
        else begin
          model.decide(id != model.open.id);
        end
      end
      if (model.outgoing.size() == 0) begin
        return null;
      end
      return model.outgoing.pop_front();
    endfunction

    function string field_diff(bit [511:0] expected, bit [511:0] observed);
      string text;
      text = "";
      if (expected[5:0] != observed[5:0]) text = {text, $sformatf(" id exp %0d obs %0d", expected[5:0], observed[5:0])};
      if (expected[11:6] != observed[11:6]) text = {text, $sformatf(" lanes exp %0d obs %0d", expected[11:6], observed[11:6])};
      if (expected[203:12] != observed[203:12]) text = {text, " lane slots differ"};
      if (expected[215:204] != observed[215:204]) text = {text, $sformatf(" start exp %0d/%0d/%0d obs %0d/%0d/%0d", expected[204], expected[210:205], expected[215:211], observed[204], observed[210:205], observed[215:211])};
      if (expected[471:216] != observed[471:216]) text = {text, " descriptor differs"};
      if (expected[511] != observed[511]) text = {text, " kind exp ", beat_kind(expected[511]), " obs ", beat_kind(observed[511])};
      if (expected[510:472] != observed[510:472]) text = {text, " top bits not zero"};
      return text;
    endfunction

    // Check a state beat or a header when it first appears
    function void first_beat_appears();
      bit [511:0] expected;
      bit [511:0] observed;
      observed = vif.wave_data;
      current_beat = expect_beat(observed);
      if (finished) return;
      if (current_beat == null) begin
        fail($sformatf("%s of wave id %0d lanes %0d with nothing expected (model: %0d groups waiting, open wave id %0d with %0d lanes, %0d draws, %0d packets, draw %0d)",
                       beat_kind(observed[511]), observed[5:0], observed[11:6], model.queue.size(), model.open.id,
                       model.open.lane_count, model.draws.size(), model.packets, model.draw));
        return;
      end
      expected = current_beat.word();
      if (observed !== expected) begin
        fail($sformatf("%s of wave %0d (draw %0d) differs:%s", beat_kind(current_beat.state), current_beat.wave.number,
                       current_beat.draw, field_diff(expected, observed)));
        return;
      end
      first_seen = 1;
      if (current_beat.state) begin
        state_appears(observed);
      end
      else begin
        header_appears(observed);
      end
    endfunction

    // Check a draw start against the draws in link order, and keep its state for the slot
    function void take_start(bit [511:0] observed);
      draw_c    d;
      bit [5:0] slot;
      if (next_start_draw >= model.draws.size()) begin
        fail("draw start with no draw left");
        return;
      end
      d = model.draws[next_start_draw];
      slot = observed[210:205];
      if (observed[471:216] != d.descriptor || slot != d.slot) begin
        fail($sformatf("draw %0d descriptor or slot wrong in wave id %0d", next_start_draw, observed[5:0]));
        return;
      end
      start_wave[next_start_draw] = int'(observed[5:0]);
      start_lane[next_start_draw] = int'(observed[215:211]);
      next_start_draw++;
      slot_state[slot] = observed[471:216];
      slot_state_valid[slot] = 1;
    endfunction

    function void state_appears(bit [511:0] observed);
      if (wave_state_beats > 0 && int'(observed[5:0]) != state_wave_id) begin
        fail($sformatf("state beat names wave id %0d after a state beat of wave id %0d", observed[5:0], state_wave_id));
        return;
      end
      state_wave_id = int'(observed[5:0]);
      note_state_beat(current_beat);
      take_start(observed);
    endfunction

    function void header_appears(bit [511:0] observed);
      int       lanes;
      bit [5:0] id;
      current_wave = current_beat.wave;
      id = observed[5:0];
      lanes = int'(observed[11:6]);
      if (wave_state_beats > 0 && int'(id) != state_wave_id) begin
        fail($sformatf("state beats name wave id %0d, but the header after them is wave id %0d", state_wave_id, id));
        return;
      end

      // Check the id hold rule
      if (current_wave.number >= 63 && retired_count < current_wave.number - 62) begin
        fail($sformatf("wave id %0d reused before wave %0d retired", current_wave.id, current_wave.number - 63));
        return;
      end

      if (current_wave.start_valid) begin
        take_start(observed);
        if (finished) return;
      end

      // Bind every lane to its slot's state
      for (int i = 0; i < lanes; i++) begin
        bit [5:0] slot;
        draw_c    d;
        slot = observed[12 + 6*i +: 6];
        d = model.draws[current_wave.lane_draw[i]];
        if (!slot_state_valid[slot]) begin
          fail($sformatf("lane %0d of wave %0d has slot %0d, for which no state was given", i, current_wave.number, slot));
          return;
        end
        if (slot_state[slot] != d.descriptor) begin
          fail($sformatf("lane %0d of wave %0d binds to another state than that of its draw %0d (slot %0d)", i, current_wave.number, d.serial, slot));
          return;
        end
        seen_state[id][i] = slot_state[slot];
      end

      check_latency(current_wave);
      wave_state_beats = 0;
      seen_lanes[id] = lanes;
      seen_complete[id] = 0;
      for (int i = 0; i < 32; i++) begin
        seen_slot[id][i] = observed[12 + 6*i +: 6];
      end
      header_cycle = cycle;
    endfunction

    function void wave_transfer();
      bit [511:0] expected;
      beats_taken++;
      if (wave_beat == 0 && current_beat.state) begin
        state_beats_taken++;
        wave_state_beats++;
        first_seen = 0;
        return;
      end
      if (wave_beat == 0) begin
        headers_taken++;
        if (rate_track) begin
          rate_header_cycle.push_back(cycle);
        end
        id_state[current_wave.id] = 1;
        id_sent_cycle[current_wave.id] = cycle;
        id_number[current_wave.id] = current_wave.number;
        if (done_after_header) begin
          schedule_report(current_wave);
        end
        if (inject_early_report) begin
          report_c early;
          early = new();
          early.number = current_wave.number;
          early.id = current_wave.id;
          early.due = cycle;
          early.forced = 1;
          reports.push_front(early);
          inject_early_report = 0;
        end
        wave_beat = 1;
        return;
      end
      expected = current_wave.lanes(wave_beat - 1);
      if (vif.wave_data !== expected) begin
        for (int j = 0; j < 16; j++) begin
          if (vif.wave_data[32*j +: 32] != expected[32*j +: 32]) begin
            fail($sformatf("wave %0d lane %0d vertex exp %08x obs %08x", current_wave.number, 16*(wave_beat - 1) + j,
                           expected[32*j +: 32], vif.wave_data[32*j +: 32]));
            return;
          end
        end
      end
      for (int j = 0; j < 16; j++) begin
        seen_vertex[current_wave.id][16*(wave_beat - 1) + j] = vif.wave_data[32*j +: 32];
      end
      if (wave_beat == 2) begin
        seen_complete[current_wave.id] = 1;
        sent_count++;
        if (!done_after_header) begin
          schedule_report(current_wave);
        end
        wave_beat = 0;
        first_seen = 0;
        return;
      end
      wave_beat = 2;
    endfunction

    function void schedule_report(wave_c wave);
      report_c report;
      report = new();
      report.number = wave.number;
      report.id = wave.id;
      report.due = cycle + 1 + int'($urandom % (done_delay_max + 1));
      report.forced = 0;
      reports.push_back(report);
    endfunction

    // Pick this cycle's completion report
    function int pick_report();
      int due [$];
      foreach (reports[i]) begin
        if (reports[i].forced && reports[i].due <= cycle) begin
          return i;
        end
      end
      if (done_hold) begin
        return -1;
      end
      foreach (reports[i]) begin
        if (reports[i].due <= cycle) begin
          due.push_back(i);
        end
      end
      if (due.size() == 0) begin
        return -1;
      end
      if (done_random_order) begin
        return due[$urandom % due.size()];
      end
      return due[0];
    endfunction

    function void report_sent(report_c report);
      bit legal;
      legal = (id_state[report.id] == 1) && (id_sent_cycle[report.id] < cycle);
      if (!legal) begin
        done_errors++;
        return;
      end
      id_state[report.id] = 2;
      id_report_cycle[report.id] = cycle;
    endfunction

    // Settle a zero-lane close from a triangle beat, when nothing else explains it
    function void expect_triangles(bit [5:0] id);
      model.advance();
      while (model.closed.size() == 0 && model.decision_pending) begin
        model.decide(model.open.lane_count == 0 && id == model.open.id);
        if (model.closed.size() == 0 && !model.decision_pending) begin
          break;
        end
      end
    endfunction

    function void check_vertex(triangle_c triangle, int corner, bit [4:0] lane, bit select, bit [5:0] id);
      bit [5:0]  wave_id;
      bit [31:0] expected;
      draw_c     d;
      d = model.draws[triangle.draw];
      wave_id = select ? id - 1 : id;
      expected = triangle.index[corner] + d.descriptor[31:0];
      if (!seen_complete[wave_id]) begin
        vertex_skipped++;
        return;
      end
      if (int'(lane) >= seen_lanes[wave_id]) begin
        fail($sformatf("triangle of draw %0d corner %0d names lane %0d of wave id %0d, which has %0d lanes", triangle.draw, corner, lane, wave_id, seen_lanes[wave_id]));
        return;
      end
      if (seen_vertex[wave_id][lane] != expected || seen_slot[wave_id][lane] != d.slot) begin
        fail($sformatf("triangle of draw %0d corner %0d rebuilds to vertex %08x slot %0d, expected %08x slot %0d", triangle.draw, corner,
                       seen_vertex[wave_id][lane], seen_slot[wave_id][lane], expected, d.slot));
        return;
      end
      if (seen_state[wave_id][lane] != d.descriptor) begin
        fail($sformatf("triangle of draw %0d corner %0d names lane %0d of wave id %0d, which the dispatcher bound to another state", triangle.draw, corner, lane, wave_id));
      end
    endfunction

    function void triangle_transfer();
      wave_c      wave;
      bit [127:0] expected;
      bit [127:0] mask;
      expect_triangles(vif.tri_data[31:26]);
      if (model.closed.size() == 0) begin
        fail($sformatf("triangle beat %032x with no triangle expected", vif.tri_data));
        return;
      end
      wave = model.closed[0];
      wave.triangle_beat(tri_position, expected, mask);
      if ((vif.tri_data & mask) !== (expected & mask)) begin
        fail($sformatf("wave %0d triangle word %0d exp %032x obs %032x", wave.number, tri_position, expected, vif.tri_data));
        return;
      end
      if (wave.lane_count > 0 && !(id_state[wave.id] == 2 && id_number[wave.id] == wave.number && id_report_cycle[wave.id] < cycle)) begin
        fail($sformatf("triangles of wave %0d released before its completion report", wave.number));
        return;
      end

      // Rebuild each triangle's vertices from the waves as dispatched
      for (int t = 0; t < 2; t++) begin
        if (vif.tri_data[64*t + 25]) begin
          triangle_c triangle;
          if (model.api_triangles.size() == 0) begin
            fail("more triangles than the link carried");
            return;
          end
          triangle = model.api_triangles.pop_front();
          for (int k = 0; k < 3; k++) begin
            check_vertex(triangle, k, vif.tri_data[64*t + 6*k +: 5], vif.tri_data[64*t + 6*k + 5], vif.tri_data[64*t + 26 +: 6]);
          end
          if (triangle.first) begin
            if (!start_wave.exists(triangle.draw) || start_wave[triangle.draw] != int'(vif.tri_data[64*t + 26 +: 6])
                || start_lane[triangle.draw] != int'(vif.tri_data[64*t +: 5]) || vif.tri_data[64*t + 5]) begin
              fail($sformatf("first triangle of draw %0d is not at its draw start", triangle.draw));
              return;
            end
          end
          triangles_checked++;
        end
      end
      tri_position++;
      if (tri_position == wave.words()) begin
        void'(model.closed.pop_front());
        retired_count++;
        tri_position = 0;
      end
    endfunction

    // Note zero-lane waves as soon as the model closes them
    function void note_zero_lane();
      while (model.zero_lane_ids.size() > 0) begin
        bit [5:0] id;
        id = model.zero_lane_ids.pop_front();
        zero_lane_count++;
        id_state[id] = 3;
        seen_lanes[id] = 0;
        seen_complete[id] = 1;
      end
    endfunction

    function bit congested();
      int words;
      words = 0;
      foreach (model.closed[i]) begin
        words += model.closed[i].words();
      end
      return (model.closed.size() + 1 >= 56) || (words >= 1024 - 3 * 64);
    endfunction

    // Tell whether the dispatcher holds wave_ready low in this cycle
    function bit wave_held();
      if (cycle < wave_hold_from || cycle >= wave_hold_until) begin
        return 0;
      end
      if (wave_hold_period == 0) begin
        return 1;
      end
      return (cycle - wave_hold_from) % wave_hold_period < wave_hold_length;
    endfunction

    // One cycle of every partner, taken at the falling edge
    function void step();
      bit idx_transfer;
      bit wave_transfer_now;
      bit tri_transfer_now;
      bit in_reset_window;
      bit next_wave_ready;
      bit next_tri_ready;
      int pick;
      cycle++;
      if (cycle > max_cycles) begin
        fail("watchdog: run too long");
        return;
      end
      if (cycle - last_progress > 20000) begin
        fail("watchdog: no transfer on any link for 20000 cycles");
        return;
      end

      // Leave the ports alone while the shift clock runs the block
      if (shift_clock) begin
        return;
      end

      // Check the ports while the block is in reset
      in_reset_window = reset_active && (cycle - reset_fall_cycle >= 5);
      if (!reset_active && !ready_seen_after_reset && reset_rise_cycle >= 0) begin
        in_reset_window = 1;
        if (vif.idx_ready === 1'b1) begin
          ready_seen_after_reset = 1;
          first_ready_cycle = cycle;
          in_reset_window = 0;
          if (cycle - reset_rise_cycle != 3) begin
            fail($sformatf("idx_ready rose in cycle %0d after reset, expected cycle 4", cycle - reset_rise_cycle + 1));
            return;
          end
        end
        else if (cycle - reset_rise_cycle > 6) begin
          fail("idx_ready still low 6 cycles after reset");
          return;
        end
      end
      if (in_reset_window) begin
        if (vif.idx_ready !== 1'b0 || vif.wave_valid !== 1'b0 || vif.tri_valid !== 1'b0) begin
          fail($sformatf("port ready or valid in reset: idx_ready %b wave_valid %b tri_valid %b", vif.idx_ready, vif.wave_valid, vif.tri_valid));
          return;
        end
        if (vif.irq_error !== 1'b0) begin
          fail("irq_error high in reset");
          return;
        end
        if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0) begin
          fail($sformatf("bist_done %b bist_fail %b in reset", vif.bist_done, vif.bist_fail));
          return;
        end
      end

      if (reset_active) begin
        bit poke;
        poke = poke_in_reset && (cycle - reset_fall_cycle >= 5);
        vif.idx_valid = offer_in_reset && presenting;
        vif.wave_ready = poke;
        vif.tri_ready = poke;
        vif.done_valid = poke;
        vif.done_wave = 6'($urandom);
        if (!presenting && offer_in_reset && send_queue.size() > 0 && !send_queue[0].gap) begin
          item_t item;
          item = send_queue.pop_front();
          presenting = 1;
          present_word = item.word;
          vif.idx_valid = 1;
          vif.idx_data = present_word;
        end
        if (vif.idx_valid && vif.idx_ready === 1'b1 && cycle - reset_fall_cycle >= 5) begin
          fail("index accepted in reset");
        end
        last_wave_valid = 0;
        last_tri_valid = 0;
        return;
      end

      // Check that BIST results stay clear outside BIST
      if (vif.bist_en === 1'b0 && cycle - bist_off_cycle > 2 && (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0)) begin
        fail($sformatf("bist_done %b bist_fail %b with bist_en low", vif.bist_done, vif.bist_fail));
        return;
      end

      // Check the links' handshake rules
      if (last_wave_valid && !last_wave_ready && (vif.wave_valid !== 1'b1 || vif.wave_data !== last_wave_data)) begin
        fail("wave_valid dropped or wave_data changed while stalled");
        return;
      end
      if (last_tri_valid && !last_tri_ready && (vif.tri_valid !== 1'b1 || vif.tri_data !== last_tri_data)) begin
        fail("tri_valid dropped or tri_data changed while stalled");
        return;
      end

      // Check vif.irq_error against the errors sent since the last clear
      if (vif.irq_error === 1'b1 && model.errors + done_errors == errors_at_clear && cycle > clear_cycle + 8) begin
        fail("irq_error set with no error since the last clear");
        return;
      end
      if (vif.irq_error === 1'b0 && last_irq && cycle > clear_cycle + 8 && cycle - reset_rise_cycle > 8) begin
        fail("irq_error fell without ERROR_CLEAR");
        return;
      end
      last_irq = (vif.irq_error === 1'b1);
      if (congested()) begin
        note_stall();
      end

      // Present index fetch's next packet
      if (!presenting) begin
        if (gap_left > 0) begin
          gap_left--;
        end
        else if (send_queue.size() > 0) begin
          if (send_queue[0].gap) begin
            gap_left = int'(send_queue[0].cycles) - 1;
            void'(send_queue.pop_front());
          end
          else if (!chance(gap_percent)) begin
            item_t item;
            item = send_queue.pop_front();
            present_word = item.word;
            presenting = 1;
          end
        end
      end
      vif.idx_valid = presenting;
      vif.idx_data = presenting ? present_word : 160'h0;
      idx_transfer = presenting && (vif.idx_ready === 1'b1);
      if (measure && presenting && !present_word[137]) begin
        offered_group_cycles++;
      end

      // Take the index transfer
      if (idx_transfer) begin
        if (!ready_seen_after_reset) begin
          fail("index accepted before idx_ready was seen after reset");
          return;
        end
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        model.accept(present_word, cycle);
        if (present_word[137] && present_word[139:138] == 2'd2 && present_word[133:128] == 6'd1 && present_word[0]) begin
          errors_at_clear = model.errors + done_errors;
          clear_seen++;
          clear_cycle = cycle;
        end
        if (measure && !present_word[137]) begin
          accepted_indices += longint'(present_word[136:135]) + 1;
        end
        if (rate_window && !present_word[137]) begin
          rate_indices += int'(present_word[136:135]) + 1;
        end
        if (rate_track && !present_word[137]) begin
          rate_groups++;
          rate_first_group = (rate_first_group < 0) ? cycle : rate_first_group;
          rate_last_group = cycle;
          rate_group_cycle.push_back(cycle);
        end
        model.advance();
        presenting = 0;
        last_progress = cycle;
      end
      note_zero_lane();

      // Dispatcher side
      next_wave_ready = chance(wave_ready_percent) && !wave_held();
      if (vif.wave_valid === 1'b1 && wave_beat == 0 && !first_seen) begin
        first_beat_appears();
        if (finished) return;
      end
      note_zero_lane();
      vif.wave_ready = next_wave_ready;
      if (vif.wave_valid === 1'b1 && !next_wave_ready) begin
        note_stall();
      end
      wave_transfer_now = (vif.wave_valid === 1'b1) && next_wave_ready;
      if (wave_transfer_now) begin
        wave_transfer();
        if (finished) return;
        last_progress = cycle;
      end
      if (rate_window) begin
        rate_cycles++;
        rate_beats += int'(wave_transfer_now);
      end
      if (rate_track && wave_transfer_now) begin
        rate_first_beat = (rate_first_beat < 0) ? cycle : rate_first_beat;
        rate_last_beat = cycle;
      end
      last_wave_valid = (vif.wave_valid === 1'b1);
      last_wave_ready = next_wave_ready;
      last_wave_data = vif.wave_data;

      // Completion reports
      pick = pick_report();
      vif.done_valid = 0;
      vif.done_wave = 0;
      if (pick >= 0) begin
        report_c report;
        report = reports[pick];
        reports.delete(pick);
        vif.done_valid = 1;
        vif.done_wave = report.id;
        report_sent(report);
      end

      // Primitive assembly side
      next_tri_ready = chance(tri_ready_percent);
      vif.tri_ready = next_tri_ready;
      tri_transfer_now = (vif.tri_valid === 1'b1) && next_tri_ready;
      if (tri_transfer_now) begin
        triangle_transfer();
        if (finished) return;
        last_progress = cycle;
      end
      note_zero_lane();
      last_tri_valid = (vif.tri_valid === 1'b1);
      last_tri_ready = next_tri_ready;
      last_tri_data = vif.tri_data;

      // Print the ports while tracing
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("[%0d] idx v%b r%b kind %0d op %0d slot %0d end %b count %0d | wave v%b r%b | tri v%b r%b | done %b %0d | packets %0d groups %0d",
                 cycle, vif.idx_valid, vif.idx_ready, vif.idx_data[137], vif.idx_data[139:138], vif.idx_data[133:128], vif.idx_data[134],
                 vif.idx_data[136:135] + 1, vif.wave_valid, vif.wave_ready, vif.tri_valid, vif.tri_ready, vif.done_valid, vif.done_wave,
                 model.packets, model.groups);
      end
    endfunction

    // Scenario helpers
    task cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task wait_sent(int limit = 200000);
      int start;
      start = cycle;
      while (send_queue.size() > 0 || presenting || gap_left > 0) begin
        @(negedge vif.clk);
        if (cycle - start > limit) fail("sender never drained");
      end
    endtask

    // Wait until every link has gone quiet and everything sent has come back
    task drain(string phase, int quiet = 48);
      int still;
      int start;
      wait_sent();
      still = 0;
      start = cycle;
      while (still < quiet) begin
        @(negedge vif.clk);
        if (vif.wave_valid === 1'b1 || vif.tri_valid === 1'b1 || reports.size() > 0 || presenting) begin
          still = 0;
        end
        else begin
          still++;
        end
        if (cycle - start > 100000) fail($sformatf("%s: block never went quiet", phase));
      end
      model.finish();
      note_zero_lane();
      if (model.outgoing.size() > 0) begin
        fail($sformatf("%s: %s of wave %0d (id %0d, %0d lanes) expected but never sent", phase, beat_kind(model.outgoing[0].state),
                       model.outgoing[0].wave.number, model.outgoing[0].wave.id, model.outgoing[0].wave.lane_count));
        return;
      end
      if (next_start_draw != model.draws.size()) begin
        fail($sformatf("%s: %0d draw states received for %0d draws", phase, next_start_draw, model.draws.size()));
        return;
      end
      if (model.closed.size() > 0) begin
        fail($sformatf("%s: triangles of wave %0d never retired", phase, model.closed[0].number));
        return;
      end
      if (model.queue.size() > 0 || !model.idle()) begin
        fail($sformatf("%s: %0d groups never packed", phase, model.queue.size()));
        return;
      end
      if (model.api_triangles.size() > 0) begin
        fail($sformatf("%s: %0d triangles never released", phase, model.api_triangles.size()));
        return;
      end
      $display("[%0d] %s done: %0d waves, %0d state beats, %0d triangles checked", cycle, phase, model.closes, model.state_beats, triangles_checked);
    endtask

    task expect_irq(bit value, string phase);
      cycles(12);
      if (vif.irq_error !== value) begin
        fail($sformatf("%s: irq_error is %b, expected %b (model: %0d errors, last in cycle %0d: %s)", phase, vif.irq_error, value,
                       model.errors, model.error_cycle, model.last_error));
      end
    endtask

    task clear_errors();
      push_register(6'd1, 32'h1);
      wait_sent();
      cycles(12);
      if (vif.irq_error !== 1'b0) fail("ERROR_CLEAR did not clear irq_error");
    endtask

    // Assert vif.rst_n; index fetch, the dispatcher and primitive assembly reset with the block
    task apply_reset(int length, bit offer_first);
      reset_active = 1;
      reset_fall_cycle = cycle;
      vif.rst_n = 0;
      reset_partners();
      offer_in_reset = 0;
      send_queue = reset_words;
      reset_words.delete();
      cycles(4);
      offer_in_reset = offer_first;
      cycles(length);

      // Release rst_n after this edge's step, so the cycle count of the release is exact
      #(period_ns / 4.0);
      reset_active = 0;
      reset_rise_cycle = cycle;
      ready_seen_after_reset = 0;
      first_ready_cycle = -1;
      first_accept_cycle = -1;
      vif.rst_n = 1;
      last_irq = 0;
      clear_cycle = cycle;
    endtask

    // Check that the first packet went in at the first cycle vif.idx_ready allowed
    task check_first_access();
      int start;
      start = cycle;
      while (first_accept_cycle < 0) begin
        @(negedge vif.clk);
        if (cycle - start > 50) fail("no access after reset");
      end
      if (first_accept_cycle != first_ready_cycle) begin
        fail($sformatf("first access in cycle %0d, idx_ready first high in cycle %0d", first_accept_cycle, first_ready_cycle));
      end
      $display("[%0d] reset released in cycle %0d, first access in cycle %0d", cycle, reset_rise_cycle, first_accept_cycle);
    endtask

    function void set_traffic(int gaps, int wave_percent, int tri_percent, int delay, bit random_order);
      gap_percent = gaps;
      wave_ready_percent = wave_percent;
      tri_ready_percent = tri_percent;
      done_delay_max = delay;
      done_random_order = random_order;
    endfunction

    // Random draws of every pattern, descriptors early or late, slots reused at random
    function void random_draws(int count, int max_triangles, int late_percent, int slots);
      for (int n = 0; n < count; n++) begin
        index_q     indices;
        bit [5:0]   slot;
        int         late;
        int         triangles;
        triangles = 1 + $urandom % max_triangles;
        indices = random_pattern($urandom % 5, triangles);
        while (indices.size() > 3 * triangles) begin
          void'(indices.pop_back());
        end
        slot = 6'($urandom % slots);
        late = chance(late_percent) ? int'($urandom % ((indices.size() + 3) / 4 + 1)) : -1;
        push_draw(slot, indices, random_descriptor(), late);
      end
    endfunction

    // Runs
    task run_sustained();
      bit [255:0] descriptors [9];
      $display("[%0d] sustained: long mesh draws, descriptors first, no backpressure", cycle);
      set_traffic(0, 100, 100, 2, 0);
      for (int s = 0; s < 9; s++) begin
        descriptors[s] = random_descriptor();
        push_descriptor(6'(s), descriptors[s]);
      end
      wait_sent();
      measure = 1;
      for (int s = 0; s < 9; s++) begin
        push_draw(6'(s), mesh(16, 100, 32'(s * 4096)), descriptors[s], -2);
      end
      wait_sent();
      measure = 0;
      drain("sustained");
      $display("FIGURE indices_per_kcycle %0d", int'(accepted_indices * 1000 / longint'(offered_group_cycles)));
      $display("[%0d] sustained: %0d indices over %0d offered cycles", cycle, accepted_indices, offered_group_cycles);
      run_hold_rates();
    endtask

    // Start counting the first and last group and wave beat
    function void start_rate_track();
      rate_track = 1;
      rate_groups = 0;
      rate_first_group = -1;
      rate_last_group = -1;
      rate_first_beat = -1;
      rate_last_beat = -1;
      rate_group_cycle.delete();
      rate_header_cycle.delete();
    endfunction

    // Offer one draw of 9,000 new indices, one group a cycle, and count the indices taken and the wave beats
    // over 600 cycles after the first 200
    task hold_rate(int tri_cap);
      push_register(0, 32'(tri_cap));
      push_descriptor(0, random_descriptor());
      wait_sent();
      cycles(16);
      start_rate_track();
      push_draw(0, unique_indices(9000, short_draw_index), 0, -2);
      while (rate_first_group < 0) begin
        cycles(1);
      end
      cycles(199);
      rate_cycles = 0;
      rate_indices = 0;
      rate_beats = 0;
      rate_window = 1;
      cycles(600);
      rate_window = 0;
      rate_track = 0;
      drain($sformatf("rate under the holds, TRI_CAP %0d", tri_cap));
      $display("FIGURE hold_rate_tri_cap_%0d_indices_per_hcycle %0d", tri_cap, rate_indices * 100 / rate_cycles);
      $display("FIGURE hold_rate_tri_cap_%0d_wave_busy_percent %0d", tri_cap, rate_beats * 100 / rate_cycles);
      $display("[%0d] rate under the holds, TRI_CAP %0d: %0d indices and %0d wave beats in %0d cycles", cycle, tri_cap,
               rate_indices, rate_beats, rate_cycles);
    endtask

    // The rate of a stream of new vertices under the index link holds, at a TRI_CAP of 2, 3 and 4
    task run_hold_rates();
      $display("[%0d] sustained: one draw of new vertices at TRI_CAP 2, 3 and 4, no backpressure", cycle);
      set_traffic(0, 100, 100, 2, 0);
      for (int tri_cap = 2; tri_cap <= 4; tri_cap++) begin
        hold_rate(tri_cap);
      end
      push_register(0, 128);
      wait_sent();
    endtask

    task run_virus();
      longint counter;
      bit [255:0] descriptor;
      $display("[%0d] virus: unique alternating indices, full rate", cycle);
      set_traffic(0, 100, 100, 1, 0);
      counter = 0;
      for (int n = 0; n < 96; n++) begin
        for (int i = 0; i < 8; i++) begin
          descriptor[32*i +: 32] = ((n + i) % 2 == 0) ? 32'hAAAA_AAAA ^ 32'(n) : 32'h5555_5555 ^ 32'(n);
        end
        push_draw(6'(n % 64), unique_indices(120, counter), descriptor, -1);
      end
      drain("virus");
    endtask

    task run_reuse();
      index_q indices;
      bit [255:0] descriptor;
      $display("[%0d] reuse: mesh, strip, fan across closes", cycle);
      set_traffic(0, 100, 100, 4, 0);
      push_draw(0, mesh(8, 12, 100), random_descriptor(), -1);
      push_draw(1, strip(90, 5000), random_descriptor(), -1);
      push_draw(2, fan(80, 9000, 9001), random_descriptor(), -1);
      push_draw(3, mesh(20, 4, 20000), random_descriptor(), -1);
      drain("reuse mesh strip fan");

      $display("[%0d] reuse: TRI_CAP 2 over a repeated mesh", cycle);
      push_register(0, 2);
      indices = mesh(3, 2, 700);
      for (int r = 0; r < 5; r++) begin
        indices = {indices, mesh(3, 2, 700)};
      end
      push_draw(4, indices, random_descriptor(), -1);
      push_draw(5, pool(60, 6, 40), random_descriptor(), -1);
      drain("reuse TRI_CAP 2");

      $display("[%0d] reuse: neighbor matches across a close inside one group", cycle);
      push_register(0, 3);
      for (int n = 0; n < 12; n++) begin
        push_draw(6'(6 + n), pool(30, 4 + n % 4, 300), random_descriptor(), -1);
      end
      drain("reuse TRI_CAP 3 pools");
      push_register(0, 2);
      indices = {32'd10, 32'd11, 32'd12, 32'd12, 32'd11, 32'd13, 32'd13, 32'd12, 32'd14, 32'd10, 32'd14, 32'd12,
                 32'd12, 32'd13, 32'd10, 32'd11, 32'd10, 32'd14};
      push_draw(20, indices, random_descriptor(), -1);
      drain("reuse TRI_CAP 2 neighbors");
      $display("[%0d] reuse: %0d closes inside a group, %0d neighbor matches across such a close", cycle,
               model.closes_inside_group, model.neighbors_across_close);
      if (model.closes_inside_group == 0 || model.neighbors_across_close == 0) begin
        fail("no neighbor match across a close inside a group");
      end
      push_register(0, 128);
      for (int n = 0; n < 30; n++) begin
        push_draw(6'(21 + n), random_pattern($urandom % 4, 10 + $urandom % 60), random_descriptor(), -1);
      end
      for (int n = 0; n < 8; n++) begin
        push_draw(6'(51 + n), pool(60, 40 + 8 * n, 77), random_descriptor(), -1);
      end
      drain("reuse random patterns");
    endtask

    task run_draws();
      index_q indices;
      $display("[%0d] draws: back-to-back draws reusing one slot with another base vertex", cycle);
      set_traffic(0, 100, 100, 4, 0);
      indices = {32'd0, 32'd1, 32'd2, 32'd2, 32'd1, 32'd3};
      for (int n = 0; n < 12; n++) begin
        push_draw(5, indices, random_descriptor(), -1);
      end
      for (int n = 0; n < 12; n++) begin
        push_draw(6'(7 + n % 2), mesh(2, 1 + n % 3, 40), random_descriptor(), -1);
      end
      drain("draws slot reuse");

      $display("[%0d] draws: one-triangle draws over rotating slots", cycle);
      for (int n = 0; n < 130; n++) begin
        push_draw(6'(n % 64), {32'(n % 3), 32'(n % 3 + 1), 32'(n % 3 + 2)}, random_descriptor(), -1);
      end
      for (int n = 0; n < 60; n++) begin
        push_draw(6'(n % 3), {32'd7, 32'd8, 32'd9}, random_descriptor(), -1);
      end
      drain("draws rotating slots");

      $display("[%0d] draws: late descriptors", cycle);
      for (int n = 0; n < 40; n++) begin
        index_q pattern;
        pattern = random_pattern($urandom % 4, 1 + $urandom % 30);
        while (pattern.size() % 3 != 0) void'(pattern.pop_back());
        push_draw(6'($urandom % 64), pattern, random_descriptor(), int'($urandom % ((pattern.size() + 3) / 4 + 1)));
        if (chance(30)) push_gap(1 + $urandom % 20);
      end
      drain("draws late descriptors");

      $display("[%0d] draws: small draws of every pattern", cycle);
      random_draws(150, 12, 20, 64);
      drain("draws small");

      // Hold a short draw for its descriptor while a long draw queues behind it, then let the
      // head finish the short draw while the long draw's later groups still arrive. The gaps
      // change the occupancy parity, so pushes meet the head's bank pair in some rounds.
      $display("[%0d] draws: pushes of a long draw meet the head at the last group of the draw before", cycle);
      for (int n = 0; n < 16; n++) begin
        index_q     short_indices;
        index_q     long_indices;
        bit [255:0] short_descriptor;
        bit [255:0] long_descriptor;
        bit [5:0]   short_slot;
        bit [5:0]   long_slot;
        int         ahead;
        int         groups;
        short_indices = strip(1 + (n * 5) % 7, 32'(n * 1000));
        long_indices = mesh(4, 3 + n % 3, 32'(n * 1000 + 500));
        short_descriptor = random_descriptor();
        long_descriptor = random_descriptor();
        short_slot = 6'(40 + n % 4);
        long_slot = 6'(44 + n % 4);
        ahead = n % 5;
        groups = long_indices.size() / 4;
        push_draw(short_slot, short_indices, short_descriptor, -2);
        for (int g = 0; g < groups; g++) begin
          bit [127:0] payload;
          int         gap;
          if (g == ahead) begin
            push_descriptor(short_slot, short_descriptor);
            push_descriptor(long_slot, long_descriptor);
          end
          for (int i = 0; i < 4; i++) payload[32*i +: 32] = long_indices[4*g + i];
          push_word(group_word(payload, long_slot, g == groups - 1, 4));
          gap = (g * 7 + n * 3) % 5;
          if (g > ahead && gap > 0 && gap < 4) push_gap(gap);
        end
        if (n % 4 == 3) push_gap(20);
      end
      drain("draws pushes at the head's draw end");

      // Send each draw's descriptor right after the end of the slot's previous draw, so that
      // it is held until that draw leaves the buffer; a slow wave link keeps a backlog.
      $display("[%0d] draws: back-to-back draws on one slot, each descriptor held until the draw before drains", cycle);
      for (int n = 0; n < 6; n++) begin
        index_q indices;
        wave_ready_percent = (n % 2 == 0) ? 25 : 100;
        indices = mesh(2 + n % 3, 2 + n % 2, 32'(n * 64));
        for (int k = 0; k < 4; k++) begin
          if (k == 3) begin
            push_draw(6'd12, {indices[0], indices[1], indices[2]}, random_descriptor(), -1);
          end
          else begin
            push_draw(6'd12, indices, random_descriptor(), -1);
          end
          if ((n + k) % 3 == 1) push_gap(1 + k);
        end
        push_draw(6'd13, indices, random_descriptor(), -1);
      end
      wave_ready_percent = 100;
      drain("draws one slot held descriptors");
      run_shared_draws();
    endtask

    task run_backpressure();
      $display("[%0d] backpressure: random wave_ready, tri_ready and input gaps", cycle);
      set_traffic(30, 60, 50, 30, 1);
      random_draws(120, 40, 20, 64);
      drain("backpressure 1");
      set_traffic(5, 25, 80, 60, 1);
      random_draws(80, 60, 10, 8);
      drain("backpressure 2");
      set_traffic(50, 90, 20, 10, 0);
      random_draws(80, 60, 10, 64);
      drain("backpressure 3");

      // Keep the first wave in its buffer with wave_ready low while short waves close inside
      // groups, so a wave opened by such a close finds the other buffer still sending.
      $display("[%0d] backpressure: closes inside a group while the other wave buffer waits", cycle);
      set_traffic(0, 100, 100, 4, 0);
      for (int n = 0; n < 12; n++) begin
        if (n % 4 == 0) begin
          push_register(0, 2 + n / 4);
        end
        wait_sent();
        wave_ready_percent = 0;
        push_draw(6'(n), mesh(3 + n % 2, 2, 32'(n * 100)), random_descriptor(), -1);
        cycles(6 + n);
        wave_ready_percent = (n % 3 == 2) ? 50 : 100;
        wait_sent();
        cycles(n % 4);
        if (n % 4 == 3) begin
          drain($sformatf("backpressure second wave buffer, TRI_CAP %0d", 2 + n / 4));
        end
      end
      wave_ready_percent = 100;
      push_register(0, 128);

      // Fill the pending-batch buffer while the wave link is stopped
      $display("[%0d] backpressure: the pending-batch buffer fills while wave_ready is low", cycle);
      begin
        longint counter;
        int     start;
        int     groups_before;
        counter = 64'h4000_0000;
        push_descriptor(6'd9, random_descriptor());
        wait_sent();
        wave_ready_percent = 0;
        start = cycle;
        groups_before = model.groups;
        push_draw(6'd9, unique_indices(3 * 746, counter), 0, -2);
        while (vif.idx_ready === 1'b1 || cycle - start < 600) begin
          cycles(1);
          if (cycle - start > 3000) begin
            fail("idx_ready never fell with the wave link stopped");
          end
        end
        $display("[%0d] backpressure: idx_ready low after %0d groups", cycle, model.groups - groups_before);
        if (model.groups - groups_before < 512) begin
          fail($sformatf("idx_ready low after %0d groups, before the pending-batch buffer can be full", model.groups - groups_before));
        end
        cycles(50);
        wave_ready_percent = 100;
        drain("backpressure pending-batch buffer full");
      end

      // Fill the 64 run records with the wave link stopped, then send a descriptor for every slot whose draw waits
      // Each of these descriptors is held until its slot's waiting draw is read. They come ahead of their draws, so
      // that each meets its slot still loaded and every run record answers whether its draw has ended on the link.
      $display("[%0d] backpressure: every run record in use, and a held descriptor for each", cycle);
      for (int round = 0; round < 8; round++) begin

        // Move the draws onto other run records in each round
        for (int n = 0; n < 5 * round; n++) begin
          push_draw(6'(n), new_triangle(), random_descriptor(), -1);
        end
        load_short_descriptors();
        wave_ready_percent = 0;
        for (int n = 0; n < 64; n++) begin
          push_draw(6'(n), new_triangle(), 0, -2);
        end
        for (int n = 0; n < 8; n++) begin
          push_draw(6'(n), new_triangle(), 0, -2);
        end
        for (int n = 0; n < 8; n++) begin
          push_descriptor(6'(n), random_descriptor());
        end
        for (int n = 8; n < 64; n++) begin
          push_descriptor(6'(n), random_descriptor());
        end
        for (int n = 8; n < 64; n++) begin
          push_draw(6'(n), new_triangle(), 0, -2);
        end
        cycles(200);
        wave_ready_percent = (round == 0) ? 100 : 50;
        drain($sformatf("backpressure run records full, round %0d", round));
        expect_irq(0, "run records full");
      end
      wave_ready_percent = 100;

      // Keep state beats waiting on a slow or stopped wave link while short draws share waves
      $display("[%0d] backpressure: state beats under random wave_ready", cycle);
      for (int round = 0; round < 4; round++) begin
        int waves;
        int states;
        int beats;
        set_traffic(0, 20 + 20 * round, 100, 4, 1);
        load_short_descriptors();
        if (round % 2 == 1) begin
          wave_hold_from = cycle + 30 * round;
          wave_hold_until = wave_hold_from + 60;
          wave_hold_period = 0;
        end
        offer_short_draws($sformatf("backpressure short draws, wave_ready %0d%%", 20 + 20 * round), waves, states, beats);
        check_short_draws("backpressure short draws", waves, states, beats, 7, 7);
      end
      wave_hold_until = -1;
      set_traffic(0, 100, 100, 4, 0);
    endtask

    task run_completion();
      index_q indices;
      int order [$];
      int caps [2] = '{37, 101};
      $display("[%0d] completion: full wave table, second-oldest completes last", cycle);
      set_traffic(0, 100, 100, 4, 1);
      push_register(0, 2);
      wait_sent();
      done_hold = 1;
      for (int n = 0; n < 4; n++) begin
        push_draw(6'(n), mesh(6, 12, 32'(n * 1000)), random_descriptor(), -1);
      end
      wait_held("completion wave table", 60, 60);
      release_reports();
      drain("completion wave table");

      $display("[%0d] completion: full return map", cycle);
      push_register(0, 128);
      wait_sent();
      done_hold = 1;
      indices = {};
      for (int t = 0; t < 128; t++) begin
        indices = {indices, 32'(t % 5), 32'(t % 5 + 1), 32'(t % 5 + 2)};
      end
      for (int n = 0; n < 20; n++) begin
        push_draw(6'(10 + n), indices, random_descriptor(), -1);
      end
      wait_held("completion return map", 15, 16);
      tri_ready_percent = 60;
      release_reports();
      drain("completion return map");

      // Fill the return map with waves of odd word counts, so that the stop falls while the
      // last words are still in staging, then check that the loop stopped near the limit.
      $display("[%0d] completion: return map nearly full with words in staging", cycle);
      tri_ready_percent = 100;
      foreach (caps[c]) begin
        push_register(0, caps[c]);
        wait_sent();
        done_hold = 1;
        indices = {};
        for (int t = 0; t < 2100; t++) begin
          indices = {indices, 32'(t % 4), 32'(t % 4 + 1), 32'(t % 4 + 2 + c % 2)};
        end
        push_draw(6'(40 + c), indices, random_descriptor(), -1);
        wait_held("completion staged words", 1018 / ((caps[c] + 1) / 2) / 2 - 1, 60);
        check_words_held("completion staged words");
        release_reports();
        drain("completion staged words");
      end

      $display("[%0d] completion: reports right after each header, out of order", cycle);
      done_after_header = 1;
      set_traffic(10, 80, 70, 40, 1);
      random_draws(100, 30, 10, 64);
      drain("completion after header");
      done_after_header = 0;
    endtask

    // Wait until the block stops with least to most waves held by the dispatcher
    task wait_held(string phase, int least, int most);
      int still;
      int start;
      still = 0;
      start = cycle;
      while (still < 64) begin
        @(negedge vif.clk);
        if (vif.wave_valid === 1'b1 || vif.tri_valid === 1'b1 || cycle - last_progress < 2) still = 0;
        else still++;
        if (cycle - start > 50000) fail($sformatf("%s: never settled", phase));
      end
      if (reports.size() < least || reports.size() > most) begin
        fail($sformatf("%s: %0d waves in flight, expected %0d to %0d", phase, reports.size(), least, most));
      end
      $display("[%0d] %s: %0d waves held, idx_ready %b", cycle, phase, reports.size(), vif.idx_ready);
    endtask

    // Check that the loop stopped for the return map with more than 1,018 words taken
    function void check_words_held(string phase);
      int held;
      int next;
      int last;
      held = 0;
      next = 0;
      last = -1;
      foreach (reports[i]) begin
        last = max2(last, reports[i].number);
      end
      foreach (model.closed[i]) begin
        if (model.closed[i].number <= last) begin
          held += model.closed[i].words();
        end
        else if (model.closed[i].number <= last + 2) begin
          next += model.closed[i].words();
        end
      end
      if (held > 1024 || held + next < 1019) begin
        fail($sformatf("%s: %0d words held and at most %0d in the open waves, expected a stop above 1018", phase, held, next));
      end
      $display("[%0d] %s: %0d words in sent waves, up to %0d more in open waves", cycle, phase, held, next);
    endfunction

    // Release held reports in random order with the second-oldest last
    function void release_reports();
      report_c second;
      report_c shuffled [$];
      if (reports.size() >= 2) begin
        second = reports[1];
        reports.delete(1);
      end
      while (reports.size() > 0) begin
        int pick;
        pick = $urandom % reports.size();
        shuffled.push_back(reports[pick]);
        reports.delete(pick);
      end
      if (second != null) shuffled.push_back(second);
      foreach (shuffled[i]) begin
        shuffled[i].due = cycle + 1 + i;
        shuffled[i].forced = 1;
      end
      reports = shuffled;
      done_hold = 0;
    endfunction

    task run_errors();
      report_c bad;
      bit [255:0] descriptor;
      $display("[%0d] errors: clean traffic keeps irq_error low", cycle);
      set_traffic(0, 100, 100, 4, 0);
      push_draw(0, mesh(4, 2, 0), random_descriptor(), -1);
      drain("errors clean");
      expect_irq(0, "clean");

      $display("[%0d] errors: unknown configuration operation", cycle);
      push_word(config_word(3, 0, 128'h5));
      wait_sent();
      expect_irq(1, "unknown operation");
      clear_errors();

      $display("[%0d] errors: unknown register and ERROR_CLEAR with bit 0 low", cycle);
      push_register(6'd9, 32'h1);
      wait_sent();
      expect_irq(1, "unknown register");
      push_register(6'd1, 32'h2);
      wait_sent();
      expect_irq(1, "ERROR_CLEAR with bit 0 low");
      clear_errors();

      $display("[%0d] errors: TRI_CAP 0, 1, 129 and high bits", cycle);
      push_register(0, 4);
      wait_sent();
      push_register(0, 0);
      wait_sent();
      expect_irq(1, "TRI_CAP 0");
      clear_errors();
      push_register(0, 1);
      wait_sent();
      expect_irq(1, "TRI_CAP 1");
      clear_errors();
      push_register(0, 129);
      wait_sent();
      expect_irq(1, "TRI_CAP 129");
      clear_errors();
      push_register(0, 32'h104);
      wait_sent();
      expect_irq(1, "TRI_CAP with high bits");
      clear_errors();
      push_draw(1, mesh(4, 4, 50), random_descriptor(), -1);
      drain("errors TRI_CAP kept at 4");
      push_register(0, 128);

      $display("[%0d] errors: short group without end of draw", cycle);
      descriptor = random_descriptor();
      push_descriptor(2, descriptor);
      push_word(group_word({32'd3, 32'd2, 32'd1, 32'd0}, 2, 0, 4));
      push_word(group_word({32'd0, 32'd9, 32'd9, 32'd9}, 2, 0, 2));
      push_word(group_word({32'd4, 32'd5, 32'd6, 32'd7}, 2, 0, 4));
      push_word(group_word({32'd8, 32'd1, 32'd2, 32'd0}, 2, 1, 4));
      drain("errors short group");
      expect_irq(1, "short group");
      clear_errors();

      $display("[%0d] errors: partial triangle at draw end", cycle);
      push_draw(3, {32'd20, 32'd21, 32'd22, 32'd20, 32'd22}, random_descriptor(), -1);
      drain("errors partial triangle");
      expect_irq(1, "partial triangle");
      clear_errors();
      push_draw(4, mesh(2, 2, 60), random_descriptor(), -1);
      drain("errors after partial");

      // Keep the wave open at a partial triangle's draw end, with the next draw present behind it
      $display("[%0d] errors: partial triangle at a draw end with the next draw already present", cycle);
      for (int s = 24; s < 28; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      wait_sent();
      cycles(10);
      push_draw(24, new_triangle(), 0, -2);
      push_draw(25, new_triangle(), 0, -2);
      push_draw(26, unique_indices(5, short_draw_index), 0, -2);
      push_draw(27, new_triangle(), 0, -2);
      drain("errors partial triangle with the next draw present");
      expect_irq(1, "partial triangle with the next draw present");
      clear_errors();

      // Close waves in a group that ends no triangle: with no word written, after one full word, after a TRI_CAP close
      $display("[%0d] errors: draws of one and of two indices alone in a wave", cycle);
      for (int count = 1; count <= 2; count++) begin
        push_draw(6'(39 + count), unique_indices(count, short_draw_index), random_descriptor(), -1);
        drain($sformatf("errors draw of %0d indices alone", count));
        expect_irq(1, $sformatf("draw of %0d indices alone", count));
        clear_errors();
      end

      $display("[%0d] errors: a partial draw closes a wave that holds two triangles in one word", cycle);
      for (int count = 1; count <= 2; count++) begin
        push_descriptor(42, random_descriptor());
        push_descriptor(43, random_descriptor());
        wait_sent();
        cycles(10);
        push_draw(42, unique_indices(6, short_draw_index), 0, -2);
        push_draw(43, unique_indices(count, short_draw_index), 0, -2);
        drain($sformatf("errors two triangles and a draw of %0d indices", count));
        expect_irq(1, $sformatf("two triangles and a draw of %0d indices", count));
        clear_errors();
      end

      $display("[%0d] errors: TRI_CAP closes a wave at a group's last index and the draw's partial triangle follows", cycle);
      push_register(0, 4);
      push_draw(44, unique_indices(13, short_draw_index), random_descriptor(), -1);
      drain("errors partial triangle after a TRI_CAP close");
      expect_irq(1, "partial triangle after a TRI_CAP close");
      clear_errors();
      push_register(0, 128);

      $display("[%0d] errors: descriptor halves out of order", cycle);
      descriptor = random_descriptor();
      push_word(config_word(1, 5, descriptor[255:128]));
      wait_sent();
      expect_irq(1, "high half alone");
      clear_errors();
      push_word(config_word(0, 5, 128'h1234));
      push_word(config_word(0, 5, descriptor[127:0]));
      push_word(config_word(1, 5, descriptor[255:128]));
      push_draw(5, mesh(2, 1, 80), descriptor, -2);
      drain("errors low half twice");
      expect_irq(1, "low half twice");
      clear_errors();
      descriptor = random_descriptor();
      push_word(config_word(0, 6, 128'h77));
      push_word(config_word(1, 7, descriptor[255:128]));
      push_word(config_word(0, 7, descriptor[127:0]));
      push_word(config_word(1, 7, descriptor[255:128]));
      push_draw(7, mesh(2, 1, 90), descriptor, -2);
      drain("errors high half of another slot");
      expect_irq(1, "high half of another slot");
      clear_errors();

      $display("[%0d] errors: a dropped high half leaves the staged low half staged", cycle);
      descriptor = random_descriptor();
      push_word(config_word(0, 8, descriptor[127:0]));
      push_word(config_word(1, 9, descriptor[255:128] ^ 128'h1));
      push_word(config_word(1, 8, descriptor[255:128]));
      push_draw(8, mesh(2, 1, 95), descriptor, -2);
      drain("errors low half kept after a high half of another slot");
      expect_irq(1, "low half kept after a high half of another slot");
      clear_errors();

      $display("[%0d] errors: descriptors sent ahead round-robin for still-open slots", cycle);

      // Leave ended run records of the same slots behind first
      for (int s = 10; s < 14; s++) begin
        push_draw(6'(s), mesh(1, 1 + s % 2, 32'(s * 40)), random_descriptor(), -1);
      end
      drain("errors earlier draws of the slots");
      for (int s = 10; s < 14; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      for (int s = 10; s < 14; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      push_word(group_word({32'd1, 32'd2, 32'd3, 32'd4}, 10, 0, 4));
      push_descriptor(10, random_descriptor());
      push_word(group_word({32'd5, 32'd6, 32'd7, 32'd8}, 10, 1, 2));
      for (int s = 11; s < 14; s++) begin
        push_draw(6'(s), mesh(1, 2, 32'(s * 10)), 0, -2);
        if (s < 13) begin
          push_descriptor(6'(s + 1), random_descriptor());
        end
      end
      drain("errors descriptors ahead");
      expect_irq(1, "descriptors ahead");
      clear_errors();
      for (int s = 10; s < 14; s++) begin
        push_draw(6'(s), mesh(2, 2, 32'(s * 100)), random_descriptor(), -1);
      end
      drain("errors after descriptors ahead");
      expect_irq(0, "after descriptors ahead");

      $display("[%0d] errors: a second descriptor ahead on every slot once the run records have wrapped", cycle);

      // Leave an ended run record of every slot behind
      for (int s = 0; s < 64; s++) begin
        push_draw(6'(s), mesh(1, 1, 32'(s * 8)), random_descriptor(), -1);
      end
      drain("errors records of every slot");

      // Load every slot, then send each slot a second descriptor before its draw
      for (int s = 0; s < 64; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      for (int s = 0; s < 64; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      drain("errors second descriptors");
      expect_irq(1, "second descriptors");
      clear_errors();
      for (int s = 0; s < 64; s++) begin
        push_draw(6'(s), mesh(1, 1, 32'(s * 16)), 0, -2);
      end
      drain("errors draws of the loaded slots");
      expect_irq(0, "draws of the loaded slots");

      $display("[%0d] errors: reports in the cycle after each header transfer", cycle);
      done_after_header = 1;
      done_delay_max = 0;
      random_draws(12, 20, 0, 64);
      drain("errors reports after header");
      expect_irq(0, "reports after header");
      done_after_header = 0;
      done_delay_max = 4;

      $display("[%0d] errors: bad and early completion reports", cycle);
      bad = new();
      bad.id = 6'd40;
      bad.due = cycle + 2;
      bad.forced = 1;
      reports.push_back(bad);
      cycles(4);
      expect_irq(1, "report of a wave never sent");
      clear_errors();

      // Hold the legal report back, so that triangles released by the early one would show
      inject_early_report = 1;
      done_hold = 1;
      push_draw(15, mesh(2, 2, 500), random_descriptor(), -1);
      wait_sent();
      cycles(60);
      done_hold = 0;
      drain("errors early report");
      expect_irq(1, "report in the header's cycle");
      clear_errors();
      done_hold = 1;
      push_draw(16, mesh(1, 1, 600), random_descriptor(), -1);
      wait_held("errors duplicate report", 1, 1);
      bad = new();
      bad.id = reports[0].id;
      bad.due = cycle + 1;
      bad.forced = 1;
      reports.push_back(bad);
      done_hold = 0;
      drain("errors duplicate report");
      expect_irq(1, "duplicate report");
      clear_errors();
      push_draw(17, {32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8, 32'd9, 32'd10, 32'd11, 32'd12,
                     32'd13, 32'd14, 32'd15, 32'd16, 32'd17, 32'd18, 32'd19, 32'd20, 32'd21, 32'd22, 32'd23, 32'd24,
                     32'd25, 32'd26, 32'd27, 32'd28, 32'd29, 32'd30, 32'd1, 32'd2, 32'd3}, random_descriptor(), -1);
      drain("errors zero-lane wave");
      bad = new();
      bad.id = 6'(model.closes - 1);
      bad.due = cycle + 1;
      bad.forced = 1;
      reports.push_back(bad);
      cycles(4);
      expect_irq(1, "report of a zero-lane wave");
      clear_errors();
      push_draw(18, mesh(3, 3, 900), random_descriptor(), -1);
      drain("errors final traffic");
    endtask

    // Reset while a state beat waits for the wave link, then let draws of the same slots share a wave
    task reset_state_beat();
      int headers_before;
      int states_before;
      $display("[%0d] reset: a state beat waits for the wave link", cycle);
      set_traffic(0, 0, 100, 4, 0);
      for (int s = 0; s < 6; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      wait_sent();
      for (int n = 0; n < 6; n++) begin
        push_draw(6'(n), new_triangle(), 0, -2);
      end
      wait_sent();
      for (int i = 0; i < 40 && !(vif.wave_valid === 1'b1 && vif.wave_data[511] === 1'b1); i++) begin
        cycles(1);
      end
      if (vif.wave_valid !== 1'b1 || vif.wave_data[511] !== 1'b1) begin
        fail("no state beat waiting before the reset");
        return;
      end
      for_reset = 1;
      for (int s = 0; s < 10; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      for_reset = 0;
      apply_reset(4, 1);
      set_traffic(0, 100, 100, 4, 0);
      check_first_access();
      wait_sent();
      cycles(8);
      headers_before = headers_taken;
      states_before = state_beats_taken;
      for (int n = 0; n < 10; n++) begin
        push_draw(6'(n), new_triangle(), 0, -2);
      end
      drain("reset with a state beat waiting");
      if (headers_taken - headers_before != 1 || state_beats_taken - states_before != 9) begin
        fail($sformatf("ten one-triangle draws after the reset gave %0d waves and %0d state beats, expected 1 and 9",
                       headers_taken - headers_before, state_beats_taken - states_before));
      end
    endtask

    task run_reset();
      $display("[%0d] reset: wave stalled, link idle, every enable low", cycle);
      poke_in_reset = 1;
      set_traffic(0, 0, 0, 4, 0);
      push_register(0, 4);
      push_draw(0, mesh(6, 4, 0), random_descriptor(), -1);
      push_word(config_word(3, 0, 0));
      cycles(150);
      if (vif.wave_valid !== 1'b1) fail("no wave waiting before the reset");
      for_reset = 1;
      push_descriptor(1, random_descriptor());
      for_reset = 0;
      apply_reset(10, 1);
      set_traffic(0, 100, 100, 4, 0);
      check_first_access();
      push_draw(1, mesh(8, 4, 50), 0, -2);
      drain("reset idle");

      // Report a wave in cycle 2 after reset, which is still in reset, then in cycle 3
      $display("[%0d] reset: completion reports in cycles 2 and 3 after reset", cycle);
      for (int late = 1; late <= 2; late++) begin
        report_c stray;
        apply_reset(4, 0);
        stray = new();
        stray.id = 6'(late);
        stray.due = reset_rise_cycle + late;
        stray.forced = 1;
        reports.push_back(stray);
        cycles(10);
        if (vif.irq_error !== (late == 2)) begin
          fail($sformatf("irq_error %b after a report in cycle %0d after reset", vif.irq_error, late + 1));
        end
        if (late == 2) clear_errors();
      end

      for (int n = 0; n < 3; n++) begin
        $display("[%0d] reset: mid-traffic reset %0d", cycle, n);
        set_traffic(10, 70, 70, 10, 1);
        push_register(0, 2 + n);
        random_draws(60, 30, 20, 64);
        cycles(200 + $urandom % 400);
        for_reset = 1;
        push_descriptor(6'(30 + n), random_descriptor());
        for_reset = 0;
        apply_reset(3 + $urandom % 20, 1);
        check_first_access();
        push_draw(6'(30 + n), mesh(4, 4, 32'(70000 + n)), 0, -2);
        random_draws(20, 20, 20, 64);
        drain($sformatf("reset mid-traffic %0d", n));
      end
      reset_state_beat();
    endtask

    task run_bist();
      int start;
      $display("[%0d] bist: March C- on all macros", cycle);
      set_traffic(0, 100, 100, 4, 0);
      vif.bist_en = 1;
      start = cycle;
      while (vif.bist_done !== 1'b1) begin
        @(negedge vif.clk);
        if (cycle - start > 3 && (vif.idx_ready !== 1'b0 || vif.wave_valid !== 1'b0 || vif.tri_valid !== 1'b0)) fail("port ready or valid during BIST");
        if (cycle - start > 20000) fail("bist_done never rose");
      end
      $display("[%0d] bist: done after %0d cycles, bist_fail %b", cycle, cycle - start, vif.bist_fail);
      if (cycle - start < 2560 || cycle - start > 2900) fail($sformatf("BIST took %0d cycles, expected about 2,560", cycle - start));
      if (vif.bist_fail !== 1'b0) fail("bist_fail set");
      cycles(20);
      if (vif.bist_done !== 1'b1 || vif.bist_fail !== 1'b0) fail("bist_done did not hold");
      vif.bist_en = 0;
      bist_off_cycle = cycle;
      cycles(4);
      if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0) fail("bist_done or bist_fail not cleared with bist_en");
      for_reset = 1;
      push_descriptor(0, random_descriptor());
      for_reset = 0;
      apply_reset(6, 1);
      check_first_access();
      $display("[%0d] bist: traffic after BIST", cycle);
      push_draw(0, mesh(8, 8, 0), 0, -2);
      random_draws(60, 30, 20, 64);
      drain("bist traffic");

      // Select the shift clock in reset and hold it still: nothing may move on the core clock.
      // The scan enable stays low, so the flops capture as in the functional mode.
      $display("[%0d] bist: test_mode selects the shift clock", cycle);
      vif.rst_n = 0;
      reset_active = 1;
      reset_fall_cycle = cycle;
      reset_partners();
      cycles(6);
      shift_clock = 1;
      vif.scan_clock_stop = 1;
      cycles(2);
      vif.test_mode = 1;
      cycles(2);
      vif.rst_n = 1;
      cycles(40);
      if (vif.idx_ready !== 1'b0) fail("idx_ready rose on the core clock with test_mode high and the shift clock stopped");
      vif.scan_clock_stop = 0;
      start = cycle;
      while (vif.idx_ready !== 1'b1) begin
        @(negedge vif.clk);
        if (cycle - start > 100) fail("idx_ready never rose on the shift clock");
      end
      $display("[%0d] bist: idx_ready rose %0d core cycles after the shift clock started", cycle, cycle - start);
      vif.rst_n = 0;
      cycles(40);
      vif.test_mode = 0;
      shift_clock = 0;
      for_reset = 1;
      push_descriptor(1, random_descriptor());
      for_reset = 0;
      apply_reset(6, 1);
      check_first_access();
      push_draw(1, mesh(4, 4, 0), 0, -2);
      drain("bist traffic after test_mode");

      // Send completion reports during a second test, which the block must drop without error
      $display("[%0d] bist: completion reports during BIST", cycle);
      vif.bist_en = 1;
      start = cycle;
      for (int i = 0; i < 8; i++) begin
        report_c stray;
        stray = new();
        stray.id = 6'(i * 9);
        stray.due = cycle + 10 + 300 * i;
        stray.forced = 1;
        reports.push_back(stray);
      end
      while (vif.bist_done !== 1'b1) begin
        @(negedge vif.clk);
        if (vif.irq_error !== 1'b0) fail($sformatf("irq_error rose during BIST after a completion report, %0d cycles into the test", cycle - start));
        if (cycle - start > 20000) fail("bist_done never rose");
      end
      if (vif.bist_fail !== 1'b0) fail("bist_fail set in the second test");
      vif.bist_en = 0;
      bist_off_cycle = cycle;
      cycles(4);
    endtask

    task run_latency();
      index_q indices;
      int zero_lane_before;
      longint counter;
      $display("[%0d] latency: pauses after wave-filling triangles", cycle);
      set_traffic(0, 100, 100, 2, 0);
      check_presence = 1;
      counter = 0;
      push_descriptor(0, random_descriptor());
      indices = unique_indices(120, counter);
      for (int g = 0; g < 30; g++) begin
        bit [127:0] payload;
        for (int i = 0; i < 4; i++) payload[32*i +: 32] = indices[4*g + i];
        push_word(group_word(payload, 0, g == 29, 4));
        if (g % 8 == 7 || g % 15 == 14) push_gap(12);
      end
      drain("latency wave-filling pauses");

      $display("[%0d] latency: pauses after TRI_CAP", cycle);
      push_register(0, 4);
      push_descriptor(1, random_descriptor());
      indices = mesh(4, 6, 100);
      for (int g = 0; g < indices.size() / 4; g++) begin
        bit [127:0] payload;
        for (int i = 0; i < 4; i++) payload[32*i +: 32] = indices[4*g + i];
        push_word(group_word(payload, 1, g == indices.size() / 4 - 1, 4));
        if (g % 3 == 2) push_gap(10);
      end
      drain("latency TRI_CAP pauses");
      push_register(0, 128);

      $display("[%0d] latency: draw whose next descriptor is late", cycle);
      for (int n = 0; n < 6; n++) begin
        push_draw(6'(2 + n), strip(40 + 3 * n, 32'(200 * n)), random_descriptor(), -1);
        push_draw(6'(10 + n), mesh(2, 2, 32'(200 * n + 100)), random_descriptor(), 2 + n);
        push_gap(30);
      end
      drain("latency late next descriptor");

      $display("[%0d] latency: double close of a 36-index draw", cycle);
      indices = {32'd1, 32'd2, 32'd3, 32'd1, 32'd2, 32'd3};
      for (int i = 0; i < 30; i++) indices.push_back(32'(10 + i));
      push_draw(20, indices, random_descriptor(), -1);
      push_gap(40);
      indices = {32'd1, 32'd2, 32'd3, 32'd1, 32'd2, 32'd3};
      for (int i = 0; i < 30; i++) indices.push_back(32'(60 + i));
      push_draw(21, indices, random_descriptor(), -1);
      drain("latency double close");

      // Close two waves in the last group of every draw
      // TRI_CAP falls on the first index of each draw's last group, and the next draw's descriptor halves keep its first
      // group from being present at the draw end. Both wave buffers then wait for the link while the next draw's groups
      // arrive, and idx_ready must hold those groups at the link.
      $display("[%0d] latency: back-to-back draws that each close two waves in their last group", cycle);
      for (int round = 0; round < 2; round++) begin
        int cap;
        int size;
        int count;
        int closes_before;
        cap = (round == 0) ? 7 : 5;
        size = (round == 0) ? 24 : 48;
        count = (round == 0) ? 8 : 4;
        push_register(0, 32'(cap));
        closes_before = model.closes;
        for (int n = 0; n < count; n++) begin
          push_draw(6'(40 + n), unique_indices(size, short_draw_index), random_descriptor(), -1);
        end
        drain($sformatf("latency TRI_CAP %0d, double closes at every draw end", cap));
        if (model.closes - closes_before != 16) begin
          fail($sformatf("%0d waves for %0d draws of %0d indices at TRI_CAP %0d, expected 16", model.closes - closes_before, count, size, cap));
        end
      end
      push_register(0, 128);

      // The specification's TRI_CAP 3 example: a draw of nine new indices, then one of twelve, back to back
      $display("[%0d] latency: TRI_CAP 3, a draw of nine new indices and a draw of twelve", cycle);
      push_register(0, 3);
      push_descriptor(60, random_descriptor());
      push_descriptor(61, random_descriptor());
      wait_sent();
      cycles(16);
      start_rate_track();
      push_draw(60, unique_indices(9, short_draw_index), 0, -2);
      push_draw(61, unique_indices(12, short_draw_index), 0, -2);
      drain("latency TRI_CAP 3 example");
      rate_track = 0;
      begin
        string line;
        line = "";
        foreach (rate_group_cycle[i]) line = {line, $sformatf(" %0d", rate_group_cycle[i] - rate_group_cycle[2])};
        line = {line, "; headers in cycles"};
        foreach (rate_header_cycle[i]) line = {line, $sformatf(" %0d", rate_header_cycle[i] - rate_group_cycle[2])};
        $display("[%0d] latency: TRI_CAP 3 example: groups accepted in cycles%s", cycle, line);
      end
      push_register(0, 128);

      $display("[%0d] latency: zero-lane wave", cycle);
      zero_lane_before = zero_lane_count;
      indices = {};
      for (int i = 0; i < 30; i++) indices.push_back(32'(100 + i));
      indices = {indices, 32'd103, 32'd104, 32'd105};
      push_draw(22, indices, random_descriptor(), -1);
      push_gap(30);
      push_draw(23, indices, random_descriptor(), -1);
      push_draw(24, mesh(2, 2, 0), random_descriptor(), -1);
      drain("latency zero-lane wave");
      if (zero_lane_count != zero_lane_before + 2) begin
        fail($sformatf("%0d zero-lane waves, expected 2", zero_lane_count - zero_lane_before));
      end
      check_presence = 0;

      // Close a wave at the first index of a draw's last group and a zero-lane wave at its
      // end, then send a one-triangle draw whose close can fall in the very next loop cycle.
      $display("[%0d] latency: double close with a zero-lane second wave, then a one-triangle draw", cycle);
      zero_lane_before = zero_lane_count;
      push_register(0, 3);
      for (int n = 0; n < 12; n++) begin
        bit [31:0]  first;
        bit [255:0] next_descriptor;
        first = 32'(n * 16);
        next_descriptor = random_descriptor();
        indices = {first, first + 1, first + 2, first + 2, first + 1, first + 3, first + 3, first + 1, first + 4,
                   first + 1, first + 2, first + 3};
        if (n % 3 == 0) push_descriptor(6'(34 + n % 4), next_descriptor);
        push_draw(6'(30 + n % 4), indices, random_descriptor(), -1);
        if (n % 3 == 1) push_descriptor(6'(34 + n % 4), next_descriptor);
        if (n / 3 > 0) push_gap(n / 3);
        push_draw(6'(34 + n % 4), {first + 8, first + 9, first + 10}, next_descriptor, (n % 3 == 2) ? 1 : -2);
        push_gap(12);
      end
      drain("latency double close with a zero-lane wave");
      $display("[%0d] latency: %0d zero-lane waves", cycle, zero_lane_count - zero_lane_before);
      if (zero_lane_count == zero_lane_before) begin
        fail("no zero-lane wave closed in a double close");
      end
      push_register(0, 128);

      $display("[%0d] latency: 48 short draws behind a late first descriptor", cycle);
      begin
        bit [255:0] descriptors [49];
        for (int n = 0; n < 49; n++) begin
          descriptors[n] = random_descriptor();
          push_draw(6'(n), (n % 2 == 0) ? mesh(1, 1, 32'(n * 8)) : strip(4, 32'(n * 8)), descriptors[n], -2);
        end
        for (int n = 0; n < 49; n++) begin
          push_descriptor(6'(n), descriptors[n]);
        end
      end
      drain("latency 48 draws");
      run_shared_latency();
      run_double_close_after_stall();
    endtask

    function void report_latency();
      $display("[%0d] latency: %0d waves held to %0d cycles from the last index to the first beat, worst %0d; left out: %0d after backpressure, %0d behind a descriptor not yet loaded",
               cycle, latency_checked, LATENCY_LIMIT, latency_worst, latency_backpressure, latency_descriptor);
    endfunction

    // Take three indices that no draw has used
    function index_q new_triangle();
      index_q indices;
      indices = unique_indices(3, short_draw_index);
      return indices;
    endfunction

    // Load a descriptor into each of the 64 slots
    task load_short_descriptors();
      for (int s = 0; s < 64; s++) begin
        push_descriptor(6'(s), random_descriptor());
      end
      wait_sent();
      cycles(8);
    endtask

    // Offer one one-triangle draw per slot, one group a cycle, and count what the dispatcher takes
    task offer_short_draws(string phase, output int waves, output int states, output int beats);
      int headers_before;
      int states_before;
      int beats_before;
      headers_before = headers_taken;
      states_before = state_beats_taken;
      beats_before = beats_taken;
      for (int n = 0; n < 64; n++) begin
        push_draw(6'(n), new_triangle(), 0, -2);
      end
      drain(phase);
      waves = headers_taken - headers_before;
      states = state_beats_taken - states_before;
      beats = beats_taken - beats_before;
    endtask

    // Check the beats of 64 one-triangle draws, one state beat for every draw but the latest of each wave
    task check_short_draws(string phase, int waves, int states, int beats, int least_waves, int most_waves);
      if (waves < least_waves || waves > most_waves || states != 64 - waves || beats != states + 3 * waves) begin
        fail($sformatf("%s: %0d waves, %0d state beats and %0d beats, expected %0d to %0d waves, one state beat for each other draw and three beats a wave",
                       phase, waves, states, beats, least_waves, most_waves));
      end
    endtask

    task run_short_draws();
      int    waves;
      int    states;
      int    beats;
      int    first_wave;
      int    checked_before;
      int    worst;
      string delays;
      string paced;
      int    beats_before_two;
      $display("[%0d] short draws: 64 one-triangle draws, descriptors loaded first, one group a cycle", cycle);
      set_traffic(0, 100, 100, 2, 0);
      load_short_descriptors();
      first_wave = model.wave_number;
      checked_before = latency_checked;
      offer_short_draws("short draws", waves, states, beats);
      worst = 0;
      delays = "";
      paced = "";
      for (int n = first_wave; n < model.wave_number; n++) begin
        if (first_delay.exists(n)) begin
          worst = (delays == "") ? first_delay[n] : max2(worst, first_delay[n]);
          delays = {delays, $sformatf(" %0d", first_delay[n])};
          paced = {paced, $sformatf(" %0d", paced_delay[n])};
        end
      end
      $display("FIGURE short_draw_waves %0d", waves);
      $display("FIGURE short_draw_latency %0d", worst);
      $display("[%0d] short draws: %0d waves, %0d state beats, %0d beats in all", cycle, waves, states, beats);
      $display("[%0d] short draws: first beats%s cycles after each wave's last index (%s at the link's own pace), %0d of %0d waves held to the limit",
               cycle, delays, paced.substr(1, paced.len() - 1), latency_checked - checked_before, waves);
      check_short_draws("short draws", waves, states, beats, 7, 7);

      // Forty draws of two groups each, descriptors loaded first, one group a cycle
      load_short_descriptors();
      beats_before_two = beats_taken;
      start_rate_track();
      for (int n = 0; n < 40; n++) begin
        push_draw(6'(n), unique_indices(6, short_draw_index), 0, -2);
      end
      drain("short draws of two groups");
      rate_track = 0;
      $display("FIGURE two_group_draw_cycles %0d", rate_last_group - rate_first_group + 1);
      $display("[%0d] short draws of two groups: %0d groups taken in %0d cycles, %0d wave beats in %0d cycles", cycle, rate_groups,
               rate_last_group - rate_first_group + 1, beats_taken - beats_before_two, rate_last_beat - rate_first_beat + 1);

      // Stall the loop behind a waiting state beat or a full wave buffer, at every phase over the rounds
      $display("[%0d] short draws: wave_ready low for one to three cycles in every period of 7 to 17 cycles", cycle);
      for (int length = 1; length <= 3; length++) begin
        for (int period = 7; period <= 17; period += 2) begin
          load_short_descriptors();
          wave_hold_from = cycle + length;
          wave_hold_until = cycle + 400;
          wave_hold_period = period;
          wave_hold_length = length;
          offer_short_draws($sformatf("short draws, wave_ready low %0d of every %0d cycles", length, period), waves, states, beats);
          check_short_draws("short draws with wave_ready stalls", waves, states, beats, 7, 7);
        end
      end

      // Offer the slots in a random order, so that a slot follows slots that differ from it in one bit
      $display("[%0d] short draws: slots in a random order", cycle);
      for (int round = 0; round < 16; round++) begin
        int order [64];
        for (int n = 0; n < 64; n++) begin
          order[n] = n;
        end
        order.shuffle();
        load_short_descriptors();
        begin
          int headers_before;
          int states_before;
          int beats_before;
          headers_before = headers_taken;
          states_before = state_beats_taken;
          beats_before = beats_taken;
          for (int n = 0; n < 64; n++) begin
            push_draw(6'(order[n]), new_triangle(), 0, -2);
          end
          drain($sformatf("short draws in a random slot order, round %0d", round), 24);
          check_short_draws("short draws in a random slot order", headers_taken - headers_before, state_beats_taken - states_before,
                            beats_taken - beats_before, 7, 7);
        end
      end

      // End with a draw of several groups and a one-group draw, which the read stage holds with nothing behind it
      $display("[%0d] short draws: a draw of several groups, then a last one-group draw already read", cycle);
      for (int round = 0; round < 8; round++) begin
        int closes_before;
        int ahead;
        int size;
        ahead = round % 4;
        size = 6 + 3 * (round / 2);
        closes_before = model.closes;
        for (int k = 0; k < ahead + 2; k++) begin
          push_descriptor(6'(20 + k), random_descriptor());
        end
        wait_sent();
        cycles(6);
        for (int k = 0; k < ahead; k++) begin
          push_draw(6'(20 + k), new_triangle(), 0, -2);
        end
        push_draw(6'(20 + ahead), unique_indices(size, short_draw_index), 0, -2);
        push_draw(6'(21 + ahead), new_triangle(), 0, -2);
        drain($sformatf("short draws, %0d one-group draws, a draw of %0d indices and a last one-group draw", ahead, size), 24);
        if (model.closes - closes_before != 1) begin
          fail($sformatf("%0d waves for draws that fit one wave, expected 1", model.closes - closes_before));
        end
      end

      // Stop the loop inside the first group of the draw before the last, at a close whose new wave finds both
      // wave buffers full, so that the last draw waits in the read stage with nothing behind it
      $display("[%0d] short draws: the last draw waits in the read stage while the loop stops for a wave buffer", cycle);
      for (int round = 0; round < 4; round++) begin
        int closes_before;
        closes_before = model.closes;
        for (int k = 0; k < 3; k++) begin
          push_descriptor(6'(20 + k), random_descriptor());
        end
        wait_sent();
        cycles(6);
        wave_ready_percent = 0;
        push_draw(6'd20, unique_indices(57, short_draw_index), 0, -2);
        push_draw(6'd21, unique_indices(6 + 3 * round, short_draw_index), 0, -2);
        push_draw(6'd22, new_triangle(), 0, -2);
        cycles(60);
        wave_ready_percent = 100;
        drain($sformatf("short draws, last draw behind a stopped loop, round %0d", round), 24);
        if (model.closes - closes_before != 3) begin
          fail($sformatf("%0d waves for two full waves and two draws that fit a third, expected 3", model.closes - closes_before));
        end
      end

      // Let each wave hold two draws, so that a wave buffer rather than the state beat stops the loop
      // The wave count is not fixed here. A waiting state beat or a second closed wave holds idx_ready low, and a draw
      // whose next group waits at the link then closes its wave alone. The model still holds open every wave whose
      // next group came in time.
      $display("[%0d] short draws: TRI_CAP 2, wave_ready low for one to three cycles in every period of 5 to 9 cycles", cycle);
      push_register(0, 2);
      for (int length = 1; length <= 3; length++) begin
        for (int period = 5; period <= 9; period += 2) begin
          load_short_descriptors();
          wave_hold_from = cycle + period;
          wave_hold_until = cycle + 400;
          wave_hold_period = period;
          wave_hold_length = length;
          offer_short_draws($sformatf("short draws, TRI_CAP 2, wave_ready low %0d of every %0d cycles", length, period), waves, states, beats);
          $display("[%0d] short draws, TRI_CAP 2: %0d waves", cycle, waves);
          check_short_draws("short draws, TRI_CAP 2, with wave_ready stalls", waves, states, beats, 32, 64);
        end
      end
      wave_hold_period = 0;
      wave_hold_until = -1;
      push_register(0, 128);

      // Hold the completion reports of 60 waves, so that every close waits for an id, then release one report every
      // period cycles while the draws arrive
      $display("[%0d] short draws: the loop stalls for wave ids", cycle);
      for (int round = 0; round < 8; round++) begin
        int period;
        int headers_before;
        int states_before;
        int beats_before;
        int start;
        period = 28 + round % 4;
        done_hold = 1;
        for (int n = 0; n < 60; n++) begin
          push_draw(6'(n), new_triangle(), random_descriptor(), -1);
          push_gap(8);
        end
        wait_held("short draws, wave ids held", 60, 60);
        load_short_descriptors();
        start = cycle + 40 + 3 * round;
        foreach (reports[i]) begin
          reports[i].due = start + i * period;
          reports[i].forced = 1;
        end
        headers_before = headers_taken;
        states_before = state_beats_taken;
        beats_before = beats_taken;
        for (int n = 0; n < 64; n++) begin
          push_draw(6'(n), new_triangle(), 0, -2);
        end
        while (headers_taken - headers_before < 7 && cycle - start < 3000) begin
          @(negedge vif.clk);
        end
        done_hold = 0;
        drain($sformatf("short draws, one wave id freed every %0d cycles", period));
        check_short_draws("short draws with wave id stalls", headers_taken - headers_before, state_beats_taken - states_before,
                          beats_taken - beats_before, 7, 57);
      end
    endtask

    // Close two waves in one group, the second a zero-lane wave closed for slot reuse, after a wave id stall
    // The pause before the closing group lets the id count catch up, and the stall that follows lets the next draw of
    // the slot be read while the closing group waits in the loop. That draw is then ready for the cycle right after the
    // double close, in which the wave table still takes the second close.
    task run_double_close_after_stall();
      index_q     indices;
      bit [31:0]  first;
      int         zero_lane_before;
      int         headers_before;
      $display("[%0d] latency: a double close for slot reuse with a zero-lane second wave right after a wave id stall", cycle);
      set_traffic(0, 100, 100, 2, 0);
      push_register(0, 2);
      for (int round = 0; round < 3; round++) begin
        zero_lane_before = zero_lane_count;

        // Hold 58 waves, so that the second close below takes the 61st held id
        done_hold = 1;
        for (int n = 0; n < 58; n++) begin
          push_draw(6'(n), new_triangle(), random_descriptor(), -1);
          push_gap(8);
        end
        wait_held("latency double close, wave ids held", 58, 58);
        for (int s = 60; s < 63; s++) begin
          push_descriptor(6'(s), random_descriptor());
        end
        push_descriptor(6'd5, random_descriptor());
        wait_sent();
        cycles(10);

        // Send two one-triangle draws, a third, then draw D of slot 5 whose first triangle closes the third's wave
        // and whose last group closes two waves
        first = 32'(short_draw_index);
        short_draw_index += 16;
        indices = {};
        for (int i = 0; i < 9; i++) begin
          indices.push_back(first + 32'(i));
        end
        indices = {indices, first + 6, first + 7, first + 8};
        headers_before = headers_taken;
        push_draw(6'd60, new_triangle(), 0, -2);
        push_draw(6'd61, new_triangle(), 0, -2);
        push_draw(6'd62, new_triangle(), 0, -2);
        for (int g = 0; g < 3; g++) begin
          bit [127:0] payload;
          for (int i = 0; i < 4; i++) begin
            payload[32*i +: 32] = indices[4*g + i];
          end
          if (g == 2) begin
            push_gap(8 + round);
          end
          push_word(group_word(payload, 5, g == 2, 4));
        end
        push_draw(6'd5, new_triangle(), random_descriptor(), -1);
        wait_sent();
        while (headers_taken - headers_before < 2) begin
          cycles(1);
        end
        cycles(20 + 3 * round);

        // Free one wave id
        reports[0].due = cycle + 1;
        reports[0].forced = 1;
        cycles(40);
        done_hold = 0;
        drain($sformatf("latency double close after a wave id stall, round %0d", round));
        if (zero_lane_count != zero_lane_before + 1) begin
          fail($sformatf("%0d zero-lane waves, expected 1", zero_lane_count - zero_lane_before));
        end
      end
      push_register(0, 128);
    endtask

    // Close a wave at the end of draw A, then let the next draw B close two waves in its last group
    task run_shared_latency();
      $display("[%0d] latency: TRI_CAP 3, a draw closes its wave at its end and the next draw closes two waves in one group", cycle);
      set_traffic(0, 100, 100, 2, 0);
      check_presence = 1;
      push_register(0, 3);
      for (int ahead = 0; ahead < 6; ahead++) begin
        int     count;
        int     gap;
        int     first_wave;
        index_q first_indices;
        index_q second_indices;

        // Pick the one-group draws ahead and the size of draw A, so that A's end reaches TRI_CAP
        count = (ahead < 4) ? ahead : 3 * (ahead - 3);
        gap = (ahead == 4) ? 6 : 0;
        first_indices = unique_indices((count % 3 == 0) ? 9 : 3 * (3 - count % 3), short_draw_index);
        second_indices = unique_indices(12, short_draw_index);

        // Load every descriptor first
        for (int k = 0; k < count; k++) begin
          push_descriptor(6'(32 + k), random_descriptor());
        end
        push_descriptor(6'd48, random_descriptor());
        push_descriptor(6'd49, random_descriptor());
        wait_sent();
        cycles(20);
        first_wave = model.wave_number;

        // Send the draws one group a cycle
        for (int k = 0; k < count; k++) begin
          push_draw(6'(32 + k), new_triangle(), 0, -2);
        end
        if (gap > 0) begin
          push_gap(gap);
        end
        push_draw(6'd48, first_indices, 0, -2);
        push_draw(6'd49, second_indices, 0, -2);
        drain($sformatf("latency TRI_CAP 3 double close, %0d one-group draws ahead, pause %0d", count, gap));
        $display("[%0d] latency: header delays of waves %0d to %0d: %0d, %0d, %0d cycles", cycle, model.wave_number - 3, model.wave_number - 1,
                 header_delay.exists(model.wave_number - 3) ? header_delay[model.wave_number - 3] : -1,
                 header_delay.exists(model.wave_number - 2) ? header_delay[model.wave_number - 2] : -1,
                 header_delay.exists(model.wave_number - 1) ? header_delay[model.wave_number - 1] : -1);
        if (model.wave_number - first_wave < 3) begin
          fail($sformatf("%0d waves closed, expected at least 3", model.wave_number - first_wave));
        end
      end
      push_register(0, 128);
      check_presence = 0;
    endtask

    // Share waves among draws that reuse slots
    task run_shared_draws();
      int closes_before;
      set_traffic(0, 100, 100, 4, 0);

      // Keep a group of slot 5 with end of draw in the loop input while both wave buffers wait
      $display("[%0d] draws: a draw end of slot 5 waits in the loop with both wave buffers full, while slot 5 is released, loaded and read again", cycle);
      for (int n = 0; n < 4; n++) begin
        push_descriptor(6'd20, random_descriptor());
        push_descriptor(6'd5, random_descriptor());
        wait_sent();
        cycles(10);
        wave_ready_percent = 0;
        push_draw(6'd20, unique_indices(60, short_draw_index), 0, -2);
        push_draw(6'd5, unique_indices(3 + 3 * (n % 2), short_draw_index), 0, -2);
        push_draw(6'd5, unique_indices(6, short_draw_index), random_descriptor(), -1);
        push_draw(6'd21, unique_indices(9, short_draw_index), random_descriptor(), -1);
        cycles(60 + 20 * n);
        wave_ready_percent = 100;
        drain($sformatf("draws slot 5 reloaded behind a stalled draw end, round %0d", n));
      end

      // Close a wave inside draw F's last group at TRI_CAP 4, then start a draw of the slot of draw E before F
      // The descriptor of E's slot goes between F's groups, once E has left the buffer, so that the next draw of the
      // slot follows F's last group directly and is present at F's end. A pause after the draws ahead lets their
      // wave leave the link first, because a waiting state beat would hold idx_ready low at F's end.
      $display("[%0d] draws: TRI_CAP 4, a close inside a draw's last group, then a draw of a slot used earlier in the closed wave", cycle);
      push_register(0, 4);
      for (int n = 0; n < 2; n++) begin
        index_q indices;
        closes_before = model.closes;
        for (int k = 0; k < 4 * n; k++) begin
          push_descriptor(6'(50 + k), random_descriptor());
        end
        push_descriptor(6'd7, random_descriptor());
        push_descriptor(6'd8, random_descriptor());
        wait_sent();
        cycles(20);
        for (int k = 0; k < 4 * n; k++) begin
          push_draw(6'(50 + k), new_triangle(), 0, -2);
        end
        if (n > 0) begin
          push_gap(4);
        end
        push_draw(6'd7, new_triangle(), 0, -2);
        indices = unique_indices(12, short_draw_index);
        for (int g = 0; g < 3; g++) begin
          bit [127:0] payload;
          for (int i = 0; i < 4; i++) begin
            payload[32*i +: 32] = indices[4*g + i];
          end
          push_word(group_word(payload, 8, g == 2, 4));
          if (g == 0) begin
            push_descriptor(6'd7, random_descriptor());
          end
        end
        push_draw(6'd7, new_triangle(), 0, -2);
        drain($sformatf("draws close inside the last group, %0d draws ahead", 4 * n));
        $display("[%0d] draws: %0d waves, expected %0d", cycle, model.closes - closes_before, 2 + n);
        if (model.closes - closes_before != 2 + n) begin
          fail($sformatf("%0d waves for the draws after a close inside a draw's last group, expected %0d", model.closes - closes_before, 2 + n));
        end
      end

      // Let draw D's indices in the open wave all hit the wave before, then close before the next draw of D's slot
      // Draws ahead keep D's slot loaded until D's last group is read, so the next draw of it comes just in time.
      $display("[%0d] draws: TRI_CAP 4, a draw with only hits in the open wave, another draw, then a draw of the first one's slot", cycle);
      for (int n = 1; n <= 2; n++) begin
        index_q     indices;
        bit [31:0]  first;
        first = 32'(short_draw_index);
        short_draw_index += 16;
        indices = {};
        for (int i = 0; i < 12; i++) begin
          indices.push_back(first + 32'(i));
        end
        indices = {indices, first, first + 1, first + 2};
        for (int k = 0; k < 4 * n; k++) begin
          push_descriptor(6'(50 + k), random_descriptor());
        end
        push_descriptor(6'd3, random_descriptor());
        push_descriptor(6'd4, random_descriptor());
        wait_sent();
        cycles(20);
        for (int k = 0; k < 4 * n; k++) begin
          push_draw(6'(50 + k), new_triangle(), 0, -2);
        end
        push_draw(6'd3, indices, 0, -2);
        push_draw(6'd4, unique_indices(6, short_draw_index), 0, -2);
        push_descriptor(6'd3, random_descriptor());
        push_draw(6'd3, new_triangle(), 0, -2);
        drain($sformatf("draws slot with only hits in the open wave, %0d draws ahead", 4 * n));
      end
      push_register(0, 128);

      // Reuse the slot of a draw that spans two waves right after the draw behind it
      $display("[%0d] draws: a draw spanning two waves, a short draw, then the first draw's slot again", cycle);
      for (int n = 0; n < 3; n++) begin
        push_descriptor(6'd3, random_descriptor());
        push_descriptor(6'd4, random_descriptor());
        wait_sent();
        cycles(10);
        push_draw(6'd3, unique_indices(36 + 3 * n, short_draw_index), 0, -2);
        push_draw(6'd4, new_triangle(), 0, -2);
        push_draw(6'd3, new_triangle(), random_descriptor(), -1);
        push_draw(6'd4, unique_indices(6, short_draw_index), random_descriptor(), -1);
        drain($sformatf("draws slot of a draw spanning two waves, round %0d", n));
      end

      // Reuse the slot of an earlier draw in the open wave, for every slot, behind a backlog
      // Four one-group draws ahead keep the last draw's group present, and a draw between the two of the slot lets
      // the slot's entry age in the wave's slot register.
      $display("[%0d] draws: the slot of an earlier draw in the open wave, for every slot", cycle);
      for (int slot = 0; slot < 64; slot++) begin
        int closes_before;
        closes_before = model.closes;
        for (int k = 0; k <= 6; k++) begin
          push_descriptor(6'(slot + k), random_descriptor());
        end
        wait_sent();
        cycles(6);
        for (int k = 1; k <= 4; k++) begin
          push_draw(6'(slot + k), new_triangle(), 0, -2);
        end
        push_draw(6'(slot), new_triangle(), 0, -2);
        push_draw(6'(slot + 5), new_triangle(), 0, -2);
        push_draw(6'(slot + 6), new_triangle(), 0, -2);
        push_draw(6'(slot), new_triangle(), random_descriptor(), -1);
        drain($sformatf("draws slot %0d again after two draws in the open wave", slot), 24);
        if (model.closes - closes_before != 2) begin
          fail($sformatf("%0d waves for seven draws and a second draw of slot %0d, expected 2", model.closes - closes_before, slot));
        end
      end

      // Draw over two to four slots, with the wave link slow in every other round
      $display("[%0d] draws: slot reuse within a wave's span, short draws over two to four slots", cycle);
      for (int round = 0; round < 6; round++) begin
        set_traffic(0, (round % 2 == 0) ? 100 : 35, 100, 4, 0);
        random_draws(60, 3, 25, 2 + round % 3);
        drain($sformatf("draws short draws over %0d slots", 2 + round % 3));
      end
      set_traffic(0, 100, 100, 4, 0);

      // Write descriptors while the loop reads a draw start every three cycles
      $display("[%0d] draws: descriptor writes during a burst of draw-start reads", cycle);
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 32; s++) begin
          push_descriptor(6'(s), random_descriptor());
        end
        wait_sent();
        cycles(10);
        for (int n = 0; n < 32; n++) begin
          push_draw(6'(n), new_triangle(), 0, -2);
        end
        for (int n = 0; n < 32; n++) begin
          push_draw(6'(32 + n), new_triangle(), random_descriptor(), -1);
          if (round == 1 && n % 4 == 3) begin
            push_draw(6'(n / 4), new_triangle(), random_descriptor(), -1);
          end
        end
        drain($sformatf("draws descriptor writes during draw-start reads, round %0d", round));
      end
    endtask

    task run_random();
      $display("[%0d] random: every pattern with random backpressure and TRI_CAP", cycle);
      for (int round = 0; round < 6; round++) begin
        set_traffic($urandom % 40, 40 + $urandom % 61, 40 + $urandom % 61, $urandom % 40, $urandom % 2);
        push_register(0, chance(50) ? 128 : 2 + $urandom % 20);
        random_draws(60, 50, 15, 1 + $urandom % 64);
        drain($sformatf("random round %0d", round));
      end
    endtask


    function new(virtual addax_vwp_ports vif, string test, int seed, real period_ns);
      this.vif = vif;
      this.test = test;
      this.seed = seed;
      this.period_ns = period_ns;
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
      if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
      model = new();
      cycle = 0;
      max_cycles = 400000;
      last_progress = 0;
      finished = 0;
      measure = 0;
      offered_group_cycles = 0;
      accepted_indices = 0;
      junk_fields = 1;
      poke_in_reset = 0;
      shift_clock = 0;
      bist_off_cycle = -100;
      for_reset = 0;
      done_hold = 0;
      done_after_header = 0;
      check_presence = 0;
      latency_misses = 0;
      latency_first_miss = "";
      wave_hold_from = -1;
      wave_hold_until = -1;
      wave_hold_period = 0;
      wave_hold_length = 0;
      short_draw_index = 64'h10_0000;
      latency_checked = 0;
      latency_worst = 0;
      latency_backpressure = 0;
      latency_descriptor = 0;
      triangles_checked = 0;
      vertex_skipped = 0;
      zero_lane_count = 0;
      reset_rise_cycle = -1;
      clear_cycle = 0;
      reset_active = 1;
      reset_fall_cycle = 0;
      set_traffic(0, 100, 100, 4, 0);
      reset_partners();
    endfunction

    // Run the chosen test from the first reset to the verdict
    task run();
      $display("[0] test %s seed %0d period %0.3f ns window depth %0d", test, seed, period_ns, WINDOW_DEPTH);
      apply_reset(6, 0);
      cycles(8);
      case (test)
        "sustained": run_sustained();
        "virus": run_virus();
        "reuse": run_reuse();
        "draws": run_draws();
        "backpressure": run_backpressure();
        "completion": run_completion();
        "errors": run_errors();
        "reset": begin
          run_reset();
          run_bist();
        end
        "bist": run_bist();
        "latency": run_latency();
        "random": run_random();
        "short_draws": run_short_draws();
        default: fail($sformatf("unknown test %s", test));
      endcase
      if (finished) begin
        return;
      end
      report_latency();
      if (vertex_skipped > 0) begin
        $display("[%0d] %0d vertices not rebuilt because their wave was still in flight", cycle, vertex_skipped);
      end
      $display("[%0d] %0d triangles checked end to end", cycle, triangles_checked);
      $display("[%0d] draw ends: %0d closed for a slot already in the wave, %0d kept open for a next group present", cycle, model.closes_for_slot, model.kept_open);

      // Fail on latency misses only now, so that every other check has run
      if (latency_misses > 0) begin
        fail($sformatf("%0d latency misses, the first: %s", latency_misses, latency_first_miss));
        return;
      end
      $display("BENCH PASS");
      finished = 1;
      $finish;
    endtask
  endclass

endpackage

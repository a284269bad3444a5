// Addax-VWP testbench partners and checks
`timescale 1ns / 1ps

package addax_vwp_bench;
  import addax_vwp_model::*;

  typedef bit [31:0] index_q [$];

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

    // Dispatcher
    int           wave_beat;
    wave_c        current_wave;
    bit           header_seen;
    int           header_cycle;
    int           sent_count;
    int           beat_end [$];
    int           wave_end [int];
    int           wave_ready_percent;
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
    int           last_congested;
    bit           strict_latency;
    int           latency_checked;
    int           latency_waived;
    int           latency_worst;
    int           strict_checked;
    int           strict_worst;
    bit           previous_on_time;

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
      header_seen = 0;
      sent_count = 0;
      beat_end.delete();
      wave_end.delete();
      reports.delete();
      inject_early_report = 0;
      for (int i = 0; i < 64; i++) begin
        id_state[i] = 0;
        id_sent_cycle[i] = 0;
        id_report_cycle[i] = 0;
        id_number[i] = -1;
        seen_lanes[i] = -1;
        seen_complete[i] = 0;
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
      last_wave_valid = 0;
      last_tri_valid = 0;
      previous_on_time = 1;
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

    // Compute when the loop could first take each group, from the link alone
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

    function void loop_times(int gid, int buffer_free);
      while (loop_time_of.size() <= gid) begin
        int g;
        int t;
        int descriptor;
        g = loop_time_of.size();
        t = link_time(model.group_packet[g]) + 3;
        if (g > 0) begin
          t = max2(t, loop_time_of[g - 1] + 1);
        end
        descriptor = model.descriptor_packet_of(model.group_draw[g]);
        if (descriptor >= 0) begin
          t = max2(t, link_time(descriptor) + 5);
        end
        t = max2(t, buffer_free);
        loop_time_of.push_back(t);
      end
    endfunction

    function bit early_descriptors(wave_c wave);
      foreach (wave.gids[i]) begin
        int serial;
        serial = model.group_draw[wave.gids[i]];
        if (model.descriptor_packet_of(serial) > model.group_packet[model.draws[serial].first_gid]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Return when the wave buffer of wave number or of the last sent wave before it was freed
    function int end_before(int number);
      for (int n = number; n >= 0 && n > number - 64; n--) begin
        if (wave_end.exists(n)) begin
          return wave_end[n];
        end
      end
      return 0;
    endfunction

    // Check the latency rule. A wave's header must appear at most 8 cycles after the group with
    // its last index was accepted, or 3 cycles after the previous wave's last beat if that is
    // later, because the block cannot send while the link carries or stalls an earlier wave.
    // The rule counts only waves that the block was free to pack at once. A wave is waived when
    // any of its groups had to wait inside the block: behind earlier groups (a group takes the loop
    // at most once a cycle), for its draw's descriptor (5 cycles after the high half), for a held
    // descriptor of its slot, for the wave buffer of two waves back, or while the wave table or
    // return map was nearly full. Such a wait leaves a backlog of groups inside the block that
    // drains more slowly than one a cycle when bank-pair bubbles meet gaps in the input, and the
    // bench cannot see it, so a wave later than the 6 cycles of one bubble waives the next one.
    function void check_latency(wave_c wave);
      bit held;
      int bound;
      int arrival;
      int buffer_free;
      buffer_free = end_before(wave.number - 2) + 2;
      loop_times(wave.last_gid, buffer_free);
      arrival = model.group_cycle[wave.last_gid];
      bound = max2(arrival + 8, (sent_count >= 1) ? beat_end[sent_count - 1] + 3 : 0);
      if (verbose) begin
        $display("[%0d] header wave %0d id %0d lanes %0d start %0d, last group %0d accepted %0d, loop turn %0d, bound %0d",
                 cycle, wave.number, wave.id, wave.lane_count, wave.start_valid, wave.last_gid, arrival, loop_time_of[wave.last_gid], bound);
      end
      held = 0;
      foreach (wave.gids[i]) begin
        if (loop_time_of[wave.gids[i]] > model.group_cycle[wave.gids[i]] + 4) begin
          held = 1;
        end
      end
      if (!previous_on_time || held || last_congested >= arrival - 8) begin
        latency_waived++;
      end
      else begin
        latency_checked++;
        if (bound == arrival + 8) begin
          latency_worst = max2(latency_worst, cycle - arrival);
        end
        if (cycle > bound) begin
          fail($sformatf("wave %0d header %0d cycles after its last index (group %0d accepted in cycle %0d), allowed until cycle %0d (loop turn %0d, previous wave's last beat %0d, buffer free %0d)",
                         wave.number, cycle - arrival, wave.last_gid, arrival, bound, loop_time_of[wave.last_gid],
                         (sent_count >= 1) ? beat_end[sent_count - 1] : -1, buffer_free));
        end
      end
      previous_on_time = (cycle - arrival <= 6) || (sent_count >= 1 && cycle <= beat_end[sent_count - 1] + 3);
      if (strict_latency && early_descriptors(wave)) begin
        strict_checked++;
        strict_worst = max2(strict_worst, cycle - arrival);
        if (cycle - arrival > 8) begin
          fail($sformatf("wave %0d header %0d cycles after its last index with no backpressure (group %0d accepted in cycle %0d)",
                         wave.number, cycle - arrival, wave.last_gid, arrival));
        end
      end
    endfunction

    // A wave left open at a draw end needs the next group loaded by the time the loop decides
    function void check_next_present();
      int last;
      int arrival;
      int descriptor;
      group_c next;
      last = model.open.gids[model.open.gids.size() - 1];
      arrival = model.group_cycle[last];
      next = null;
      foreach (model.queue[i]) begin
        if (!model.queue[i].set_cap) begin
          next = model.queue[i];
          break;
        end
      end
      if (next == null) begin
        fail("wave left open at a draw end with no next group");
        return;
      end
      descriptor = model.descriptor_packet_of(next.draw);
      if (model.group_cycle[next.gid] > arrival + 2 || descriptor < 0 || model.packet_cycle[descriptor] > arrival + 1) begin
        fail($sformatf("wave id %0d left open at the end of the draw in group %0d (cycle %0d) although the next group was not loaded",
                       model.open.id, last, arrival));
      end
    endfunction

    // Find the next wave the model expects, settling open draw ends from what was seen
    function wave_c expect_wave(bit [5:0] id, int lanes);
      model.advance();
      while (model.sent.size() == 0 && model.decision_pending) begin
        if (model.open.lane_count > 0) begin
          bit close;
          close = (id == model.open.id && lanes == model.open.lane_count);
          if (!close && strict_latency) begin
            check_next_present();
            if (finished) return null;
          end
          model.decide(close);
        end
        else if (id == model.open.id && lanes == 0) begin
          fail($sformatf("wave id %0d sent with no lanes", id));
        end
        else begin
          model.decide(id != model.open.id);
        end
      end
      if (model.sent.size() == 0) begin
        return null;
      end
      return model.sent.pop_front();
    endfunction

    function string field_diff(bit [511:0] expected, bit [511:0] observed);
      string text;
      text = "";
      if (expected[5:0] != observed[5:0]) text = {text, $sformatf(" id exp %0d obs %0d", expected[5:0], observed[5:0])};
      if (expected[11:6] != observed[11:6]) text = {text, $sformatf(" lanes exp %0d obs %0d", expected[11:6], observed[11:6])};
      if (expected[203:12] != observed[203:12]) text = {text, " lane slots differ"};
      if (expected[215:204] != observed[215:204]) text = {text, $sformatf(" start exp %0d/%0d/%0d obs %0d/%0d/%0d", expected[204], expected[210:205], expected[215:211], observed[204], observed[210:205], observed[215:211])};
      if (expected[471:216] != observed[471:216]) text = {text, " descriptor differs"};
      if (expected[511:472] != observed[511:472]) text = {text, " top bits not zero"};
      return text;
    endfunction

    // Check a header when it first appears
    function void header_appears();
      bit [511:0] expected;
      int         lanes;
      lanes = int'(vif.wave_data[11:6]);
      current_wave = expect_wave(vif.wave_data[5:0], lanes);
      if (finished) return;
      if (current_wave == null) begin
        fail($sformatf("header of wave id %0d lanes %0d with no wave expected (model: %0d groups waiting, open wave id %0d with %0d lanes, %0d draws, %0d descriptors in slot 0, %0d packets, draw %0d)",
                       vif.wave_data[5:0], lanes, model.queue.size(), model.open.id, model.open.lane_count, model.draws.size(), model.descriptors[0].size(), model.packets, model.draw));
        return;
      end
      expected = current_wave.header();
      if (vif.wave_data !== expected) begin
        fail($sformatf("header of wave %0d differs:%s", current_wave.number, field_diff(expected, vif.wave_data)));
        return;
      end

      // Check the id hold rule
      if (current_wave.number >= 63 && retired_count < current_wave.number - 62) begin
        fail($sformatf("wave id %0d reused before wave %0d retired", current_wave.id, current_wave.number - 63));
        return;
      end

      // Check the draw start against the draws in link order
      if (current_wave.start_valid) begin
        draw_c d;
        if (next_start_draw >= model.draws.size()) begin
          fail("draw start with no draw left");
          return;
        end
        d = model.draws[next_start_draw];
        if (vif.wave_data[471:216] != d.descriptor || vif.wave_data[210:205] != d.slot) begin
          fail($sformatf("draw %0d descriptor or slot wrong in wave %0d", next_start_draw, current_wave.number));
          return;
        end
        start_wave[next_start_draw] = int'(vif.wave_data[5:0]);
        start_lane[next_start_draw] = int'(vif.wave_data[215:211]);
        next_start_draw++;
      end
      check_latency(current_wave);
      seen_lanes[current_wave.id] = lanes;
      seen_complete[current_wave.id] = 0;
      for (int i = 0; i < 32; i++) begin
        seen_slot[current_wave.id][i] = vif.wave_data[12 + 6*i +: 6];
      end
      header_seen = 1;
      header_cycle = cycle;
    endfunction

    function void wave_transfer();
      bit [511:0] expected;
      if (wave_beat == 0) begin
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
        beat_end.push_back(cycle);
        wave_end[current_wave.number] = cycle;
        sent_count++;
        if (!done_after_header) begin
          schedule_report(current_wave);
        end
        wave_beat = 0;
        header_seen = 0;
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
        last_congested = cycle;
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
        model.advance();
        presenting = 0;
        last_progress = cycle;
      end
      note_zero_lane();

      // Dispatcher side
      next_wave_ready = chance(wave_ready_percent);
      if (vif.wave_valid === 1'b1 && wave_beat == 0 && !header_seen) begin
        header_appears();
        if (finished) return;
      end
      note_zero_lane();
      vif.wave_ready = next_wave_ready;
      wave_transfer_now = (vif.wave_valid === 1'b1) && next_wave_ready;
      if (wave_transfer_now) begin
        wave_transfer();
        if (finished) return;
        last_progress = cycle;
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
      previous_on_time = 1;
      if (model.sent.size() > 0) begin
        fail($sformatf("%s: wave %0d (id %0d, %0d lanes) expected but never sent", phase, model.sent[0].number, model.sent[0].id, model.sent[0].lane_count));
      end
      if (model.closed.size() > 0) begin
        fail($sformatf("%s: triangles of wave %0d never retired", phase, model.closed[0].number));
      end
      if (model.queue.size() > 0 || !model.idle()) begin
        fail($sformatf("%s: %0d groups never packed", phase, model.queue.size()));
      end
      if (model.api_triangles.size() > 0) begin
        fail($sformatf("%s: %0d triangles never released", phase, model.api_triangles.size()));
      end
      $display("[%0d] %s done: %0d waves, %0d triangles checked", cycle, phase, model.closes, triangles_checked);
    endtask

    task expect_irq(bit value, string phase);
      cycles(12);
      if (vif.irq_error !== value) begin
        fail($sformatf("%s: irq_error is %b, expected %b", phase, vif.irq_error, value));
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
      strict_latency = 1;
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
      strict_latency = 0;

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
      $display("[%0d] latency: strict checks %0d, worst %0d cycles", cycle, strict_checked, strict_worst);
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
      strict_latency = 0;
      latency_checked = 0;
      latency_waived = 0;
      latency_worst = 0;
      strict_checked = 0;
      strict_worst = 0;
      last_congested = -100;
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
        "reset": run_reset();
        "bist": run_bist();
        "latency": run_latency();
        "random": run_random();
        default: fail($sformatf("unknown test %s", test));
      endcase
      $display("[%0d] latency rule: %0d waves checked, worst %0d cycles from last index while the wave link was free, %0d waived", cycle, latency_checked, latency_worst, latency_waived);
      if (vertex_skipped > 0) begin
        $display("[%0d] %0d vertices not rebuilt because their wave was still in flight", cycle, vertex_skipped);
      end
      $display("[%0d] %0d triangles checked end to end", cycle, triangles_checked);
      $display("BENCH PASS");
      finished = 1;
      $finish;
    endtask
  endclass

endpackage

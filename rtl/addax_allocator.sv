// Lane allocator and wave buffers
module addax_allocator #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          bist_active,
  input  logic [7:0]                    tri_cap,

  input  logic                          group_valid,
  output logic                          group_take,
  input  logic [127:0]                  group_vertices,
  input  logic [1:0]                    group_count,
  input  logic [5:0]                    group_slot,
  input  logic                          group_first,
  input  logic                          group_end,
  input  logic [255:0]                  group_descriptor,
  input  logic                          group_next_present,
  input  logic [5:0]                    group_next_slot,

  input  logic                          ids_available,
  input  logic                          return_space,

  output logic [1:0]                    open_tag,
  output logic [1:0]                    close_point,
  output logic [WINDOW_DEPTH-1:0]       window_near,
  output logic [3:0]                    bank_write,
  output logic [3:0][3:0]               bank_take,
  output logic [3:0][4:0]               bank_lane,
  output logic [3:0][1:0]               bank_wave,
  output logic                          close_any,
  input  logic [3:0]                    current_hit,
  input  logic [3:0]                    previous_hit,
  input  logic [3:0][4:0]               hit_lane,
  input  logic [3:0]                    open_new,
  input  logic [3:0][3:0]               open_source,
  input  logic [3:0]                    next_new,
  input  logic [3:0][3:0]               next_placed,
  input  logic [3:0][3:0]               next_source,

  output logic                          stage_valid,
  output logic [3:0][4:0]               stage_lane,
  output logic [3:0]                    stage_select,
  output logic [1:0]                    stage_phase,
  output logic [1:0]                    stage_last,
  output logic                          stage_end,
  output logic [5:0]                    stage_slot,
  output logic                          stage_close_first,
  output logic                          stage_close_middle,
  output logic                          stage_close_second,
  output logic [5:0]                    stage_first_id,
  output logic                          stage_first_empty,
  output logic [7:0]                    stage_first_triangles,
  output logic                          stage_second_empty,
  output logic [7:0]                    stage_second_triangles,
  output logic                          stage_open_buffer,
  output logic [4:0]                    stage_lane_count,

  output logic [1:0]                    buffer_ready,
  output logic [1:0][5:0]               buffer_id,
  output logic [1:0][5:0]               buffer_lane_count,
  output logic [1:0]                    buffer_start_valid,
  output logic [1:0][5:0]               buffer_start_slot,
  output logic [1:0][4:0]               buffer_start_lane,
  output logic [1:0][255:0]             buffer_descriptor,
  output logic [1:0][31:0][31:0]        buffer_lanes,
  output logic [1:0][31:0][5:0]         buffer_lane_slots,
  input  logic [1:0]                    buffer_free,

  output logic                          state_make,
  output logic                          make_buffer,
  output logic [5:0]                    make_id,
  input  logic                          state_full
);

  // Count the set bits of four flags as a thermometer
  function automatic logic [4:1] at_least(input logic [3:0] bits);
    at_least[1] = |bits;
    at_least[2] = ((bits[0] | bits[1]) & (bits[2] | bits[3])) | (bits[0] & bits[1]) | (bits[2] & bits[3]);
    at_least[3] = ((bits[0] & bits[1]) & (bits[2] | bits[3])) | ((bits[2] & bits[3]) & (bits[0] | bits[1]));
    at_least[4] = &bits;
  endfunction

  // Convert a thermometer count to binary
  function automatic logic [2:0] count_value(input logic [4:1] level);
    count_value[2] = level[4];
    count_value[1] = level[2] & ~level[4];
    count_value[0] = (level[1] & ~level[2]) | (level[3] & ~level[4]);
  endfunction

  // Convert a thermometer count to one-hot
  function automatic logic [4:0] exact(input logic [4:1] level);
    exact = {level[4], level[3] & ~level[4], level[2] & ~level[3], level[1] & ~level[2], ~level[1]};
  endfunction

  // Loop state
  logic [5:0]              lane_count;
  logic [7:0]              triangle_count;
  logic [1:0]              phase;
  logic                    started;
  logic [5:0]              open_id;
  logic [WINDOW_DEPTH/4-1:0] write_row;
  logic [3:0]              write_bank;
  logic [2:0]              cap_reach;
  logic                    open_buffer;
  logic [1:0]              buffer_busy;

  assign open_tag = open_id[1:0];

  // Place the triangle ends of the group
  logic [1:0] group_phase;
  logic [1:0] last;
  logic       middle_point;
  logic       first_triangle;
  logic       second_triangle;
  logic       last_point;
  logic [1:0] triangles_open;
  logic [3:0] before_close;

  assign group_phase = group_first ? 2'd0 : phase;
  assign close_point = 2'd2 - group_phase;
  assign last = group_count;
  assign middle_point = close_point < last;
  assign first_triangle = close_point <= last;
  assign second_triangle = (group_phase == 2'd2) & (last == 2'd3);
  assign last_point = (close_point == last) | second_triangle | group_end;
  assign triangles_open = {1'b0, first_triangle} + {1'b0, second_triangle};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      before_close[i] = 2'(i) <= close_point;
    end
  end

  // Compare the lane count with the close threshold
  // Bit k is set when k more lanes would fill the wave to 30.
  logic [4:0] lane_near;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lane_near[k] = lane_count >= 6'(30 - k);
    end
  end

  // Look up the next group's slot
  // The loop input's own slot counts too, because its draw may already have released the slot, which the next draw
  // can then load and reuse before this group is taken.
  logic [63:0] wave_slots;
  logic        next_same;
  logic        next_in_open;
  logic        draw_close;
  logic        next_draw_close;

  assign next_same = group_next_slot == group_slot;
  assign next_in_open = wave_slots[group_next_slot] | next_same;
  assign draw_close = group_end & (~group_next_present | next_in_open);
  assign next_draw_close = group_end & (~group_next_present | next_same);

  // Take a group from registered state only
  logic open_free;
  logic state_wait;
  logic loop_ready;

  assign open_free = ~buffer_busy[open_buffer];

  // Wait for a held state beat
  assign state_wait = state_full & group_first & started;

  // Wait one cycle after a double close
  // The wave table takes the second close of a group a cycle late, so no close may follow in the next cycle.
  logic after_double;

  assign loop_ready = ~reset & ~bist_active & ~after_double & open_free & ids_available & return_space & ~state_wait;
  assign group_take = group_valid & loop_ready;

  // Count new vertices of both resolutions
  logic [3:0] low_new;
  logic [3:0] mixed_new;
  logic [4:1] middle_level;
  logic [4:1] open_level;
  logic [4:1] mixed_level;
  logic [4:1] next_level;

  assign low_new = open_new & before_close;
  assign mixed_new = low_new | next_new;
  assign middle_level = at_least(low_new);
  assign open_level = at_least(open_new);
  assign mixed_level = at_least(mixed_new);
  assign next_level = at_least(next_new);

  // Decide the closes of the group
  logic middle_full;
  logic open_full;
  logic cap_first;
  logic cap_last;
  logic close_middle;
  logic close_last_open;
  logic close_last_next;
  logic close_double;

  assign middle_full = lane_near[0] | (|(middle_level[3:1] & lane_near[3:1]));
  assign open_full = lane_near[0] | (|(open_level & lane_near[4:1]));
  assign cap_first = cap_reach[1];
  assign cap_last = cap_reach[triangles_open];
  assign close_middle = middle_point & (middle_full | cap_first);
  assign close_last_open = ~close_middle & last_point & (open_full | cap_last | draw_close);
  assign close_last_next = close_middle & next_draw_close;
  assign close_any = group_take & (close_middle | close_last_open);
  assign close_double = group_take & close_last_next;

  always_ff @(posedge clk) begin
    after_double <= ~reset & close_double;
  end

  // Find the entries that the group can write
  // The write pointer is a row of four entries and a bank within it, both one-hot. The four entries from the pointer
  // lie in four different banks, and bank b takes insert slot k when pointer + k is in bank b.
  localparam int ROWS = WINDOW_DEPTH / 4;

  logic [3:0]      from_bank;
  logic [1:0]      write_bank_value;
  logic [3:0][3:0] slot_bank;
  logic [3:0][1:0] bank_slot;

  logic [WINDOW_DEPTH-1:0] near_this_row;
  logic [WINDOW_DEPTH-1:0] near_next_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      from_bank[b] = |(write_bank & 4'((2 << b) - 1));
    end
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      near_this_row[e] = write_row[e / 4] & from_bank[e % 4];
      near_next_row[e] = write_row[(e / 4 + ROWS - 1) % ROWS] & ~from_bank[e % 4];
    end
  end

  assign window_near = near_this_row | near_next_row;

  assign write_bank_value = {write_bank[2] | write_bank[3], write_bank[1] | write_bank[3]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_slot[b] = 2'(b) - write_bank_value;
      for (int k = 0; k < 4; k++) begin
        slot_bank[b][k] = write_bank[(b - k + 4) % 4];
      end
    end
  end

  // Enable each bank when its slot holds a new vertex
  // Both resolutions enable their banks in parallel, and the middle close only selects.
  logic [4:1]              open_taken;
  logic [4:1]              mixed_taken;
  logic [3:0]              open_bank;
  logic [3:0]              mixed_bank;

  assign open_taken = open_level & {4{group_take}};
  assign mixed_taken = mixed_level & {4{group_take}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = |(slot_bank[b] & open_taken);
      mixed_bank[b] = |(slot_bank[b] & mixed_taken);
    end
  end

  assign bank_write = close_middle ? mixed_bank : open_bank;

  // Advance the write pointer by the new vertices
  logic [4:1]      insert_level;
  logic [4:0]      insert_exact;
  logic [3:0]      write_bank_next;
  logic            write_carry;
  logic [ROWS-1:0] write_row_next;

  assign insert_level = close_middle ? mixed_level : open_level;
  assign insert_exact = exact(insert_level);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank_next[b] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        write_bank_next[b] = write_bank_next[b] | (write_bank[(b - k + 8) % 4] & insert_exact[k]);
      end
    end
  end

  // Carry into the next row when the bank passes 3
  always_comb begin
    write_carry = insert_exact[4];
    for (int k = 1; k < 4; k++) begin
      write_carry = write_carry | (insert_exact[k] & ~from_bank[3 - k]);
    end
  end

  assign write_row_next = write_carry ? {write_row[ROWS-2:0], write_row[ROWS-1]} : write_row;

  // Position each new vertex among the new ones
  logic [3:0][4:1] open_position;
  logic [3:0][4:1] mixed_position;
  logic [3:0][4:0] open_exact;
  logic [3:0][4:0] mixed_exact;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      open_position[i] = at_least(open_new & 4'((1 << i) - 1));
      mixed_position[i] = at_least(mixed_new & 4'((1 << i) - 1));
      open_exact[i] = exact(open_position[i]);
      mixed_exact[i] = exact(mixed_position[i]);
    end
  end

  // Route new vertices to the window banks
  logic [3:0][3:0] open_take;
  logic [3:0][3:0] mixed_take;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        open_take[b][i] = open_new[i] & |(open_exact[i][3:0] & slot_bank[b]);
        mixed_take[b][i] = mixed_new[i] & |(mixed_exact[i][3:0] & slot_bank[b]);
      end
    end
  end

  assign bank_take = close_middle ? mixed_take : open_take;

  // Give each bank its lane and wave
  // Slots past the vertices placed before a middle close belong to the next wave, from lane 0.
  logic [2:0] middle_count;
  logic [3:0] bank_next;

  assign middle_count = count_value(middle_level);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_next[b] = close_middle & ({1'b0, bank_slot[b]} >= middle_count);
      if (bank_next[b]) begin
        bank_lane[b] = 5'({1'b0, bank_slot[b]} - middle_count);
        bank_wave[b] = open_tag + 2'd1;
      end else begin
        bank_lane[b] = lane_count[4:0] + 5'(bank_slot[b]);
        bank_wave[b] = open_tag;
      end
    end
  end

  // Add the new lanes by selecting precomputed sums
  logic [4:0][5:0] lane_sum;
  logic [4:0]      open_added;
  logic [4:0]      middle_added;
  logic [5:0]      open_lanes;
  logic [5:0]      middle_lanes;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lane_sum[k] = lane_count + 6'(k);
    end
  end

  assign open_added = exact(open_level);
  assign middle_added = exact(middle_level);

  always_comb begin
    open_lanes = '0;
    middle_lanes = '0;
    for (int k = 0; k < 5; k++) begin
      open_lanes = open_lanes | (lane_sum[k] & {6{open_added[k]}});
    end
    for (int k = 0; k < 5; k++) begin
      middle_lanes = middle_lanes | (lane_sum[k] & {6{middle_added[k]}});
    end
  end

  // Size the closing waves
  logic       first_empty;
  logic       second_empty;
  logic       second_buffer;
  logic       third_buffer;
  logic [5:0] first_lanes;
  logic [7:0] first_triangles;
  logic [5:0] second_lanes;

  assign first_lanes = close_middle ? middle_lanes : open_lanes;
  assign first_triangles = close_middle ? triangle_count + 8'd1 : triangle_count + 8'(triangles_open);
  assign first_empty = (lane_count == 6'd0) & ~(close_middle ? middle_level[1] : open_level[1]);
  assign second_lanes = 6'(count_value(next_level));
  assign second_empty = ~next_level[1];

  // Assign buffers to the waves that open
  // An empty wave is never sent, so the wave after it keeps its buffer.
  assign second_buffer = first_empty ? open_buffer : ~open_buffer;
  assign third_buffer = second_empty ? second_buffer : ~second_buffer;

  // Precompute cap checks for the next group
  // Bit k of the flags is set when k more triangles reach the cap. They are computed from the new count and the
  // register value of this cycle, so the loop needs no adder.
  logic [4:0] count_reach;
  logic [3:0] fixed_reach;
  logic [2:0] cap_reach_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      count_reach[k] = ({1'b0, triangle_count} + 9'(k)) >= {1'b0, tri_cap};
    end
    for (int k = 0; k < 4; k++) begin
      fixed_reach[k] = 8'(k) >= tri_cap;
    end
  end

  always_comb begin
    if (~group_take) begin
      cap_reach_next = count_reach[2:0];
    end else if (close_double | close_last_open) begin
      cap_reach_next = fixed_reach[2:0];
    end else if (close_middle & second_triangle) begin
      cap_reach_next = fixed_reach[3:1];
    end else if (close_middle) begin
      cap_reach_next = fixed_reach[2:0];
    end else if (triangles_open == 2'd2) begin
      cap_reach_next = count_reach[4:2];
    end else if (triangles_open == 2'd1) begin
      cap_reach_next = count_reach[3:1];
    end else begin
      cap_reach_next = count_reach[2:0];
    end
  end

  // Advance the loop state
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_count <= '0;
      triangle_count <= '0;
      phase <= '0;
      started <= 1'b0;
      open_id <= '0;
      write_row <= ROWS'(1);
      write_bank <= 4'b0001;
      cap_reach <= 3'b000;
    end else begin
      cap_reach <= cap_reach_next;
      if (group_take) begin
        write_row <= write_row_next;
        write_bank <= write_bank_next;
        if (close_double) begin
          open_id <= open_id + 6'd2;
        end else if (close_any) begin
          open_id <= open_id + 6'd1;
        end
        started <= ~close_any & (started | group_first);
        if (group_end) begin
          phase <= 2'd0;
        end else begin
          phase <= (group_phase == 2'd2) ? 2'd0 : group_phase + 2'd1;
        end
        if (close_double | close_last_open) begin
          lane_count <= '0;
          triangle_count <= '0;
        end else if (close_middle) begin
          lane_count <= second_lanes;
          triangle_count <= 8'(second_triangle);
        end else begin
          lane_count <= open_lanes;
          triangle_count <= triangle_count + 8'(triangles_open);
        end
      end
    end
  end

  // Track the open wave's slots
  // A close at the group's end empties the set, and a close inside the group leaves the group's own slot.
  logic keep_slots;
  logic add_slot;
  logic slots_clock;

  assign keep_slots = ~close_middle & ~close_last_open;
  assign add_slot = ~close_last_open & ~close_last_next;

  addax_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (group_take | reset),
    .test_enable (scan_en),
    .gated_clk   (slots_clock)
  );

  always_ff @(posedge slots_clock) begin
    if (reset) begin
      wave_slots <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        wave_slots[s] <= (wave_slots[s] & keep_slots) | ((group_slot == 6'(s)) & add_slot);
      end
    end
  end

  // Register loop results for the crossbar and the triangles
  // Lanes are resolved from these registers, which keeps their logic off the loop. The registers hold until the next
  // group, because the wave opened inside a group may have to wait for its buffer.
  logic [3:0]       stage_current_hit;
  logic [3:0]       stage_previous_hit;
  logic [3:0][4:0]  stage_hit_lane;
  logic [3:0]       stage_open_new;
  logic [3:0][3:0]  stage_open_source;
  logic [3:0]       stage_next_new;
  logic [3:0][3:0]  stage_next_placed;
  logic [3:0][3:0]  stage_next_source;
  logic             stage_second_buffer;
  logic [5:0]       stage_second_lanes;
  logic             stage_split;
  logic [127:0]     stage_vertices;
  logic             stage_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_close_first <= 1'b0;
      stage_close_middle <= 1'b0;
      stage_close_second <= 1'b0;
    end else begin
      stage_valid <= group_take;
      stage_close_first <= close_any;
      stage_close_middle <= close_middle & group_take;
      stage_close_second <= close_double;
    end
  end

  addax_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (group_take | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_current_hit <= current_hit;
    stage_previous_hit <= previous_hit;
    stage_hit_lane <= hit_lane;
    stage_open_new <= open_new;
    stage_open_source <= open_source;
    stage_next_new <= next_new;
    stage_next_placed <= next_placed;
    stage_next_source <= next_source;
    stage_lane_count <= lane_count[4:0];
    stage_open_buffer <= open_buffer;
    stage_second_buffer <= second_buffer;
    stage_second_lanes <= second_lanes;
    stage_split <= close_middle;
    stage_vertices <= group_vertices;
    stage_phase <= group_phase;
    stage_last <= last;
    stage_end <= group_end;
    stage_slot <= group_slot;
    stage_first_id <= open_id;
    stage_first_empty <= first_empty;
    stage_first_triangles <= first_triangles;
    stage_second_empty <= second_empty;
    stage_second_triangles <= 8'(second_triangle);
  end

  // Compute lanes of new vertices
  logic [3:0]      stage_before_close;
  logic [3:0][4:1] stage_open_position;
  logic [3:0][4:1] stage_next_position;
  logic [3:0][4:0] open_lane;
  logic [3:0][4:0] next_lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stage_before_close[i] = 2'(i) <= 2'd2 - stage_phase;
      stage_open_position[i] = at_least(stage_open_new & 4'((1 << i) - 1));
      stage_next_position[i] = at_least(stage_next_new & 4'((1 << i) - 1));
      open_lane[i] = stage_lane_count + 5'(count_value(stage_open_position[i]));
      next_lane[i] = 5'(count_value(stage_next_position[i]));
    end
  end

  // Resolve each index for its wave
  logic [3:0][4:0] open_result;
  logic [3:0][4:0] next_result;
  logic [3:0][4:0] source_lane;
  logic [3:0][4:0] placed_lane;
  logic [3:0][4:0] next_source_lane;
  logic [3:0]      use_next;
  logic [3:0]      stage_new;
  logic [3:0]      stage_buffer;
  logic [3:0]      lane_new;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_lane[i] = '0;
      placed_lane[i] = '0;
      next_source_lane[i] = '0;
      for (int j = 0; j < 4; j++) begin
        source_lane[i] = source_lane[i] | (open_lane[j] & {5{stage_open_source[i][j]}});
        placed_lane[i] = placed_lane[i] | (open_lane[j] & {5{stage_next_placed[i][j]}});
        next_source_lane[i] = next_source_lane[i] | (next_lane[j] & {5{stage_next_source[i][j]}});
      end
      if (stage_current_hit[i] | stage_previous_hit[i]) begin
        open_result[i] = stage_hit_lane[i];
      end else if (|stage_open_source[i]) begin
        open_result[i] = source_lane[i];
      end else begin
        open_result[i] = open_lane[i];
      end
      if (stage_current_hit[i]) begin
        next_result[i] = stage_hit_lane[i];
      end else if (|stage_next_placed[i]) begin
        next_result[i] = placed_lane[i];
      end else if (|stage_next_source[i]) begin
        next_result[i] = next_source_lane[i];
      end else begin
        next_result[i] = next_lane[i];
      end
      use_next[i] = stage_split & ~stage_before_close[i];
      if (use_next[i]) begin
        stage_new[i] = stage_next_new[i];
        stage_lane[i] = next_result[i];
        stage_select[i] = stage_current_hit[i] | (|stage_next_placed[i]);
        stage_buffer[i] = stage_second_buffer;
      end else begin
        stage_new[i] = stage_open_new[i];
        stage_lane[i] = open_result[i];
        stage_select[i] = stage_previous_hit[i];
        stage_buffer[i] = stage_open_buffer;
      end
    end
  end

  // Hold writes for a busy buffer
  // The wave opened by a middle close may find its buffer still sending the wave before. Its lanes and, after a
  // double close, its record wait here, and the loop waits too, since that buffer is the open wave's.
  logic [3:0] lane_pending;
  logic       second_pending;
  logic       second_free;
  logic [3:0] lane_ready;
  logic       second_write;

  assign second_free = ~buffer_busy[stage_second_buffer];
  assign second_write = second_pending & second_free;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_ready[i] = lane_pending[i] & (~use_next[i] | second_free);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pending <= '0;
      second_pending <= 1'b0;
    end else if (group_take) begin
      lane_pending <= 4'b1111;
      second_pending <= close_double & ~second_empty;
    end else begin
      lane_pending <= lane_pending & ~lane_ready;
      second_pending <= second_pending & ~second_free;
    end
  end

  // Track buffer ownership
  always_ff @(posedge clk) begin
    if (reset) begin
      open_buffer <= 1'b0;
      buffer_busy <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (buffer_free[x]) begin
          buffer_busy[x] <= 1'b0;
        end
      end
      if (close_any & ~first_empty) begin
        buffer_busy[open_buffer] <= 1'b1;
      end
      if (second_write) begin
        buffer_busy[stage_second_buffer] <= 1'b1;
      end
      if (close_double) begin
        open_buffer <= third_buffer;
      end else if (close_any) begin
        open_buffer <= second_buffer;
      end
    end
  end

  assign buffer_ready = buffer_busy;

  // Record each closing wave in its buffer
  always_ff @(posedge clk) begin
    if (close_any) begin
      buffer_id[open_buffer] <= open_id;
      buffer_lane_count[open_buffer] <= first_lanes;
    end
    if (second_write) begin
      buffer_id[stage_second_buffer] <= stage_first_id + 6'd1;
      buffer_lane_count[stage_second_buffer] <= stage_second_lanes;
    end
  end

  // Make a state beat
  assign state_make = group_take & group_first & started;
  assign make_buffer = open_buffer;
  assign make_id = open_id;

  // Store the latest draw start of the open wave
  // The first index of a draw never hits, so the draw takes the next free lane.
  logic [1:0] start_write;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      start_write[x] = group_take & group_first & (open_buffer == 1'(x));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_start_valid <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (start_write[x]) begin
          buffer_start_valid[x] <= 1'b1;
        end else if (buffer_free[x]) begin
          buffer_start_valid[x] <= 1'b0;
        end
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : gen_header
    logic         header_clock;
    logic [5:0]   stored_slot;
    logic [4:0]   stored_lane;
    logic [255:0] stored_descriptor;

    addax_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_write[x] | reset),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      stored_slot <= group_slot;
      stored_lane <= lane_count[4:0];
      stored_descriptor <= group_descriptor;
    end

    assign buffer_start_slot[x] = stored_slot;
    assign buffer_start_lane[x] = stored_lane;
    assign buffer_descriptor[x] = stored_descriptor;
  end

  // Decode lane writes of the crossbar
  logic [1:0][31:0]       lane_write;
  logic [1:0][3:0][31:0]  crossbar_bank;

  assign lane_new = stage_new & lane_ready;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int l = 0; l < 32; l++) begin
        lane_write[x][l] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          lane_write[x][l] = lane_write[x][l] | (lane_new[i] & (stage_buffer[i] == 1'(x)) & (stage_lane[i] == 5'(l)));
        end
      end
    end
  end

  // Route vertices by lane modulo four
  // The new vertices of one wave in a group take consecutive lanes, so no two meet in a bank.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        crossbar_bank[x][b] = '0;
        for (int i = 0; i < 4; i++) begin
          if (stage_new[i] & (stage_buffer[i] == 1'(x)) & (stage_lane[i][1:0] == 2'(b))) begin
            crossbar_bank[x][b] = crossbar_bank[x][b] | stage_vertices[32*i +: 32];
          end
        end
      end
    end
  end

  // Write each lane and its slot
  for (genvar x = 0; x < 2; x++) begin : gen_buffer
    for (genvar l = 0; l < 32; l++) begin : gen_lane
      logic        lane_clock;
      logic [31:0] stored_vertex;
      logic [5:0]  stored_slot;

      addax_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write[x][l] | reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        stored_vertex <= crossbar_bank[x][l % 4];
        stored_slot <= stage_slot;
      end

      assign buffer_lanes[x][l] = stored_vertex;
      assign buffer_lane_slots[x][l] = stored_slot;
    end
  end

endmodule

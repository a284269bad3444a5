// Wave output
module addax_wave_out (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    bist_active,

  input  logic [1:0]              buffer_ready,
  input  logic [1:0][5:0]         buffer_id,
  input  logic [1:0][5:0]         buffer_lane_count,
  input  logic [1:0]              buffer_start_valid,
  input  logic [1:0][5:0]         buffer_start_slot,
  input  logic [1:0][4:0]         buffer_start_lane,
  input  logic [1:0][255:0]       buffer_descriptor,
  input  logic [1:0][31:0][31:0]  buffer_lanes,
  input  logic [1:0][31:0][5:0]   buffer_lane_slots,
  output logic [1:0]              buffer_free,

  input  logic                    stage_close_first,
  input  logic                    stage_open_buffer,
  input  logic [4:0]              stage_lane_count,
  input  logic [5:0]              stage_slot,

  input  logic                    state_make,
  input  logic                    make_buffer,
  input  logic [5:0]              make_id,
  output logic                    state_full,

  output logic                    wave_sent,
  output logic [5:0]              wave_sent_id,
  output logic                    wave_valid,
  output logic [511:0]            wave_data,
  input  logic                    wave_ready
);

  typedef enum logic [1:0] {
    BEAT_HEADER = 2'd0,
    BEAT_LOW    = 2'd1,
    BEAT_HIGH   = 2'd2,
    BEAT_STATE  = 2'd3
  } beat_t;

  // Format a state beat
  function automatic logic [511:0] state_beat(input logic [5:0] id, input logic [5:0] slot, input logic [4:0] lane,
                                              input logic [255:0] state);
    state_beat = '0;
    state_beat[5:0] = id;
    state_beat[204] = 1'b1;
    state_beat[210:205] = slot;
    state_beat[215:211] = lane;
    state_beat[471:216] = state;
    state_beat[511] = 1'b1;
  endfunction

  beat_t beat;
  logic  send_buffer;

  // Select the buffer being sent
  logic [5:0]   lane_count;
  logic         start_valid;
  logic [5:0]   start_slot;
  logic [4:0]   start_lane;
  logic [255:0] descriptor;

  assign lane_count = buffer_lane_count[send_buffer];
  assign start_valid = buffer_start_valid[send_buffer];
  assign start_slot = buffer_start_slot[send_buffer];
  assign start_lane = buffer_start_lane[send_buffer];
  assign descriptor = buffer_descriptor[send_buffer];

  // Mark lanes below the lane count
  logic [31:0] lane_used;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      lane_used[l] = 6'(l) < lane_count;
    end
  end

  // Bypass the closing group's slots
  // A header sent right after its close is loaded in the cycle in which that group's lanes and slots are written.
  logic [31:0] lane_closing;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      lane_closing[l] = stage_close_first & (stage_open_buffer == send_buffer) & (5'(l) >= stage_lane_count);
    end
  end

  // Build the header
  logic [511:0] header;

  always_comb begin
    header = '0;
    header[5:0] = buffer_id[send_buffer];
    header[11:6] = lane_count;
    for (int l = 0; l < 32; l++) begin
      if (lane_used[l]) begin
        header[12 + 6*l +: 6] = lane_closing[l] ? stage_slot : buffer_lane_slots[send_buffer][l];
      end
    end
    if (start_valid) begin
      header[204] = 1'b1;
      header[210:205] = start_slot;
      header[215:211] = start_lane;
      header[471:216] = descriptor;
    end
  end

  // Build a lane beat
  // Lanes at or beyond the lane count are sent as zero.
  logic         high_half;
  logic [15:0]  half_used;
  logic [511:0] half_lanes;
  logic [511:0] lanes;

  assign high_half = beat == BEAT_LOW;
  assign half_used = high_half ? lane_used[31:16] : lane_used[15:0];
  assign half_lanes = high_half ? buffer_lanes[send_buffer][31:16] : buffer_lanes[send_buffer][15:0];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      lanes[32*s +: 32] = half_lanes[32*s +: 32] & {32{half_used[s]}};
    end
  end

  // Hold a waiting state beat
  logic         state_valid;
  logic         state_buffer;
  logic [5:0]   state_id;
  logic [5:0]   state_slot;
  logic [4:0]   state_lane;
  logic [255:0] state_descriptor;
  logic         state_clock;

  addax_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_make | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state_buffer <= make_buffer;
    state_id <= make_id;
    state_slot <= buffer_start_slot[make_buffer];
    state_lane <= buffer_start_lane[make_buffer];
    state_descriptor <= buffer_descriptor[make_buffer];
  end

  assign state_full = state_valid;

  // Sequence the beats
  // The buffer is freed as its last beat is loaded, since nothing reads it after that. A state beat goes once every
  // older wave has left, which holds when its buffer is the one being sent, and before its own wave's header.
  logic beat_valid;
  logic can_load;
  logic load_low;
  logic load_high;
  logic first_free;
  logic load_state;
  logic load_made;
  logic load_header;
  logic load_any;

  assign can_load = ~bist_active & (~beat_valid | wave_ready);
  assign load_low = can_load & beat_valid & (beat == BEAT_HEADER);
  assign load_high = can_load & beat_valid & (beat == BEAT_LOW);
  assign first_free = can_load & ~load_low & ~load_high;
  assign load_state = first_free & state_valid & (state_buffer == send_buffer);
  assign load_made = first_free & state_make & (make_buffer == send_buffer);
  assign load_header = first_free & ~load_state & buffer_ready[send_buffer];
  assign load_any = load_low | load_high | load_state | load_made | load_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= (state_valid & ~load_state) | (state_make & ~load_made);
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      buffer_free[x] = load_high & (send_buffer == 1'(x));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat <= BEAT_HEADER;
      send_buffer <= 1'b0;
    end else if (bist_active) begin
      beat_valid <= 1'b0;
    end else if (can_load) begin
      beat_valid <= load_any;
      if (load_low) begin
        beat <= BEAT_LOW;
      end else if (load_high) begin
        beat <= BEAT_HIGH;
        send_buffer <= ~send_buffer;
      end else if (load_state | load_made) begin
        beat <= BEAT_STATE;
      end else begin
        beat <= BEAT_HEADER;
      end
    end
  end

  // Load the output register behind its clock gate
  logic output_clock;

  addax_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_any | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // Reuse the header for a new state beat
  // A state beat made in this cycle leaves only from the open wave's own buffer, whose draw-start fields the header
  // already carries.
  logic [511:0] first_beat;

  always_comb begin
    first_beat = header;
    if (load_made) begin
      first_beat[203:0] = {198'd0, make_id};
      first_beat[511] = 1'b1;
    end
  end

  always_ff @(posedge output_clock) begin
    if (load_header | load_made) begin
      wave_data <= first_beat;
    end else if (load_state) begin
      wave_data <= state_beat(state_id, state_slot, state_lane, state_descriptor);
    end else begin
      wave_data <= lanes;
    end
  end

  // Hide the beat in the first cycle of reset and during BIST
  assign wave_valid = beat_valid & ~reset & ~bist_active;

  // Report the header transfer
  assign wave_sent = wave_valid & wave_ready & (beat == BEAT_HEADER);
  assign wave_sent_id = wave_data[5:0];

endmodule

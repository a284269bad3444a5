// Reuse window
module addax_reuse #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          group_take,
  input  logic [127:0]                  group_indices,
  input  logic [1:0]                    group_count,
  input  logic                          group_first,
  input  logic [1:0]                    open_tag,
  input  logic [1:0]                    close_point,
  input  logic [WINDOW_DEPTH-1:0]       window_near,
  input  logic [3:0]                    bank_write,
  input  logic [3:0][3:0]               bank_take,
  input  logic [3:0][4:0]               bank_lane,
  input  logic [3:0][1:0]               bank_wave,
  input  logic                          close_any,
  output logic [3:0]                    current_hit,
  output logic [3:0]                    previous_hit,
  output logic [3:0][4:0]               hit_lane,
  output logic [3:0]                    open_new,
  output logic [3:0][3:0]               open_source,
  output logic [3:0]                    next_new,
  output logic [3:0][3:0]               next_placed,
  output logic [3:0][3:0]               next_source
);

  // Keep the lowest set bit
  function automatic logic [3:0] lowest(input logic [3:0] bits);
    lowest = bits & ~(bits << 1) & ~(bits << 2) & ~(bits << 3);
  endfunction

  // Window entries
  logic [WINDOW_DEPTH-1:0]       entry_valid;
  logic [WINDOW_DEPTH-1:0][31:0] entry_index;
  logic [WINDOW_DEPTH-1:0][4:0]  entry_lane;
  logic [WINDOW_DEPTH-1:0][1:0]  entry_wave;

  // Split the group
  logic [3:0][31:0] index;
  logic [3:0]       index_valid;
  logic [3:0]       before_close;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      index[i] = group_indices[32*i +: 32];
      index_valid[i] = 2'(i) <= group_count;
      before_close[i] = 2'(i) <= close_point;
    end
  end

  // Classify entries by wave
  // A draw's first group finds no entry, since the window holds only entries of earlier draws then.
  logic [1:0]              previous_tag;
  logic [WINDOW_DEPTH-1:0] in_open;
  logic [WINDOW_DEPTH-1:0] in_previous;
  logic [WINDOW_DEPTH-1:0] live;
  logic [WINDOW_DEPTH-1:0] open_match;
  logic [WINDOW_DEPTH-1:0] previous_match;
  logic [WINDOW_DEPTH-1:0] any_match;
  logic [4:0][WINDOW_DEPTH-1:0] lane_column;

  assign previous_tag = open_tag - 2'd1;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      in_open[e] = entry_wave[e] == open_tag;
      in_previous[e] = entry_wave[e] == previous_tag;
      live[e] = entry_valid[e] & ~group_first;
      open_match[e] = live[e] & in_open[e];
      previous_match[e] = live[e] & in_previous[e];
      any_match[e] = open_match[e] | previous_match[e];
      for (int b = 0; b < 5; b++) begin
        lane_column[b][e] = entry_lane[e][b];
      end
    end
  end

  // Compare every index with every entry
  logic [3:0][WINDOW_DEPTH-1:0] index_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        index_equal[i][e] = entry_index[e] == index[i];
      end
    end
  end

  // Reduce window hits and their lanes
  // At most one valid entry holds an index, so the lanes are ORed.
  logic [3:0] any_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      current_hit[i] = |(index_equal[i] & open_match);
      previous_hit[i] = |(index_equal[i] & previous_match);
      any_hit[i] = |(index_equal[i] & any_match);
      for (int b = 0; b < 5; b++) begin
        hit_lane[i][b] = |(index_equal[i] & any_match & lane_column[b]);
      end
    end
  end

  // Compare indices with earlier neighbors
  logic [3:0][3:0] earlier_equal;

  always_comb begin
    earlier_equal = '0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        earlier_equal[i][j] = index[j] == index[i];
      end
    end
  end

  // Split neighbors at the close point
  logic [3:0][3:0] low_equal;
  logic [3:0][3:0] high_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_equal[i] = earlier_equal[i] & before_close;
      high_equal[i] = earlier_equal[i] & ~before_close;
    end
  end

  // Pick the first matching neighbor
  logic [3:0][3:0] first_equal;
  logic [3:0][3:0] first_low;
  logic [3:0][3:0] first_high;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_equal[i] = lowest(earlier_equal[i]);
      first_low[i] = lowest(low_equal[i]);
      first_high[i] = lowest(high_equal[i]);
    end
  end

  // Resolve against the open wave
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      open_source[i] = first_equal[i];
      open_new[i] = index_valid[i] & ~any_hit[i] & ~(|earlier_equal[i]);
    end
  end

  // Resolve against the next wave
  // Entries of the previous wave miss here, and earlier indices placed new in the open wave become previous-wave hits.
  logic [3:0] next_found;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_placed[i] = first_low[i] & {4{~any_hit[i] & ~before_close[i]}};
      next_source[i] = first_high[i];
      next_found[i] = current_hit[i] | (|high_equal[i]) | (~previous_hit[i] & (|low_equal[i]));
      next_new[i] = index_valid[i] & ~before_close[i] & ~next_found[i];
    end
  end

  // Select the written index of each bank
  logic [3:0][31:0] bank_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_index[b] = '0;
      for (int i = 0; i < 4; i++) begin
        bank_index[b] = bank_index[b] | (index[i] & {32{bank_take[b][i]}});
      end
    end
  end

  // Write entries behind their own clock gates
  // Entry e is always written from bank e mod 4, which needs a depth that is a multiple of four.
  logic [WINDOW_DEPTH-1:0] window_write;
  logic [WINDOW_DEPTH-1:0] entry_enable;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      window_write[e] = window_near[e] & bank_write[e % 4];
    end
  end

  assign entry_enable = window_write | {WINDOW_DEPTH{reset}};

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : gen_entry
    logic        entry_clock;
    logic [31:0] stored_index;
    logic [4:0]  stored_lane;
    logic [1:0]  stored_wave;

    addax_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_index <= bank_index[e % 4];
      stored_lane <= bank_lane[e % 4];
      stored_wave <= bank_wave[e % 4];
    end

    assign entry_index[e] = stored_index;
    assign entry_lane[e] = stored_lane;
    assign entry_wave[e] = stored_wave;
  end

  // Invalidate stale entries
  // A close keeps only the entries of the wave that closes. After a double close these are already two back, but they
  // match neither of the two live wave tags and fall at the next close, long before the tag wraps. A draw's first
  // group keeps only the entries that it writes itself.
  logic [WINDOW_DEPTH-1:0] valid_next;
  logic                    valid_clock;

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      if (window_write[e]) begin
        valid_next[e] = 1'b1;
      end else begin
        valid_next[e] = live[e] & ~(close_any & ~in_open[e]);
      end
    end
  end

  addax_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (group_take | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

endmodule

// Triangle records
module addax_triangles (
  input  logic             clk,
  input  logic             reset,

  input  logic             stage_valid,
  input  logic [3:0][4:0]  stage_lane,
  input  logic [3:0]       stage_select,
  input  logic [1:0]       stage_phase,
  input  logic [1:0]       stage_last,
  input  logic             stage_end,
  input  logic [5:0]       stage_slot,
  input  logic             stage_close_first,
  input  logic             stage_close_middle,
  input  logic             stage_close_second,
  input  logic [5:0]       stage_first_id,
  input  logic             stage_first_empty,
  input  logic [7:0]       stage_first_triangles,
  input  logic             stage_second_empty,
  input  logic [7:0]       stage_second_triangles,

  input  logic [10:0]      return_free_pointer,
  output logic             return_space,

  output logic             close0_valid,
  output logic [5:0]       close0_id,
  output logic [27:0]      close0_entry,
  output logic             close0_empty,
  output logic             close1_valid,
  output logic [5:0]       close1_id,
  output logic [27:0]      close1_entry,
  output logic             close1_empty,

  output logic             return_write0,
  output logic [9:0]       return_address0,
  output logic [63:0]      return_data0,
  output logic             return_write1,
  output logic [9:0]       return_address1,
  output logic [63:0]      return_data1
);

  // Record state
  logic [1:0][5:0] saved;
  logic            held_valid;
  logic [24:0]     held_record;
  logic [10:0]     word_pointer;
  logic [9:0]      wave_start;
  logic [6:0]      wave_words;

  // Join lane and select per vertex
  logic [3:0][5:0] vertex;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vertex[i] = {stage_select[i], stage_lane[i]};
    end
  end

  // Form the triangles that end in the group
  // Vertices of a triangle that began in an earlier group were resolved in the same wave, since closes fall only at
  // triangle ends.
  logic [1:0]  close_point;
  logic        first_triangle;
  logic        second_triangle;
  logic [17:0] first_vertices;
  logic [24:0] first_record;
  logic [24:0] second_record;
  logic        close_last;

  assign close_point = 2'd2 - stage_phase;
  assign first_triangle = stage_valid & (close_point <= stage_last);
  assign second_triangle = stage_valid & (stage_phase == 2'd2) & (stage_last == 2'd3);

  always_comb begin
    case (stage_phase)
      2'd1: first_vertices = {vertex[1], vertex[0], saved[0]};
      2'd2: first_vertices = {vertex[0], saved[1], saved[0]};
      default: first_vertices = {vertex[2], vertex[1], vertex[0]};
    endcase
  end

  assign first_record = {stage_end & (close_point == stage_last), stage_slot, first_vertices};
  assign second_record = {stage_end, stage_slot, vertex[3], vertex[2], vertex[1]};
  assign close_last = (stage_close_first & ~stage_close_middle) | stage_close_second;

  // Pair the first triangle with the held record
  logic        pair_first;
  logic        held_after_first;
  logic [24:0] record_after_first;

  assign pair_first = first_triangle & held_valid;
  assign held_after_first = first_triangle ^ held_valid;
  assign record_after_first = (first_triangle & ~held_valid) ? first_record : held_record;

  // Flush the half word at a middle close
  logic flush_middle;
  logic held_after_middle;

  assign flush_middle = stage_close_middle & held_after_first;
  assign held_after_middle = held_after_first & ~stage_close_middle;

  // Pair the second triangle
  logic        pair_second;
  logic        held_after_second;
  logic [24:0] record_after_second;

  assign pair_second = second_triangle & held_after_middle;
  assign held_after_second = second_triangle ^ held_after_middle;
  assign record_after_second = (second_triangle & ~held_after_middle) ? second_record : record_after_first;

  // Flush or mark an empty wave at the last close
  // A wave without a triangle, which only a partial last triangle leaves, still gets one word with no valid record.
  logic early_word;
  logic flush_last;
  logic wave_empty;
  logic empty_last;
  logic late_word;

  assign early_word = pair_first | flush_middle;
  assign flush_last = close_last & held_after_second;
  assign wave_empty = stage_close_middle | ((wave_words == 7'd0) & ~early_word);
  assign empty_last = close_last & ~held_after_second & ~pair_second & wave_empty;
  assign late_word = pair_second | flush_last | empty_last;

  // Build the words in address order
  logic [63:0] early_data;
  logic [63:0] late_data;
  logic [1:0]  emitted;

  always_comb begin
    if (pair_first) begin
      early_data = {6'd0, 1'b1, first_record, 6'd0, 1'b1, held_record};
    end else begin
      early_data = {32'd0, 6'd0, 1'b1, record_after_first};
    end
    if (pair_second) begin
      late_data = {6'd0, 1'b1, second_record, 6'd0, 1'b1, record_after_first};
    end else if (flush_last) begin
      late_data = {32'd0, 6'd0, 1'b1, record_after_second};
    end else begin
      late_data = '0;
    end
  end

  assign emitted = {1'b0, early_word} + {1'b0, late_word};

  // Size the closing waves
  // The first close is the middle one when there is one, else the close at the end.
  logic [9:0] middle_end;
  logic [6:0] middle_words;
  logic [9:0] last_start;
  logic [6:0] last_words;
  logic [9:0] first_start;
  logic [6:0] first_words;

  assign middle_end = word_pointer[9:0] + 10'(early_word);
  assign middle_words = wave_words + 7'(early_word);
  assign last_start = stage_close_middle ? middle_end : wave_start;
  assign last_words = stage_close_middle ? 7'(late_word) : wave_words + 7'(emitted);
  assign first_start = wave_start;
  assign first_words = stage_close_middle ? middle_words : last_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      close0_valid <= 1'b0;
      close1_valid <= 1'b0;
    end else begin
      close0_valid <= stage_close_first;
      close1_valid <= stage_close_second;
    end
    close0_id <= stage_first_id;
    close0_entry <= {3'd0, stage_first_triangles, first_words, first_start};
    close0_empty <= stage_first_empty;
    close1_id <= stage_first_id + 6'd1;
    close1_entry <= {3'd0, stage_second_triangles, last_words, last_start};
    close1_empty <= stage_second_empty;
  end

  // Write the packed words
  always_ff @(posedge clk) begin
    if (reset) begin
      return_write0 <= 1'b0;
      return_write1 <= 1'b0;
    end else begin
      return_write0 <= early_word | late_word;
      return_write1 <= early_word & late_word;
    end
    return_address0 <= word_pointer[9:0];
    return_address1 <= word_pointer[9:0] + 10'd1;
    return_data0 <= early_word ? early_data : late_data;
    return_data1 <= late_data;
  end

  // Keep partial triangles, the half word and the open wave's place
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      word_pointer <= '0;
      wave_start <= '0;
      wave_words <= '0;
    end else begin
      held_valid <= held_after_second & ~close_last;
      word_pointer <= word_pointer + 11'(emitted);
      if (close_last) begin
        wave_start <= word_pointer[9:0] + 10'(emitted);
        wave_words <= '0;
      end else if (stage_close_middle) begin
        wave_start <= middle_end;
        wave_words <= 7'(late_word);
      end else begin
        wave_words <= wave_words + 7'(emitted);
      end
    end
    held_record <= record_after_second;
    if (stage_valid & ~stage_end & (stage_phase == 2'd0)) begin
      saved[0] <= vertex[3];
    end
    if (stage_valid & ~stage_end & (stage_phase == 2'd1)) begin
      saved <= {vertex[3], vertex[2]};
    end
  end

  // Check return-map space for the groups in flight
  // The flag reaches the loop two groups after the word pointer, and each group writes at most two words.
  logic [10:0] used;

  assign used = word_pointer - return_free_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_space <= 1'b0;
    end else begin
      return_space <= used <= 11'd1018;
    end
  end

endmodule

// Retire unit
module addax_retire (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bist_active,
  input  logic         done_valid,
  input  logic [5:0]   done_wave,
  output logic         done_error,
  input  logic         close0_valid,
  input  logic [5:0]   close0_id,
  input  logic [27:0]  close0_entry,
  input  logic         close0_empty,
  input  logic         close1_valid,
  input  logic [5:0]   close1_id,
  input  logic [27:0]  close1_entry,
  input  logic         close1_empty,
  input  logic         wave_sent,
  input  logic [5:0]   wave_sent_id,
  output logic         ids_available,
  output logic [10:0]  return_free_pointer,
  output logic         return_read,
  output logic [9:0]   return_read_address,
  input  logic         return_read_granted,
  input  logic [63:0]  return_read_data,
  output logic         tri_valid,
  output logic [127:0] tri_data,
  input  logic         tri_ready,
  input  logic [13:0]  bist_bus,
  output logic         bist_mismatch
);

  // Completion reports
  logic        report_valid;
  logic [5:0]  report_wave;
  logic        sent_previous;
  logic [5:0]  sent_previous_id;
  logic        report_legal;
  logic        report_accepted;
  logic [63:0] outstanding;
  logic [63:0] done;
  logic [63:0] sent_mask;
  logic [63:0] report_mask;
  logic [63:0] write_mask;

  // Wave table
  logic        deferred_valid;
  logic [5:0]  deferred_id;
  logic [27:0] deferred_entry;
  logic        deferred_empty;
  logic        table_write;
  logic [5:0]  table_write_id;
  logic [27:0] table_write_entry;
  logic        table_write_empty;
  logic [5:0]  table_address;
  logic [27:0] table_data;
  logic [10:0] unused_table_bits;
  logic [5:0]  fetch_id;
  logic [6:0]  written_ahead;
  logic        fetch;
  logic        table_pending;

  // Next wave entry
  logic        entry_valid;
  logic [9:0]  entry_start;
  logic [6:0]  entry_count;
  logic        next_available;
  logic [9:0]  next_start;
  logic [6:0]  next_count;
  logic [5:0]  next_id;

  // Word reader
  logic        reader_active;
  logic [9:0]  reader_address;
  logic [6:0]  reader_left;
  logic [5:0]  reader_id;
  logic        reader_last;
  logic        reader_done;
  logic        reader_load;
  logic        credit;
  logic        pending_valid;
  logic [5:0]  pending_id;
  logic        pending_last;
  logic [51:0] arriving_records;
  logic [11:0] unused_word_bits;

  // Triangle output
  logic        output_clk;
  logic        output_enable;
  logic        output_valid;
  logic [63:0] output_beat;
  logic        output_last;
  logic        output_free;
  logic [51:0] skid_records [2];
  logic [5:0]  skid_id [2];
  logic        skid_last [2];
  logic [51:0] next_records;
  logic [5:0]  next_wave;
  logic        next_last;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        skid_read_pointer;
  logic        skid_write_pointer;
  logic        skid_push;
  logic        skid_pop;
  logic        retired;

  // Wave ids
  logic [6:0]  ids_held;
  logic [6:0]  ids_held_next;
  logic        id_freed;

  // Register reports and sends at the port
  always_ff @(posedge clk) begin
    report_valid <= done_valid & ~reset & ~bist_active;
    report_wave <= done_wave;
    sent_previous <= wave_sent;
    sent_previous_id <= wave_sent_id;
  end

  // Check that the reported wave was sent in an earlier cycle
  // Mask a send from the report's own cycle, because its outstanding flag is already set here.
  assign report_legal = outstanding[report_wave] & ~(sent_previous & (sent_previous_id == report_wave));
  assign report_accepted = report_valid & report_legal;

  // Flag a report that is not accepted
  always_ff @(posedge clk) begin
    done_error <= ~reset & report_valid & ~report_legal;
  end

  // Decode flag updates
  always_comb begin
    for (int wave = 0; wave < 64; wave++) begin
      sent_mask[wave] = wave_sent & (wave_sent_id == 6'(wave));
      report_mask[wave] = report_accepted & (report_wave == 6'(wave));
      write_mask[wave] = table_write & (table_write_id == 6'(wave));
    end
  end

  // Update outstanding and done flags
  // A done flag stays set after its entry is fetched and is cleared when its id is closed again.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      done <= '0;
    end else begin
      outstanding <= (outstanding & ~report_mask) | sent_mask;
      for (int wave = 0; wave < 64; wave++) begin
        if (write_mask[wave]) begin
          done[wave] <= table_write_empty;
        end else if (report_mask[wave]) begin
          done[wave] <= 1'b1;
        end
      end
    end
  end

  // Defer the second close of a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= close1_valid;
    end
    deferred_id <= close1_id;
    deferred_entry <= close1_entry;
    deferred_empty <= close1_empty;
  end

  // Write closes ahead of the entry fetch
  assign table_write = close0_valid | deferred_valid;
  assign table_write_id = close0_valid ? close0_id : deferred_id;
  assign table_write_entry = close0_valid ? close0_entry : deferred_entry;
  assign table_write_empty = close0_valid ? close0_empty : deferred_empty;

  // Fetch the oldest entry once it is written and its wave is done
  // Require a written entry as well, because the done flag of an id not yet closed again still belongs to its previous wave.
  assign fetch = ~bist_active & ~table_write & (written_ahead != 7'd0) & done[fetch_id] & ~table_pending & ~entry_valid;
  assign table_address = table_write ? table_write_id : fetch_id;

  addax_sram_64x28 u_wave_table (
    .clk           (clk),
    .ce            (table_write | fetch),
    .we            (table_write),
    .addr          (table_address),
    .wd            (table_write_entry),
    .rd            (table_data),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch)
  );

  // Triangle count and spare bits are not needed to retire
  assign unused_table_bits = table_data[27:17];

  // Count written entries ahead of the fetch pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_id <= '0;
      written_ahead <= '0;
      table_pending <= 1'b0;
    end else begin
      fetch_id <= fetch_id + 6'(fetch);
      written_ahead <= written_ahead + 7'(table_write) - 7'(fetch);
      table_pending <= fetch;
    end
  end

  // Select the next entry, straight from the table or held
  assign next_available = entry_valid | table_pending;
  assign next_start = entry_valid ? entry_start : table_data[9:0];
  assign next_count = entry_valid ? entry_count : table_data[16:10];

  // Name the fetched wave by the fetch pointer
  // No fetch is issued while an entry waits, so the waiting entry is always the wave before the pointer.
  assign next_id = fetch_id - 6'd1;

  // Issue word reads while the output has room
  assign credit = (3'(output_valid) + 3'(skid_count) + 3'(pending_valid)) < 3'd3;
  assign return_read = reader_active & credit & ~bist_active;
  assign return_read_address = reader_address;
  assign reader_last = reader_left == 7'd1;
  assign reader_done = return_read_granted & reader_last;
  assign reader_load = next_available & (~reader_active | reader_done);

  // Hold a fetched entry until the reader takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= next_available & ~reader_load;
    end
    if (table_pending) begin
      entry_start <= table_data[9:0];
      entry_count <= table_data[16:10];
    end
  end

  // Step through the words of the current wave
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
    end else if (reader_load) begin
      reader_active <= 1'b1;
    end else if (reader_done) begin
      reader_active <= 1'b0;
    end
    if (reader_load) begin
      reader_address <= next_start;
      reader_left <= next_count;
      reader_id <= next_id;
    end else if (return_read_granted) begin
      reader_address <= reader_address + 10'd1;
      reader_left <= reader_left - 7'd1;
    end
  end

  // Free each word once it is read
  always_ff @(posedge clk) begin
    if (reset) begin
      return_free_pointer <= '0;
    end else if (return_read_granted) begin
      return_free_pointer <= return_free_pointer + 11'd1;
    end
  end

  // Track the read whose data arrives next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= return_read_granted;
    end
    pending_id <= reader_id;
    pending_last <= reader_last;
  end

  // Keep the two records with their valid bits
  assign arriving_records = {return_read_data[57:32], return_read_data[25:0]};
  assign unused_word_bits = {return_read_data[63:58], return_read_data[31:26]};

  // Gate the output registers while nothing is held or arriving
  assign skid_empty = skid_count == 2'd0;
  assign output_enable = reset | output_valid | ~skid_empty | pending_valid;

  addax_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Load the output register first, the skid buffer behind it
  assign output_free = ~output_valid | tri_ready;
  assign skid_pop = output_free & ~skid_empty;
  assign skid_push = pending_valid & ~(output_free & skid_empty);
  assign next_records = skid_empty ? arriving_records : skid_records[skid_read_pointer];
  assign next_wave = skid_empty ? pending_id : skid_id[skid_read_pointer];
  assign next_last = skid_empty ? pending_last : skid_last[skid_read_pointer];

  // Zero each invalid triangle as it enters the output register
  always_ff @(posedge output_clk) begin
    if (reset | bist_active) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= ~skid_empty | pending_valid;
    end
    if (output_free) begin
      output_beat[25:0] <= next_records[25] ? next_records[25:0] : 26'd0;
      output_beat[31:26] <= next_records[25] ? next_wave : 6'd0;
      output_beat[57:32] <= next_records[51] ? next_records[51:26] : 26'd0;
      output_beat[63:58] <= next_records[51] ? next_wave : 6'd0;
      output_last <= next_last;
    end
  end

  // Hold words that the output register cannot take
  always_ff @(posedge output_clk) begin
    if (reset | bist_active) begin
      skid_count <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
      skid_write_pointer <= skid_write_pointer ^ skid_push;
    end
    if (skid_push) begin
      skid_records[skid_write_pointer] <= arriving_records;
      skid_id[skid_write_pointer] <= pending_id;
      skid_last[skid_write_pointer] <= pending_last;
    end
  end

  // Hide the output in the first cycle of reset and during BIST
  assign tri_valid = output_valid & ~reset & ~bist_active;

  // Place the two triangles in their halves of the beat
  assign tri_data = {32'd0, output_beat[63:32], 32'd0, output_beat[31:0]};

  // Note a wave whose last word was accepted
  always_ff @(posedge clk) begin
    retired <= ~reset & output_valid & tri_ready & output_last;
  end

  // Free the id of the wave before each retired wave
  // Id 63 counts as held after reset, so that at most 63 waves are ever in flight.
  // Closes reach this count two cycles after the loop decides them, so up to four can be unseen: stop above 60 held.
  assign id_freed = retired;
  assign ids_held_next = ids_held + 7'(close0_valid) + 7'(close1_valid) - 7'(id_freed);

  always_ff @(posedge clk) begin
    if (reset) begin
      ids_held <= 7'd1;
      ids_available <= 1'b1;
    end else begin
      ids_held <= ids_held_next;
      ids_available <= (ids_held_next <= 7'd60);
    end
  end

endmodule

// Addax-VWP pending-batch buffer
module addax_pending (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_indices,
  input  logic [5:0]   push_slot,
  input  logic [1:0]   push_count,
  input  logic         push_end,
  input  logic         push_first,
  output logic         pending_space,
  output logic         record_space,
  output logic         groups_ahead,

  input  logic [5:0]   query_slot,
  output logic         query_ended,

  output logic [5:0]   head_slot,
  input  logic         head_loaded,
  output logic         desc_read,
  output logic [5:0]   desc_read_slot,
  input  logic [255:0] desc_read_data,
  output logic         release_slot,
  output logic [5:0]   release_slot_id,

  output logic         group_valid,
  input  logic         group_take,
  output logic [127:0] group_indices,
  output logic [127:0] group_vertices,
  output logic [1:0]   group_count,
  output logic [5:0]   group_slot,
  output logic         group_first,
  output logic         group_end,
  output logic [255:0] group_descriptor,
  output logic         group_next_present,
  output logic [5:0]   group_next_slot,
  input  logic         next_loaded,

  input  logic [13:0]  bist_bus,
  output logic [3:0]   bist_mismatch
);

  // Buffer pointers
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] occupancy;
  logic       read_wanted;
  logic       same_pair;
  logic       read;

  // Compute both outcomes of a push ahead, because push arrives late from the link
  logic [9:0] occupancy_idle;
  logic [9:0] occupancy_pushed;

  assign same_pair = write_pointer[0] == read_pointer[0];
  assign occupancy_idle = occupancy - {9'd0, read_wanted};
  assign occupancy_pushed = occupancy + 10'd1 - {9'd0, read_wanted & ~same_pair};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      pending_space <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      occupancy <= push ? occupancy_pushed : occupancy_idle;
      pending_space <= push ? (occupancy_pushed != 10'd512) : (occupancy_idle != 10'd512);
    end
  end

  // Steer the write and the head read to their bank pairs
  logic [1:0] pair_write;
  logic [1:0] pair_enable;
  logic [7:0] pair_address [2];

  // Enable a pair for a wanted read even when the write takes it, which keeps
  // the conflict check off the enable path
  for (genvar p = 0; p < 2; p++) begin : gen_pair
    assign pair_write[p] = push & (write_pointer[0] == p[0]);
    assign pair_enable[p] = pair_write[p] | (read_wanted & (read_pointer[0] == p[0]));
    assign pair_address[p] = pair_write[p] ? write_pointer[8:1] : read_pointer[8:1];
  end

  logic [63:0] bank_data [4];

  addax_sram_256x64 u_pending_bank0 (
    .clk           (clk),
    .ce            (pair_enable[0]),
    .we            (pair_write[0]),
    .addr          (pair_address[0]),
    .wd            (push_indices[63:0]),
    .rd            (bank_data[0]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[0])
  );

  addax_sram_256x64 u_pending_bank1 (
    .clk           (clk),
    .ce            (pair_enable[0]),
    .we            (pair_write[0]),
    .addr          (pair_address[0]),
    .wd            (push_indices[127:64]),
    .rd            (bank_data[1]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[1])
  );

  addax_sram_256x64 u_pending_bank2 (
    .clk           (clk),
    .ce            (pair_enable[1]),
    .we            (pair_write[1]),
    .addr          (pair_address[1]),
    .wd            (push_indices[63:0]),
    .rd            (bank_data[2]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[2])
  );

  addax_sram_256x64 u_pending_bank3 (
    .clk           (clk),
    .ce            (pair_enable[1]),
    .we            (pair_write[1]),
    .addr          (pair_address[1]),
    .wd            (push_indices[127:64]),
    .rd            (bank_data[3]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[3])
  );

  // Draw run records
  logic [63:0] record_valid;
  logic [63:0] record_ended;
  logic [63:0][5:0] record_slot;
  logic [63:0][8:0] record_last;
  logic [63:0][1:0] record_count;
  logic [5:0]  record_write;
  logic [5:0]  record_read;
  logic [5:0]  open_record;
  logic [5:0]  open_slot;
  logic [6:0]  record_total;
  logic [5:0]  record_target;
  logic [5:0]  draw_slot;
  logic        head_last;
  logic        release_record;

  assign record_target = push_first ? record_write : open_record;
  assign draw_slot = push_first ? push_slot : open_slot;
  assign release_record = read & head_last;

  // Count the records for every outcome of a push
  // A push that continues a draw can still take the head's bank pair and so
  // hold back the release of the head's record.
  logic       opening;
  logic [6:0] record_total_idle;
  logic [6:0] record_total_pushed;
  logic [6:0] record_total_opened;
  logic [6:0] record_total_next;
  logic       space_idle;
  logic       space_pushed;
  logic       space_opened;

  assign opening = push & push_first;
  assign record_total_idle = record_total - {6'd0, read_wanted & head_last};
  assign record_total_pushed = record_total - {6'd0, read_wanted & head_last & ~same_pair};
  assign record_total_opened = record_total + 7'd1 - {6'd0, read_wanted & head_last & ~same_pair};
  assign record_total_next = push ? (push_first ? record_total_opened : record_total_pushed) : record_total_idle;
  assign space_idle = record_total_idle != 7'd64;
  assign space_pushed = record_total_pushed != 7'd64;
  assign space_opened = record_total_opened != 7'd64;

  // Rewrite the open draw's record at each of its groups. Each record has its
  // own clock gate in place of a hold multiplexer on every one of its flops.
  // The loop variable is declared apart because Icarus rejects an inline one
  // in port connections.
  genvar r;

  for (r = 0; r < 64; r++) begin : gen_record
    logic       record_clock;
    logic [5:0] slot;
    logic [8:0] last;
    logic [1:0] count;
    logic       ended;

    addax_clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((push & (record_target == r)) | reset),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      slot <= draw_slot;
      last <= write_pointer;
      count <= push_count;
      ended <= push_end;
    end

    assign record_slot[r] = slot;
    assign record_last[r] = last;
    assign record_count[r] = count;
    assign record_ended[r] = ended;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        if (opening & (record_write == k[5:0])) begin
          record_valid[k] <= 1'b1;
        end else if (release_record & (record_read == k[5:0])) begin
          record_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= '0;
      record_read <= '0;
      open_record <= '0;
      open_slot <= '0;
      record_total <= '0;
      record_space <= 1'b1;
    end else begin
      if (opening) begin
        record_write <= record_write + 6'd1;
        open_record <= record_write;
        open_slot <= push_slot;
      end
      if (release_record) begin
        record_read <= record_read + 6'd1;
      end
      record_total <= record_total_next;
      record_space <= push ? (push_first ? space_opened : space_pushed) : space_idle;
    end
  end

  // Find an ended draw on the queried slot
  logic [63:0] ended_match;

  for (r = 0; r < 64; r++) begin : gen_query
    assign ended_match[r] = record_valid[r] & record_ended[r] & (record_slot[r] == query_slot);
  end

  assign query_ended = |ended_match;

  // Head of the buffer
  logic       head_started;
  logic [1:0] starts_in_stage;
  logic       start_taken;
  logic       start_room;
  logic       stage_room;
  logic       conflict;
  logic       read_start;
  logic [1:0] head_count;

  assign head_slot = record_slot[record_read];
  assign head_last = record_ended[record_read] & (record_last[record_read] == read_pointer);
  assign head_count = head_last ? record_count[record_read] : 2'd3;

  // Start a draw while at most one other draw start is between its read and the
  // loop, or two with one of them taken in this cycle, because two descriptor
  // registers serve the read stage.
  assign start_taken = group_valid & group_take & group_first;
  assign start_room = ~starts_in_stage[1] | start_taken;
  assign read_wanted = (occupancy != 10'd0) & stage_room & (head_started | (head_loaded & start_room));

  // Let the write win a bank pair, so the head read waits a cycle
  assign conflict = push & same_pair;
  assign read = read_wanted & ~conflict;
  assign read_start = read & ~head_started;

  // Read the descriptor even when the write takes the head's bank pair, which
  // keeps the link off the descriptor store's enable. The start then repeats
  // its descriptor read in the next cycle.
  assign desc_read = read_wanted & ~head_started;
  assign desc_read_slot = head_slot;
  assign release_slot = release_record;
  assign release_slot_id = head_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_started <= 1'b0;
    end else if (release_record) begin
      head_started <= 1'b0;
    end else if (read_start) begin
      head_started <= 1'b1;
    end
  end

  // Group entry of the read stage
  typedef struct packed {
    logic [127:0] indices;
    logic [31:0]  base;
    logic [1:0]   count;
    logic [5:0]   slot;
    logic         first;
    logic         last;
  } stage_entry;

  // Reads in flight
  logic       flight_valid;
  logic       flight_pair;
  logic [1:0] flight_count;
  logic [5:0] flight_slot;
  logic       flight_first;
  logic       flight_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      flight_pair <= read_pointer[0];
      flight_count <= head_count;
      flight_slot <= head_slot;
      flight_first <= read_start;
      flight_last <= head_last;
    end
  end

  // Keep each draw's descriptor from its read until its first group is taken,
  // in the order of the draw starts. The latest descriptor also gives the base
  // vertex of the draw's later groups.
  logic [1:0][255:0] descriptor_entry;
  logic              descriptor_write;
  logic              descriptor_read;

  for (genvar d = 0; d < 2; d++) begin : gen_descriptor
    logic         descriptor_clock;
    logic [255:0] stored_descriptor;

    addax_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      ((flight_valid & flight_first & (descriptor_write == d[0])) | reset),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      stored_descriptor <= desc_read_data;
    end

    assign descriptor_entry[d] = stored_descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write <= 1'b0;
      descriptor_read <= 1'b0;
      starts_in_stage <= '0;
    end else begin
      if (flight_valid & flight_first) begin
        descriptor_write <= ~descriptor_write;
      end
      if (start_taken) begin
        descriptor_read <= ~descriptor_read;
      end
      starts_in_stage <= starts_in_stage + {1'b0, read_start} - {1'b0, start_taken};
    end
  end

  assign group_descriptor = descriptor_entry[descriptor_read];

  // Select the arriving group and its base vertex
  stage_entry arrival;

  assign arrival.indices = flight_pair ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};
  assign arrival.base = flight_first ? desc_read_data[31:0] : descriptor_entry[~descriptor_write][31:0];
  assign arrival.count = flight_count;
  assign arrival.slot = flight_slot;
  assign arrival.first = flight_first;
  assign arrival.last = flight_last;

  // Read-data skid buffer
  stage_entry skid_front;
  stage_entry skid_back;
  logic [1:0] skid_fill;
  logic       take;
  logic       output_free;
  logic       from_skid;
  logic       skid_pop;
  logic       skid_append;
  logic       skid_load_front;
  logic       skid_load_back;
  logic       skid_front_clock;
  logic       skid_back_clock;

  assign take = group_valid & group_take;
  assign output_free = ~group_valid | take;
  assign from_skid = skid_fill != 2'd0;
  assign skid_pop = output_free & from_skid;
  assign skid_append = flight_valid & ~(output_free & ~from_skid);
  assign skid_load_front = ((skid_fill == 2'd0) & skid_append) | skid_pop;
  assign skid_load_back = skid_append & (skid_fill == 2'd1) & ~skid_pop;

  addax_clock_gate u_skid_front_gate (
    .clk         (clk),
    .enable      (skid_load_front | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_front_clock)
  );

  addax_clock_gate u_skid_back_gate (
    .clk         (clk),
    .enable      (skid_load_back | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_back_clock)
  );

  // Move the back entry forward or take the arriving group
  always_ff @(posedge skid_front_clock) begin
    skid_front <= (skid_fill == 2'd2) ? skid_back : arrival;
  end

  always_ff @(posedge skid_back_clock) begin
    skid_back <= arrival;
  end

  // Count the groups behind the head so that a read always finds room
  logic [1:0] stage_used;

  assign stage_used = {1'b0, group_valid} + {1'b0, flight_valid} + skid_fill;
  assign stage_room = stage_used != 2'd3;

  // Flag groups on their way to the loop: a readable head, or two in the read stage
  assign groups_ahead = ((occupancy != 10'd0) & (head_started | head_loaded)) | (stage_used > 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_fill <= '0;
      group_valid <= 1'b0;
    end else begin
      skid_fill <= skid_fill + {1'b0, skid_append} - {1'b0, skid_pop};
      group_valid <= ~output_free | from_skid | flight_valid;
    end
  end

  // Add the base vertex ahead of the output register
  stage_entry   source;
  logic [127:0] source_vertices;

  assign source = from_skid ? skid_front : arrival;

  for (genvar i = 0; i < 4; i++) begin : gen_vertex
    assign source_vertices[32*i +: 32] = source.indices[32*i +: 32] + source.base;
  end

  // Output register
  logic output_load;
  logic output_clock;

  assign output_load = output_free & (from_skid | flight_valid);

  addax_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    group_indices <= source.indices;
    group_vertices <= source_vertices;
  end

  always_ff @(posedge output_clock) begin
    if (reset) begin
      group_count <= '0;
      group_slot <= '0;
      group_first <= 1'b0;
      group_end <= 1'b0;
    end else begin
      group_count <= source.count;
      group_slot <= source.slot;
      group_first <= source.first;
      group_end <= source.last;
    end
  end

  // Find the next group of the coming cycle
  // It is the read-stage group behind the one that the output register loads, else the head of the buffer, else a
  // group pushed into the empty buffer. A head read in this cycle stays next, as it only moves into the read in
  // flight.
  logic [1:0] stage_behind;
  logic       behind_front;
  logic       behind_back;
  logic       behind_flight;
  logic       behind_head;
  logic       behind_push;
  logic       head_readable;

  assign stage_behind = skid_fill + {1'b0, flight_valid} - {1'b0, output_load};
  assign behind_front = (stage_behind != 2'd0) & ~output_load & from_skid;
  assign behind_back = (stage_behind != 2'd0) & output_load & (skid_fill == 2'd2);
  assign behind_flight = (stage_behind != 2'd0) & ~behind_front & ~behind_back;
  assign behind_head = (stage_behind == 2'd0) & (occupancy != 10'd0);
  assign behind_push = (stage_behind == 2'd0) & (occupancy == 10'd0) & push;
  assign head_readable = head_started | head_loaded;

  // Register the next group's presence
  // A next group whose draw waits for its descriptor counts once its slot is loaded, which is looked up in the
  // cycle of use, so a descriptor written in this cycle is not missed.
  logic       next_present;
  logic       next_waiting;
  logic [5:0] next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_present <= 1'b0;
      next_waiting <= 1'b0;
    end else begin
      next_present <= (stage_behind != 2'd0) | (behind_head & head_readable) | (behind_push & ~push_first);
      next_waiting <= (behind_head & ~head_readable) | (behind_push & push_first);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot <= '0;
    end else if (behind_front) begin
      next_slot <= skid_front.slot;
    end else if (behind_back) begin
      next_slot <= skid_back.slot;
    end else if (behind_flight) begin
      next_slot <= flight_slot;
    end else if (behind_head) begin
      next_slot <= head_slot;
    end else begin
      next_slot <= draw_slot;
    end
  end

  assign group_next_present = next_present | (next_waiting & next_loaded);
  assign group_next_slot = next_slot;

endmodule

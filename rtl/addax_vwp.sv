// Addax-VWP top level
module addax_vwp #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         idx_valid,
  input  logic [159:0] idx_data,
  output logic         idx_ready,

  input  logic         done_valid,
  input  logic [5:0]   done_wave,

  output logic         wave_valid,
  output logic [511:0] wave_data,
  input  logic         wave_ready,

  output logic         tri_valid,
  output logic [127:0] tri_data,
  input  logic         tri_ready,

  output logic         bist_done,
  output logic         bist_fail,
  output logic         irq_error
);

  logic core_clk;
  logic reset;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clock selection and reset
  addax_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  addax_reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Memory BIST bus
  logic        bist_active;
  logic [13:0] bist_bus;
  logic [3:0]  pending_mismatch;
  logic [3:0]  return_mismatch;
  logic        descriptor_mismatch;
  logic        wave_table_mismatch;

  addax_mbist u_mbist (
    .clk                 (core_clk),
    .reset               (reset),
    .bist_en             (bist_en),
    .bist_active         (bist_active),
    .bist_bus            (bist_bus),
    .pending_mismatch    (pending_mismatch),
    .return_mismatch     (return_mismatch),
    .descriptor_mismatch (descriptor_mismatch),
    .wave_table_mismatch (wave_table_mismatch),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // Input stage to pending-batch buffer and descriptor store
  logic         push;
  logic [127:0] push_indices;
  logic [5:0]   push_slot;
  logic [1:0]   push_count;
  logic         push_end;
  logic         push_first;
  logic         pending_space;
  logic         record_space;
  logic         groups_ahead;
  logic [5:0]   query_slot;
  logic         query_ended;
  logic         query_loaded;
  logic         desc_write;
  logic [5:0]   desc_write_slot;
  logic [255:0] desc_write_data;
  logic         desc_port_busy;
  logic [7:0]   tri_cap;
  logic         done_error;
  logic         index_hold;

  addax_input u_input (
    .clk             (core_clk),
    .reset           (reset),
    .bist_active     (bist_active),
    .idx_valid       (idx_valid),
    .idx_data        (idx_data),
    .idx_ready       (idx_ready),
    .push            (push),
    .push_indices    (push_indices),
    .push_slot       (push_slot),
    .push_count      (push_count),
    .push_end        (push_end),
    .push_first      (push_first),
    .pending_space   (pending_space),
    .record_space    (record_space),
    .query_slot      (query_slot),
    .query_ended     (query_ended),
    .query_loaded    (query_loaded),
    .desc_write      (desc_write),
    .desc_write_slot (desc_write_slot),
    .desc_write_data (desc_write_data),
    .desc_port_busy  (desc_port_busy),
    .index_hold      (index_hold),
    .tri_cap         (tri_cap),
    .done_error      (done_error),
    .irq_error       (irq_error)
  );

  // Pending-batch buffer to descriptor store and loop
  logic [5:0]   head_slot;
  logic         head_loaded;
  logic         desc_read;
  logic [5:0]   desc_read_slot;
  logic [255:0] desc_read_data;
  logic         release_slot;
  logic [5:0]   release_slot_id;

  logic         group_valid;
  logic         group_take;
  logic [127:0] group_indices;
  logic [127:0] group_vertices;
  logic [1:0]   group_count;
  logic [5:0]   group_slot;
  logic         group_first;
  logic         group_end;
  logic [255:0] group_descriptor;
  logic         group_next_present;
  logic [5:0]   group_next_slot;
  logic         next_loaded;

  addax_pending u_pending (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .push               (push),
    .push_indices       (push_indices),
    .push_slot          (push_slot),
    .push_count         (push_count),
    .push_end           (push_end),
    .push_first         (push_first),
    .pending_space      (pending_space),
    .record_space       (record_space),
    .groups_ahead       (groups_ahead),
    .query_slot         (query_slot),
    .query_ended        (query_ended),
    .head_slot          (head_slot),
    .head_loaded        (head_loaded),
    .desc_read          (desc_read),
    .desc_read_slot     (desc_read_slot),
    .desc_read_data     (desc_read_data),
    .release_slot       (release_slot),
    .release_slot_id    (release_slot_id),
    .group_valid        (group_valid),
    .group_take         (group_take),
    .group_indices      (group_indices),
    .group_vertices     (group_vertices),
    .group_count        (group_count),
    .group_slot         (group_slot),
    .group_first        (group_first),
    .group_end          (group_end),
    .group_descriptor   (group_descriptor),
    .group_next_present (group_next_present),
    .group_next_slot    (group_next_slot),
    .next_loaded        (next_loaded),
    .bist_bus           (bist_bus),
    .bist_mismatch      (pending_mismatch)
  );

  addax_descriptors u_descriptors (
    .clk             (core_clk),
    .reset           (reset),
    .desc_write      (desc_write),
    .desc_write_slot (desc_write_slot),
    .desc_write_data (desc_write_data),
    .desc_port_busy  (desc_port_busy),
    .query_slot      (query_slot),
    .query_loaded    (query_loaded),
    .head_slot       (head_slot),
    .head_loaded     (head_loaded),
    .next_slot       (group_next_slot),
    .next_loaded     (next_loaded),
    .desc_read       (desc_read),
    .desc_read_slot  (desc_read_slot),
    .desc_read_data  (desc_read_data),
    .release_slot    (release_slot),
    .release_slot_id (release_slot_id),
    .bist_bus        (bist_bus),
    .bist_mismatch   (descriptor_mismatch)
  );

  // Reuse loop, allocator and wave output
  logic         close0_valid;
  logic [5:0]   close0_id;
  logic [27:0]  close0_entry;
  logic         close0_empty;
  logic         close1_valid;
  logic [5:0]   close1_id;
  logic [27:0]  close1_entry;
  logic         close1_empty;
  logic         ids_available;
  logic [10:0]  return_free_pointer;
  logic         wave_sent;
  logic [5:0]   wave_sent_id;
  logic         return_write0;
  logic [9:0]   return_address0;
  logic [63:0]  return_data0;
  logic         return_write1;
  logic [9:0]   return_address1;
  logic [63:0]  return_data1;

  logic                          return_space;
  logic [1:0]                    open_tag;
  logic [1:0]                    close_point;
  logic [WINDOW_DEPTH-1:0]       window_near;
  logic [3:0]                    bank_write;
  logic [3:0][3:0]               bank_take;
  logic [3:0][4:0]               bank_lane;
  logic [3:0][1:0]               bank_wave;
  logic                          close_any;
  logic [3:0]                    current_hit;
  logic [3:0]                    previous_hit;
  logic [3:0][4:0]               hit_lane;
  logic [3:0]                    open_new;
  logic [3:0][3:0]               open_source;
  logic [3:0]                    next_new;
  logic [3:0][3:0]               next_placed;
  logic [3:0][3:0]               next_source;

  addax_reuse #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reuse (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .group_take    (group_take),
    .group_indices (group_indices),
    .group_count   (group_count),
    .group_first   (group_first),
    .open_tag      (open_tag),
    .close_point   (close_point),
    .window_near   (window_near),
    .bank_write    (bank_write),
    .bank_take     (bank_take),
    .bank_lane     (bank_lane),
    .bank_wave     (bank_wave),
    .close_any     (close_any),
    .current_hit   (current_hit),
    .previous_hit  (previous_hit),
    .hit_lane      (hit_lane),
    .open_new      (open_new),
    .open_source   (open_source),
    .next_new      (next_new),
    .next_placed   (next_placed),
    .next_source   (next_source)
  );

  logic                          stage_valid;
  logic [3:0][4:0]               stage_lane;
  logic [3:0]                    stage_select;
  logic [1:0]                    stage_phase;
  logic [1:0]                    stage_last;
  logic                          stage_end;
  logic [5:0]                    stage_slot;
  logic                          stage_close_first;
  logic                          stage_close_middle;
  logic                          stage_close_second;
  logic [5:0]                    stage_first_id;
  logic                          stage_first_empty;
  logic [7:0]                    stage_first_triangles;
  logic                          stage_second_empty;
  logic [7:0]                    stage_second_triangles;
  logic                          stage_open_buffer;
  logic [4:0]                    stage_lane_count;
  logic [1:0]                    buffer_ready;
  logic [1:0][5:0]               buffer_id;
  logic [1:0][5:0]               buffer_lane_count;
  logic [1:0]                    buffer_start_valid;
  logic [1:0][5:0]               buffer_start_slot;
  logic [1:0][4:0]               buffer_start_lane;
  logic [1:0][255:0]             buffer_descriptor;
  logic [1:0][31:0][31:0]        buffer_lanes;
  logic [1:0][31:0][5:0]         buffer_lane_slots;
  logic [1:0]                    buffer_free;
  logic                          state_make;
  logic                          make_buffer;
  logic [5:0]                    make_id;
  logic                          state_full;

  addax_allocator #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_allocator (
    .clk                    (core_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .bist_active            (bist_active),
    .tri_cap                (tri_cap),
    .group_valid            (group_valid),
    .group_take             (group_take),
    .group_vertices         (group_vertices),
    .group_count            (group_count),
    .group_slot             (group_slot),
    .group_first            (group_first),
    .group_end              (group_end),
    .group_descriptor       (group_descriptor),
    .group_next_present     (group_next_present),
    .group_next_slot        (group_next_slot),
    .ids_available          (ids_available),
    .return_space           (return_space),
    .open_tag               (open_tag),
    .close_point            (close_point),
    .window_near            (window_near),
    .bank_write             (bank_write),
    .bank_take              (bank_take),
    .bank_lane              (bank_lane),
    .bank_wave              (bank_wave),
    .close_any              (close_any),
    .current_hit            (current_hit),
    .previous_hit           (previous_hit),
    .hit_lane               (hit_lane),
    .open_new               (open_new),
    .open_source            (open_source),
    .next_new               (next_new),
    .next_placed            (next_placed),
    .next_source            (next_source),
    .stage_valid            (stage_valid),
    .stage_lane             (stage_lane),
    .stage_select           (stage_select),
    .stage_phase            (stage_phase),
    .stage_last             (stage_last),
    .stage_end              (stage_end),
    .stage_slot             (stage_slot),
    .stage_close_first      (stage_close_first),
    .stage_close_middle     (stage_close_middle),
    .stage_close_second     (stage_close_second),
    .stage_first_id         (stage_first_id),
    .stage_first_empty      (stage_first_empty),
    .stage_first_triangles  (stage_first_triangles),
    .stage_second_empty     (stage_second_empty),
    .stage_second_triangles (stage_second_triangles),
    .stage_open_buffer      (stage_open_buffer),
    .stage_lane_count       (stage_lane_count),
    .buffer_ready           (buffer_ready),
    .buffer_id              (buffer_id),
    .buffer_lane_count      (buffer_lane_count),
    .buffer_start_valid     (buffer_start_valid),
    .buffer_start_slot      (buffer_start_slot),
    .buffer_start_lane      (buffer_start_lane),
    .buffer_descriptor      (buffer_descriptor),
    .buffer_lanes           (buffer_lanes),
    .buffer_lane_slots      (buffer_lane_slots),
    .buffer_free            (buffer_free),
    .state_make             (state_make),
    .make_buffer            (make_buffer),
    .make_id                (make_id),
    .state_full             (state_full)
  );

  addax_triangles u_triangles (
    .clk                    (core_clk),
    .reset                  (reset),
    .stage_valid            (stage_valid),
    .stage_lane             (stage_lane),
    .stage_select           (stage_select),
    .stage_phase            (stage_phase),
    .stage_last             (stage_last),
    .stage_end              (stage_end),
    .stage_slot             (stage_slot),
    .stage_close_first      (stage_close_first),
    .stage_close_middle     (stage_close_middle),
    .stage_close_second     (stage_close_second),
    .stage_first_id         (stage_first_id),
    .stage_first_empty      (stage_first_empty),
    .stage_first_triangles  (stage_first_triangles),
    .stage_second_empty     (stage_second_empty),
    .stage_second_triangles (stage_second_triangles),
    .return_free_pointer    (return_free_pointer),
    .return_space           (return_space),
    .close0_valid           (close0_valid),
    .close0_id              (close0_id),
    .close0_entry           (close0_entry),
    .close0_empty           (close0_empty),
    .close1_valid           (close1_valid),
    .close1_id              (close1_id),
    .close1_entry           (close1_entry),
    .close1_empty           (close1_empty),
    .return_write0          (return_write0),
    .return_address0        (return_address0),
    .return_data0           (return_data0),
    .return_write1          (return_write1),
    .return_address1        (return_address1),
    .return_data1           (return_data1)
  );

  addax_wave_out u_wave_out (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .bist_active        (bist_active),
    .buffer_ready       (buffer_ready),
    .buffer_id          (buffer_id),
    .buffer_lane_count  (buffer_lane_count),
    .buffer_start_valid (buffer_start_valid),
    .buffer_start_slot  (buffer_start_slot),
    .buffer_start_lane  (buffer_start_lane),
    .buffer_descriptor  (buffer_descriptor),
    .buffer_lanes       (buffer_lanes),
    .buffer_lane_slots  (buffer_lane_slots),
    .buffer_free        (buffer_free),
    .stage_close_first  (stage_close_first),
    .stage_open_buffer  (stage_open_buffer),
    .stage_lane_count   (stage_lane_count),
    .stage_slot         (stage_slot),
    .state_make         (state_make),
    .make_buffer        (make_buffer),
    .make_id            (make_id),
    .state_full         (state_full),
    .wave_sent          (wave_sent),
    .wave_sent_id       (wave_sent_id),
    .wave_valid         (wave_valid),
    .wave_data          (wave_data),
    .wave_ready         (wave_ready)
  );

  // Hold index groups at the link while the wave link falls behind
  // A waiting state beat, or two closed waves, is a backlog. At a TRI_CAP of 3 or
  // less, four new indices a cycle fill waves faster than the link sends them, so
  // groups also wait while others are on their way to the loop. While the
  // dispatcher holds the waves back, the pending-batch buffer takes the groups.
  logic wave_backlog;
  logic short_cap;

  assign wave_backlog = wave_ready & (state_full | (buffer_ready[0] & buffer_ready[1]));
  assign short_cap = wave_ready & ids_available & return_space & (tri_cap <= 8'd3) & groups_ahead;
  assign index_hold = wave_backlog | short_cap;

  // Return map and in-order retirement
  logic        return_read;
  logic [9:0]  return_read_address;
  logic        return_read_granted;
  logic [63:0] return_read_data;

  addax_return_map u_return_map (
    .clk                 (core_clk),
    .reset               (reset),
    .return_write0       (return_write0),
    .return_address0     (return_address0),
    .return_data0        (return_data0),
    .return_write1       (return_write1),
    .return_address1     (return_address1),
    .return_data1        (return_data1),
    .return_read         (return_read),
    .return_read_address (return_read_address),
    .return_read_granted (return_read_granted),
    .return_read_data    (return_read_data),
    .bist_bus            (bist_bus),
    .bist_mismatch       (return_mismatch)
  );

  addax_retire u_retire (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .done_valid          (done_valid),
    .done_wave           (done_wave),
    .done_error          (done_error),
    .close0_valid        (close0_valid),
    .close0_id           (close0_id),
    .close0_entry        (close0_entry),
    .close0_empty        (close0_empty),
    .close1_valid        (close1_valid),
    .close1_id           (close1_id),
    .close1_entry        (close1_entry),
    .close1_empty        (close1_empty),
    .wave_sent           (wave_sent),
    .wave_sent_id        (wave_sent_id),
    .ids_available       (ids_available),
    .return_free_pointer (return_free_pointer),
    .return_read         (return_read),
    .return_read_address (return_read_address),
    .return_read_granted (return_read_granted),
    .return_read_data    (return_read_data),
    .tri_valid           (tri_valid),
    .tri_data            (tri_data),
    .tri_ready           (tri_ready),
    .bist_bus            (bist_bus),
    .bist_mismatch       (wave_table_mismatch)
  );

endmodule

// Addax-VWP input stage
module addax_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         bist_active,

  input  logic         idx_valid,
  // Bits 159:140 of the link word are reserved and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0] idx_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         idx_ready,

  output logic         push,
  output logic [127:0] push_indices,
  output logic [5:0]   push_slot,
  output logic [1:0]   push_count,
  output logic         push_end,
  output logic         push_first,
  input  logic         pending_space,
  input  logic         record_space,

  output logic [5:0]   query_slot,
  input  logic         query_ended,
  input  logic         query_loaded,

  output logic         desc_write,
  output logic [5:0]   desc_write_slot,
  output logic [255:0] desc_write_data,
  input  logic         desc_port_busy,
  input  logic         index_hold,

  output logic [7:0]   tri_cap,
  input  logic         done_error,
  output logic         irq_error
);

  localparam logic [1:0] OP_LOW      = 2'd0;
  localparam logic [1:0] OP_HIGH     = 2'd1;
  localparam logic [1:0] OP_REGISTER = 2'd2;

  localparam logic [5:0] ADDRESS_TRI_CAP     = 6'd0;
  localparam logic [5:0] ADDRESS_ERROR_CLEAR = 6'd1;

  // Skid buffer
  logic [1:0]   skid_count;
  logic [139:0] skid_word [2];
  logic         accept;
  logic         skid_empty;
  logic         pop;

  assign accept = idx_valid & idx_ready;
  assign skid_empty = skid_count == 2'd0;

  // Select the packet at the head of the input
  logic         packet_valid;
  logic [139:0] packet;

  assign packet_valid = skid_empty ? accept : 1'b1;
  assign packet = skid_empty ? idx_data[139:0] : skid_word[0];

  // Decode the packet fields
  logic [127:0] payload;
  logic [5:0]   slot;
  logic         draw_end;
  logic [1:0]   count;
  logic         configuration;
  logic [1:0]   operation;

  assign payload = packet[127:0];
  assign slot = packet[133:128];
  assign draw_end = packet[134];
  assign count = packet[136:135];
  assign configuration = packet[137];
  assign operation = packet[139:138];

  logic is_group;
  logic is_low;
  logic is_high;
  logic is_register;
  logic is_unknown;

  assign is_group = packet_valid & ~configuration;
  assign is_low = packet_valid & configuration & (operation == OP_LOW);
  assign is_high = packet_valid & configuration & (operation == OP_HIGH);
  assign is_register = packet_valid & configuration & (operation == OP_REGISTER);
  assign is_unknown = packet_valid & configuration & (operation == 2'd3);

  // Index groups
  logic draw_open;
  logic short_group;
  logic group_room;
  logic link_push;
  logic skid_push;
  logic group_error;
  logic group_done;

  assign short_group = (count != 2'd3) & ~draw_end;
  assign group_room = pending_space & (draw_open | record_space);

  // Decide the push for the link and for the skid buffer apart, so that the
  // link's path to the bank enables stays short
  assign link_push = accept & ~idx_data[137] & ((idx_data[136:135] == 2'd3) | idx_data[134]) & group_room;
  assign skid_push = ~skid_word[0][137] & ((skid_word[0][136:135] == 2'd3) | skid_word[0][134]) & group_room;
  assign push = skid_empty ? link_push : skid_push;
  assign group_error = is_group & short_group;
  assign group_done = push | group_error;

  assign push_indices = payload;
  assign push_slot = slot;
  assign push_count = count;
  assign push_end = draw_end;
  assign push_first = ~draw_open;

  // Count indices modulo 3 for the whole-triangle rule
  logic [1:0] phase;
  logic [2:0] phase_sum;
  logic [1:0] phase_next;
  logic       triangle_error;

  assign phase_sum = {1'b0, phase} + {1'b0, count} + 3'd1;

  always_comb begin
    case (phase_sum)
      3'd3:    phase_next = 2'd0;
      3'd4:    phase_next = 2'd1;
      3'd5:    phase_next = 2'd2;
      3'd6:    phase_next = 2'd0;
      default: phase_next = phase_sum[1:0];
    endcase
  end

  assign triangle_error = push & draw_end & (phase_next != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      draw_open <= 1'b0;
      phase <= 2'd0;
    end else if (push) begin
      draw_open <= ~draw_end;
      phase <= draw_end ? 2'd0 : phase_next;
    end
  end

  // Stage the low descriptor half
  logic         staged_valid;
  logic [5:0]   staged_slot;
  logic [127:0] staged_half;
  logic         low_error;

  assign low_error = is_low & staged_valid;

  always_ff @(posedge clk) begin
    if (is_low) begin
      staged_slot <= slot;
      staged_half <= payload;
    end
  end

  // Check the high half against the staged half and the slot state
  logic high_allowed;
  logic link_write;
  logic skid_write;
  logic high_unmatched;
  logic high_early;
  logic high_wait;
  logic high_done;
  logic high_error;

  // Look up the staged slot rather than the packet's, so that the link reaches
  // the descriptor store only through the decode and one slot compare. A high
  // half for another slot is dropped whatever the look-ups say.
  assign query_slot = staged_slot;
  assign high_allowed = staged_valid & ~query_loaded & ~desc_port_busy;

  // Decide the write for the link and for the skid buffer apart, as for the push
  assign link_write = accept & idx_data[137] & (idx_data[139:138] == OP_HIGH) & (idx_data[133:128] == staged_slot) & high_allowed;
  assign skid_write = skid_word[0][137] & (skid_word[0][139:138] == OP_HIGH) & (skid_word[0][133:128] == staged_slot) & high_allowed;
  assign desc_write = skid_empty ? link_write : skid_write;
  assign desc_write_slot = staged_slot;
  assign desc_write_data = {payload, staged_half};

  // Retire, hold or drop the high half
  assign high_unmatched = ~staged_valid | (staged_slot != slot);
  assign high_early = query_loaded & ~query_ended;
  assign high_wait = query_loaded ? query_ended : desc_port_busy;
  assign high_done = is_high & (high_unmatched | ~high_wait);
  assign high_error = is_high & (high_unmatched | high_early);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (is_low) begin
      staged_valid <= 1'b1;
    end else if (high_done & ~high_unmatched) begin
      staged_valid <= 1'b0;
    end
  end

  // Write the control registers
  logic tri_cap_legal;
  logic register_error;
  logic error_clear;

  assign tri_cap_legal = (payload[31:8] == 24'd0) & (payload[7:0] >= 8'd2) & (payload[7:0] <= 8'd128);

  always_comb begin
    register_error = 1'b0;
    error_clear = 1'b0;
    if (is_register) begin
      case (slot)
        ADDRESS_TRI_CAP:     register_error = ~tri_cap_legal;
        ADDRESS_ERROR_CLEAR: error_clear = payload[0];
        default:             register_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_cap <= 8'd128;
    end else if (is_register & (slot == ADDRESS_TRI_CAP) & tri_cap_legal) begin
      tri_cap <= payload[7:0];
    end
  end

  // Raise the sticky error flag
  logic error_set;

  assign error_set = group_error | triangle_error | low_error | high_error | register_error | is_unknown | done_error;

  logic error_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flag <= 1'b0;
    end else if (error_set) begin
      error_flag <= 1'b1;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  // Hide the flag in the first cycle of reset
  assign irq_error = error_flag & ~reset;

  // Retire the head packet
  logic packet_done;

  assign packet_done = group_done | is_low | high_done | is_register | is_unknown;
  assign pop = packet_done & ~skid_empty;

  // Move packets through the skid buffer
  logic       skid_in;
  logic [1:0] skid_count_next;

  assign skid_in = accept & ~(skid_empty & packet_done);
  assign skid_count_next = skid_count + {1'b0, skid_in} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if ((skid_empty & accept) | pop) begin
      skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : idx_data[139:0];
    end
    if ((skid_count == 2'd1) & accept & ~pop) begin
      skid_word[1] <= idx_data[139:0];
    end
  end

  // Register the ready flag from the skid occupancy after this cycle
  // A hold for the wave link also lowers it, so that index groups wait at the link
  // rather than inside the block, where they would count toward the latency from
  // the last index to the wave's first beat.
  logic ready_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      ready_registered <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_registered <= ~bist_active & (skid_count_next != 2'd2) & ~index_hold;
    end
  end

  // Gate the ready flag also in the first cycle of a reset or a BIST run,
  // which the register only sees one cycle later
  assign idx_ready = ready_registered & ~reset & ~bist_active;

endmodule

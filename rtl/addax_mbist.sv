// Memory BIST controller
module addax_mbist (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_en,
  output logic        bist_active,
  output logic [13:0] bist_bus,
  input  logic [3:0]  pending_mismatch,
  input  logic [3:0]  return_mismatch,
  input  logic        descriptor_mismatch,
  input  logic        wave_table_mismatch,
  output logic        bist_done,
  output logic        bist_fail
);

  // March C- elements, then one cycle to collect the last compare
  localparam logic [2:0] WriteZero = 3'd0;
  localparam logic [2:0] UpZeroOne = 3'd1;
  localparam logic [2:0] UpOneZero = 3'd2;
  localparam logic [2:0] DownZeroOne = 3'd3;
  localparam logic [2:0] DownOneZero = 3'd4;
  localparam logic [2:0] ReadZero = 3'd5;
  localparam logic [2:0] Drain = 3'd6;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       descending;
  logic       step_done;
  logic       element_done;
  logic [2:0] next_element;
  logic       mismatch;
  logic       failed;
  logic       read_element;
  logic       write_element;

  // Classify the current element
  assign descending = (element == DownZeroOne) | (element == DownOneZero);
  assign read_element = (element != WriteZero) & (element != Drain);
  assign write_element = (element != ReadZero) & (element != Drain);

  // Read in the first cycle at an address, compare and write in the second
  assign step_done = (element == WriteZero) | phase;
  assign element_done = step_done & (address == (descending ? 8'd0 : 8'd255));
  assign next_element = element + 3'd1;

  // Drive the BIST bus from the current step
  assign bist_bus[0] = running;
  assign bist_bus[1] = running & ((element == WriteZero) | (read_element & ~phase) | (write_element & phase));
  assign bist_bus[2] = running & write_element & step_done;
  assign bist_bus[10:3] = address;
  assign bist_bus[11] = (element == UpZeroOne) | (element == DownZeroOne);
  assign bist_bus[12] = running & read_element & phase;
  assign bist_bus[13] = (element == UpOneZero) | (element == DownOneZero);

  // Run the march once per BIST request
  always_ff @(posedge clk) begin
    if (reset | ~bist_en) begin
      bist_active <= 1'b0;
      running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (~bist_active) begin
      bist_active <= 1'b1;
      running <= 1'b1;
    end else if (running & (element == Drain)) begin
      running <= 1'b0;
      bist_done <= 1'b1;
      bist_fail <= failed | mismatch;
    end
  end

  // Step through addresses and elements
  always_ff @(posedge clk) begin
    if (~running) begin
      element <= WriteZero;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (element_done) begin
      element <= next_element;
      address <= ((next_element == DownZeroOne) | (next_element == DownOneZero)) ? 8'd255 : 8'd0;
      phase <= 1'b0;
    end else if (step_done) begin
      address <= descending ? address - 8'd1 : address + 8'd1;
      phase <= 1'b0;
    end else begin
      phase <= 1'b1;
    end
  end

  // Collect mismatches from all ten macros
  always_ff @(posedge clk) begin
    if (reset | ~bist_en) begin
      mismatch <= 1'b0;
      failed <= 1'b0;
    end else begin
      mismatch <= |{pending_mismatch, return_mismatch, descriptor_mismatch, wave_table_mismatch};
      failed <= failed | mismatch;
    end
  end

endmodule

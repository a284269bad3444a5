// Reset unknown-state bench
`timescale 1ns / 1ps

module reset_x_bench;

  // Count cycles from the first rising edge that samples rst_n low
  // Reset cycle 1 ends with that edge. The internal reset takes hold in reset cycle 3, the first one checked.
  localparam int ResetCycles = 4;
  localparam int RunCycles = 20;
  localparam int FirstChecked = 3;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         idx_valid = 1'b0;
  logic [159:0] idx_data = '0;
  wire          idx_ready;
  logic         done_valid = 1'b0;
  logic [5:0]   done_wave = '0;
  wire          wave_valid;
  wire  [511:0] wave_data;
  logic         wave_ready = 1'b1;
  wire          tri_valid;
  wire  [127:0] tri_data;
  logic         tri_ready = 1'b1;
  wire          bist_done;
  wire          bist_fail;
  wire          irq_error;

  addax_vwp dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .idx_valid  (idx_valid),
    .idx_data   (idx_data),
    .idx_ready  (idx_ready),
    .done_valid (done_valid),
    .done_wave  (done_wave),
    .wave_valid (wave_valid),
    .wave_data  (wave_data),
    .wave_ready (wave_ready),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .irq_error  (irq_error)
  );

  // Release rst_n after the fourth rising edge
  // The release comes 0.3 ns after the edge, well inside the cycle, so the fifth edge samples it high.
  initial begin
    #(1.25 * ResetCycles + 0.3) rst_n = 1'b1;
  end

  // Judge the control outputs
  // scan_out is shown but not judged. In the laid-out netlist it carries the last flop of each chain, which holds
  // unreset data in functional mode, so it is unknown until that flop is first written.
  localparam int OutputCount = 6;
  string output_names [OutputCount] = '{"idx_ready", "wave_valid", "tri_valid", "bist_done", "bist_fail",
                                        "irq_error"};
  string first_unknown [OutputCount];
  string last_unknown [OutputCount];
  int unknown_cycles [OutputCount];
  int unknown_count = 0;

  // Check the outputs at the end of one cycle
  task automatic check_cycle(input int cycle);
    logic unknown [OutputCount];
    string phase;
    string note;
    unknown[0] = $isunknown(idx_ready);
    unknown[1] = $isunknown(wave_valid);
    unknown[2] = $isunknown(tri_valid);
    unknown[3] = $isunknown(bist_done);
    unknown[4] = $isunknown(bist_fail);
    unknown[5] = $isunknown(irq_error);
    if (cycle <= ResetCycles) begin
      phase = $sformatf("reset cycle %0d", cycle);
    end else begin
      phase = $sformatf("cycle %0d after reset", cycle - ResetCycles);
    end
    note = cycle < FirstChecked ? "not checked" : "checked";
    $display("reset x bench: %-22s idx_ready %b wave_valid %b tri_valid %b bist_done %b bist_fail %b irq_error %b scan_out %h, %0s",
             phase, idx_ready, wave_valid, tri_valid, bist_done, bist_fail, irq_error, scan_out, note);
    if (cycle >= FirstChecked) begin
      for (int index = 0; index < OutputCount; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = phase;
          end
          last_unknown[index] = phase;
          unknown_cycles[index]++;
          unknown_count++;
        end
      end
    end
  endtask

  initial begin
    $display("reset x bench: rst_n low for %0d cycles, then %0d cycles, outputs checked from reset cycle %0d on",
             ResetCycles, RunCycles, FirstChecked);
    for (int cycle = 1; cycle <= ResetCycles + RunCycles; cycle++) begin

      // Lower the clock, then sample just before the rising edge that ends the cycle
      #0.625 clk = 1'b0;
      #0.575 check_cycle(cycle);
      #0.05 clk = 1'b1;
    end

    // Report the unknown outputs
    if (unknown_count == 0) begin
      $display("reset x bench: pass");
    end else begin
      for (int index = 0; index < OutputCount; index++) begin
        if (unknown_cycles[index] == 1) begin
          $display("reset x bench: fail, %0s unknown in 1 of %0d checked cycles, %0s", output_names[index],
                   ResetCycles + RunCycles - FirstChecked + 1, first_unknown[index]);
        end else if (unknown_cycles[index] > 1) begin
          $display("reset x bench: fail, %0s unknown in %0d of %0d checked cycles, from %0s to %0s", output_names[index],
                   unknown_cycles[index], ResetCycles + RunCycles - FirstChecked + 1, first_unknown[index],
                   last_unknown[index]);
        end
      end
    end
    $finish;
  end

endmodule

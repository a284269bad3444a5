// Memory BIST fault bench
`timescale 1ns / 1ps

module bist_fault_bench;

  // Count cycles as the interface's reset section does
  // Cycle 1 after reset ends with the first rising edge that samples rst_n high. The watchdog stops the run well
  // after the specified end of the test.
  localparam int ResetCycles = 4;
  localparam int WatchdogCycles = 3200;
  localparam int HoldCycles = 4;

  // Judge the BIST outputs from cycle 3 after rst_n falls, which ends with the fourth rising edge
  localparam int FirstCheckedEdge = 4;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_en = 1'b1;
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

  // Release rst_n after the fourth rising edge, with bist_en already high
  initial begin
    #(1.25 * ResetCycles + 0.3) rst_n = 1'b1;
  end

  // Sample just before the rising edge that ends each cycle
  task automatic sample();
    #0.625 clk = 1'b0;
    #0.575;
  endtask

  // Raise the clock
  task automatic rise();
    #0.05 clk = 1'b1;
  endtask

  int   after_reset;
  int   done_cycle = 0;
  int   early_cycles = 0;
  int   first_early = 0;
  logic early_done;
  logic early_fail;
  int   failures = 0;
  logic fail_at_done;

  initial begin
    $display("bist fault bench: rst_n low for %0d cycles with bist_en high, then up to %0d cycles", ResetCycles,
             WatchdogCycles);

    // Run to bist_done, with both outputs low from cycle 3 after rst_n falls until then
    for (int edge_count = 1; edge_count <= ResetCycles + WatchdogCycles && done_cycle == 0; edge_count++) begin
      sample();
      after_reset = edge_count - ResetCycles;
      if (bist_done === 1'b1) begin
        done_cycle = after_reset - 1;
        fail_at_done = bist_fail;
      end else if (edge_count >= FirstCheckedEdge && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
        if (early_cycles == 0) begin
          first_early = after_reset;
          early_done = bist_done;
          early_fail = bist_fail;
        end
        early_cycles++;
      end
      rise();
    end
    if (early_cycles > 0) begin
      $display("bist fault bench: fail, bist_done or bist_fail not low in %0d cycles before bist_done, first bist_done %b bist_fail %b in cycle %0d after reset",
               early_cycles, early_done, early_fail, first_early);
      failures++;
    end

    // Report the result and check that it holds
    if (done_cycle == 0) begin
      $display("bist fault bench: fail, bist_done never rose in %0d cycles after reset", WatchdogCycles);
      failures++;
    end else begin
      $display("bist fault bench: bist_done rose at the edge that ends cycle %0d after reset, bist_fail %b", done_cycle,
               fail_at_done);
      for (int held = 1; held <= HoldCycles; held++) begin
        sample();
        if (bist_done !== 1'b1 || bist_fail !== fail_at_done) begin
          $display("bist fault bench: fail, bist_done %b bist_fail %b %0d cycles after bist_done rose", bist_done,
                   bist_fail, held);
          failures++;
        end
        rise();
      end
    end
    $display("bist fault bench: %0s", failures == 0 ? "finished" : "fail");
    $finish;
  end

endmodule

// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_bench;

  `include "scan_chains.svh"

  localparam int PatternLength = 96;
  localparam int CycleCount = LongestChain + PatternLength;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // Pick one chain's input bit
  // A single one, then alternating bits, then a single zero. The lone bits sit at a different cycle in every
  // chain, so a chain that is one flop long or short, or that comes out at another chain's port, mismatches.
  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < 32) begin
      return cycle == 2 * chain;
    end
    if (cycle < 64) begin
      return (cycle + chain) % 2 == 1;
    end
    if (cycle < PatternLength) begin
      return cycle - 64 != 2 * chain;
    end
    return 1'b0;
  endfunction

  int matched [16];
  int mismatched [16];
  int total_mismatched = 0;

  initial begin
    $display("scan shift bench: %0d cycles of scan_clk, longest chain %0d flops", CycleCount, LongestChain);
    for (int cycle = 0; cycle < CycleCount; cycle++) begin

      // Drive the bits of this cycle
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #4;

      // Compare what leaves each chain
      for (int chain = 0; chain < 16; chain++) begin
        int length;
        logic expected;
        length = ChainLengths[chain * 16 +: 16];
        if (cycle >= length && cycle - length < PatternLength) begin
          expected = pattern_bit(chain, cycle - length) ^ ChainInverts[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if (mismatched[chain] == 0) begin
              $display("scan shift bench: chain %0d gave %b in cycle %0d, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], cycle, expected, cycle - length);
            end
            mismatched[chain]++;
            total_mismatched++;
          end
        end
      end

      // Clock the chains
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if ((cycle + 1) % 128 == 0) begin
        $display("scan shift bench: cycle %0d of %0d, %0d mismatches", cycle + 1, CycleCount, total_mismatched);
      end
    end

    // Report each chain
    for (int chain = 0; chain < 16; chain++) begin
      $display("scan shift bench: chain %2d, %0d flops, %0d of %0d bits as expected", chain,
               ChainLengths[chain * 16 +: 16], matched[chain], PatternLength);
    end
    if (total_mismatched == 0) begin
      $display("scan shift bench: pass");
    end else begin
      for (int chain = 0; chain < 16; chain++) begin
        if (mismatched[chain] != 0) begin
          $display("scan shift bench: fail, chain %0d gave %0d of %0d bits wrong (%0d wrong in all chains)",
                   chain, mismatched[chain], PatternLength, total_mismatched);
        end
      end
    end
    $finish;
  end

endmodule

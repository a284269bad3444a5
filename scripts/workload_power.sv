// Workload power simulation
`timescale 1ns / 1ps

module workload_power_top;

  string dump_path;

  addax_vwp_tb bench ();

  // Dump the netlist from the release of rst_n to the end of the run
  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) begin
      dump_path = "activity.vcd";
    end
    @(posedge bench.dut.applied_rst_n);
    $display("workload power: activity dump from %0.3f ns", $realtime);
    $dumpfile(dump_path);
    $dumpvars(0, bench.dut.netlist);
  end

  final begin
    $display("workload power: run ends at %0.3f ns", $realtime);
  end

endmodule


// Routed netlist behind the design's name
// The testbench top already drives every input from a plain process, so the inputs pass straight through. The
// spoiled run keeps index fetch away from the netlist.
module addax_vwp (clk, scan_clk, rst_n, test_mode, scan_en, bist_en, scan_in, scan_out, idx_valid, idx_data, idx_ready,
                  done_valid, done_wave, wave_valid, wave_data, wave_ready, tri_valid, tri_data, tri_ready, bist_done,
                  bist_fail, irq_error);

  input  logic clk, scan_clk, rst_n, test_mode, scan_en, bist_en, idx_valid, done_valid, wave_ready, tri_ready;
  input  logic [15:0] scan_in;
  input  logic [159:0] idx_data;
  input  logic [5:0] done_wave;
  output logic idx_ready, wave_valid, tri_valid, bist_done, bist_fail, irq_error;
  output logic [15:0] scan_out;
  output logic [511:0] wave_data;
  output logic [127:0] tri_data;

  logic applied_rst_n;
  logic applied_idx_valid;
  bit idle;

  // Keep index fetch away from the netlist in the spoiled run
  initial begin
    idle = $test$plusargs("power_idle");
  end

  assign applied_rst_n = rst_n;
  assign applied_idx_valid = idx_valid & ~idle;

  addax_vwp_netlist netlist (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (applied_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .idx_valid  (applied_idx_valid),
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

endmodule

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


// Routed netlist behind a port stage
// When the bench's classes write the ports of the netlist through their virtual interface, the simulator does not
// settle the netlist's input logic reliably: the gate-level run then fails where the same netlist, driven from a
// plain process, matches the RTL. Each input is therefore passed on from a plain process at 30% of the period after
// the falling edge, after the bench has set it (rst_n moves a quarter period after that edge) and well before the
// rising edge.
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

  // Copies that the netlist sees, at their values in reset
  logic applied_rst_n = 1'b0, applied_test_mode = 1'b0, applied_scan_en = 1'b0, applied_bist_en = 1'b0;
  logic applied_idx_valid = 1'b0, applied_done_valid = 1'b0, applied_wave_ready = 1'b0, applied_tri_ready = 1'b0;
  logic [15:0] applied_scan_in = '0;
  logic [159:0] applied_idx_data = '0;
  logic [5:0] applied_done_wave = '0;
  realtime rise_time = 0.0;
  bit idle;

  // Keep index fetch away from the netlist in the spoiled run
  initial begin
    idle = $test$plusargs("power_idle");
  end

  // Time the falling edge against the rising one
  always @(posedge clk) begin
    rise_time = $realtime;
  end

  // Pass the inputs on after the bench has set them
  always @(negedge clk) begin
    #(0.6 * ($realtime - rise_time));
    applied_rst_n = rst_n;
    applied_test_mode = test_mode;
    applied_scan_en = scan_en;
    applied_bist_en = bist_en;
    applied_scan_in = scan_in;
    applied_idx_valid = idx_valid & ~idle;
    applied_idx_data = idx_data;
    applied_done_valid = done_valid;
    applied_done_wave = done_wave;
    applied_wave_ready = wave_ready;
    applied_tri_ready = tri_ready;
  end

  addax_vwp_netlist netlist (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (applied_rst_n),
    .test_mode  (applied_test_mode),
    .scan_en    (applied_scan_en),
    .bist_en    (applied_bist_en),
    .scan_in    (applied_scan_in),
    .scan_out   (scan_out),
    .idx_valid  (applied_idx_valid),
    .idx_data   (applied_idx_data),
    .idx_ready  (idx_ready),
    .done_valid (applied_done_valid),
    .done_wave  (applied_done_wave),
    .wave_valid (wave_valid),
    .wave_data  (wave_data),
    .wave_ready (applied_wave_ready),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (applied_tri_ready),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .irq_error  (irq_error)
  );

endmodule

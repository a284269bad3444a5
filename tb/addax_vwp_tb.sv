// Addax-VWP top-level testbench
`timescale 1ns / 1ps

module addax_vwp_tb;
  import addax_vwp_bench::*;

  real        period_ns;
  int         seed;
  string      test;
  logic       clk;
  logic       scan_clk;
  logic [15:0] scan_out;
  bench_c     bench;

  // Generate the core clock from the sign-off period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Toggle the shift clock, and let it settle low while the bench stops it
  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      if (ports.scan_clock_stop !== 1'b1 || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  addax_vwp_ports ports (
    .clk (clk)
  );

  // Inputs as the design sees them
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         bist_en = 1'b0;
  logic         idx_valid = 1'b0;
  logic [159:0] idx_data = '0;
  logic         done_valid = 1'b0;
  logic [5:0]   done_wave = '0;
  logic         wave_ready = 1'b0;
  logic         tri_ready = 1'b0;

  // Pass the bench's inputs to the design from a plain process
  // In a gate-level run, Verilator does not always wake a netlist's input logic when the bench's classes write the
  // ports through their virtual interface, and the netlist then misreads packets that the RTL takes. Each input is
  // copied 30% of a period after the falling edge, after the bench has set it (rst_n moves a quarter period after
  // that edge) and well before the rising edge.
  always @(negedge clk) begin
    #(0.3 * period_ns);
    rst_n = ports.rst_n;
    test_mode = ports.test_mode;
    bist_en = ports.bist_en;
    idx_valid = ports.idx_valid;
    idx_data = ports.idx_data;
    done_valid = ports.done_valid;
    done_wave = ports.done_wave;
    wave_ready = ports.wave_ready;
    tri_ready = ports.tri_ready;
  end

  addax_vwp dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .bist_en    (bist_en),
    .scan_in    (16'h0),
    .scan_out   (scan_out),
    .idx_valid  (idx_valid),
    .idx_data   (idx_data),
    .idx_ready  (ports.idx_ready),
    .done_valid (done_valid),
    .done_wave  (done_wave),
    .wave_valid (ports.wave_valid),
    .wave_data  (ports.wave_data),
    .wave_ready (wave_ready),
    .tri_valid  (ports.tri_valid),
    .tri_data   (ports.tri_data),
    .tri_ready  (tri_ready),
    .bist_done  (ports.bist_done),
    .bist_fail  (ports.bist_fail),
    .irq_error  (ports.irq_error)
  );

  // Step every partner once a cycle, at the falling edge
  always @(negedge clk) begin
    if (bench != null && !bench.finished) begin
      bench.step();
    end
  end

  // Hold the inputs quiet, then run the chosen test
  initial begin
    ports.rst_n = 1'b0;
    ports.test_mode = 1'b0;
    ports.scan_clock_stop = 1'b0;
    ports.bist_en = 1'b0;
    ports.idx_valid = 1'b0;
    ports.idx_data = '0;
    ports.wave_ready = 1'b0;
    ports.tri_ready = 1'b0;
    ports.done_valid = 1'b0;
    ports.done_wave = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bench = new(ports, test, seed, period_ns);
    bench.run();
  end

endmodule

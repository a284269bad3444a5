// Test clock mux
module addax_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Select the shift clock in test mode
  assign clk_out = test_mode ? scan_clk : clk;

endmodule

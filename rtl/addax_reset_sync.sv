// Reset synchronizer
module addax_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic capture;
  logic synchronized;

  // Capture the asynchronous reset through two flops
  always_ff @(posedge clk) begin
    capture <= rst_n;
    synchronized <= capture;
  end

  // Invert into the active-high internal reset
  assign reset = ~synchronized;

endmodule

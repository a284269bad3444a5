// 64x28 SRAM wrapper
module addax_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wd,
  output logic [27:0] rd,
  input  logic [13:0] bist_bus,
  output logic        bist_mismatch
);

  logic        bist_mode;
  logic        bist_in_range;
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wd;
  logic [27:0] expected;

  // Take part in BIST only below address 64
  assign bist_mode = bist_bus[0];
  assign bist_in_range = bist_bus[10:9] == 2'd0;

  // Select the BIST port in BIST mode
  assign macro_ce = bist_mode ? bist_bus[1] & bist_in_range : ce;
  assign macro_we = bist_mode ? bist_bus[2] : we;
  assign macro_addr = bist_mode ? bist_bus[8:3] : addr;
  assign macro_wd = bist_mode ? {28{bist_bus[11]}} : wd;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

  // Compare the word read in the previous cycle
  assign expected = {28{bist_bus[13]}};
  assign bist_mismatch = bist_bus[12] & bist_in_range & (rd != expected);

endmodule

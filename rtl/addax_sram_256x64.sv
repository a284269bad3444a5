// 256x64 SRAM wrapper
module addax_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd,
  input  logic [13:0] bist_bus,
  output logic        bist_mismatch
);

  logic        bist_mode;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wd;
  logic [63:0] expected;

  // Select the BIST port in BIST mode
  assign bist_mode = bist_bus[0];
  assign macro_ce = bist_mode ? bist_bus[1] : ce;
  assign macro_we = bist_mode ? bist_bus[2] : we;
  assign macro_addr = bist_mode ? bist_bus[10:3] : addr;
  assign macro_wd = bist_mode ? {64{bist_bus[11]}} : wd;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

  // Compare the word read in the previous cycle
  assign expected = {64{bist_bus[13]}};
  assign bist_mismatch = bist_bus[12] & (rd != expected);

endmodule

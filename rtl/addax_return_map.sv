// Return map
module addax_return_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        return_write0,
  input  logic [9:0]  return_address0,
  input  logic [63:0] return_data0,
  input  logic        return_write1,
  input  logic [9:0]  return_address1,
  input  logic [63:0] return_data1,
  input  logic        return_read,
  input  logic [9:0]  return_read_address,
  output logic        return_read_granted,
  output logic [63:0] return_read_data,
  input  logic [13:0] bist_bus,
  output logic [3:0]  bist_mismatch
);

  logic [3:0]  write0_hit;
  logic [3:0]  write1_hit;
  logic [3:0]  read_hit;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];
  logic [1:0]  read_bank;
  logic        unused_reset;

  // The return map holds no state that a reset must clear
  assign unused_reset = reset;

  // Decode the bank of each access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write0_hit[bank] = return_write0 & (return_address0[1:0] == 2'(bank));
      write1_hit[bank] = return_write1 & (return_address1[1:0] == 2'(bank));
      read_hit[bank] = return_read & (return_read_address[1:0] == 2'(bank));
    end
  end

  // Grant the read unless a write takes its bank
  assign return_read_granted = |(read_hit & ~write0_hit & ~write1_hit);

  // Drive each bank, a write ahead of the read
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank] = write0_hit[bank] | write1_hit[bank];
      bank_ce[bank] = bank_we[bank] | read_hit[bank];
      bank_write_data[bank] = write0_hit[bank] ? return_data0 : return_data1;
      if (write0_hit[bank]) begin
        bank_address[bank] = return_address0[9:2];
      end else if (write1_hit[bank]) begin
        bank_address[bank] = return_address1[9:2];
      end else begin
        bank_address[bank] = return_read_address[9:2];
      end
    end
  end

  addax_sram_256x64 u_return_bank0 (
    .clk           (clk),
    .ce            (bank_ce[0]),
    .we            (bank_we[0]),
    .addr          (bank_address[0]),
    .wd            (bank_write_data[0]),
    .rd            (bank_read_data[0]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[0])
  );

  addax_sram_256x64 u_return_bank1 (
    .clk           (clk),
    .ce            (bank_ce[1]),
    .we            (bank_we[1]),
    .addr          (bank_address[1]),
    .wd            (bank_write_data[1]),
    .rd            (bank_read_data[1]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[1])
  );

  addax_sram_256x64 u_return_bank2 (
    .clk           (clk),
    .ce            (bank_ce[2]),
    .we            (bank_we[2]),
    .addr          (bank_address[2]),
    .wd            (bank_write_data[2]),
    .rd            (bank_read_data[2]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[2])
  );

  addax_sram_256x64 u_return_bank3 (
    .clk           (clk),
    .ce            (bank_ce[3]),
    .we            (bank_we[3]),
    .addr          (bank_address[3]),
    .wd            (bank_write_data[3]),
    .rd            (bank_read_data[3]),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch[3])
  );

  // Remember the bank of the granted read
  always_ff @(posedge clk) begin
    if (return_read_granted) begin
      read_bank <= return_read_address[1:0];
    end
  end

  assign return_read_data = bank_read_data[read_bank];

endmodule

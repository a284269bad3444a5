// 64x28 SRAM model
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  // Stuck bit for the BIST fault simulation
  // +bist_fault=NAME arms it only in the instance whose hierarchical name ends with NAME, and +bist_fault_word,
  // +bist_fault_bit and +bist_fault_value place it. Synthesis front ends skip the hook, because they cannot read
  // plusargs.
`ifndef SYNTHESIS
  logic  fault_armed;
  int    fault_word;
  int    fault_bit;
  int    fault_value;
  string fault_name;

  // Drop escapes and spaces and read / as a dot, so that one name matches in the RTL and in a flat netlist
  function automatic string plain_path(string path);
    string plain;
    string letter;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      letter = path.substr(index, index);
      if (letter == "/") begin
        plain = {plain, "."};
      end else if (letter != "\\" && letter != " ") begin
        plain = {plain, letter};
      end
    end
    return plain;
  endfunction

  // Match the end of the name at a dot
  function automatic bit names_instance(string path, string name);
    string plain;
    string wanted;
    int    start;
    plain = plain_path(path);
    wanted = plain_path(name);
    start = plain.len() - wanted.len();
    return wanted.len() > 0 && start >= 0 && plain.substr(start, plain.len() - 1) == wanted
           && (start == 0 || plain.substr(start - 1, start - 1) == ".");
  endfunction

  // Arm the fault in the named instance alone
  initial begin
    fault_armed = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 1;
    if ($value$plusargs("bist_fault=%s", fault_name) && names_instance($sformatf("%m"), fault_name)) begin
      void'($value$plusargs("bist_fault_word=%d", fault_word));
      void'($value$plusargs("bist_fault_bit=%d", fault_bit));
      void'($value$plusargs("bist_fault_value=%d", fault_value));
      fault_armed = 1'b1;
      $display("bist fault: armed in %m, bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end
`endif

  // Write plainly and register the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
`ifndef SYNTHESIS
      // Read the stuck bit in place of the stored one
      if (fault_armed && 32'(addr_in) == fault_word) begin
        rd_out[fault_bit] <= fault_value[0];
      end
`endif
    end
  end

endmodule

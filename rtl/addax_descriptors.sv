// Addax-VWP descriptor store
module addax_descriptors (
  input  logic         clk,
  input  logic         reset,

  input  logic         desc_write,
  input  logic [5:0]   desc_write_slot,
  input  logic [255:0] desc_write_data,
  output logic         desc_port_busy,

  input  logic [5:0]   query_slot,
  output logic         query_loaded,
  input  logic [5:0]   head_slot,
  output logic         head_loaded,
  input  logic [5:0]   next_slot,
  output logic         next_loaded,

  input  logic         desc_read,
  input  logic [5:0]   desc_read_slot,
  output logic [255:0] desc_read_data,

  input  logic         release_slot,
  input  logic [5:0]   release_slot_id,

  input  logic [13:0]  bist_bus,
  output logic         bist_mismatch
);

  // Give the head read the port before a write
  logic       write_enable;
  logic [5:0] address;

  assign desc_port_busy = desc_read;
  assign write_enable = desc_write & ~desc_read;
  assign address = desc_read ? desc_read_slot : desc_write_slot;

  addax_sram_64x256 u_descriptor_store (
    .clk           (clk),
    .ce            (desc_read | write_enable),
    .we            (write_enable),
    .addr          (address),
    .wd            (desc_write_data),
    .rd            (desc_read_data),
    .bist_bus      (bist_bus),
    .bist_mismatch (bist_mismatch)
  );

  // Track the loaded slots
  logic [63:0] loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (write_enable & (desc_write_slot == s[5:0])) begin
          loaded[s] <= 1'b1;
        end else if (release_slot & (release_slot_id == s[5:0])) begin
          loaded[s] <= 1'b0;
        end
      end
    end
  end

  assign query_loaded = loaded[query_slot];
  assign head_loaded = loaded[head_slot];
  assign next_loaded = loaded[next_slot];

endmodule

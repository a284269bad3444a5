// Addax-VWP testbench port bundle
`timescale 1ns / 1ps

interface addax_vwp_ports (
  input logic clk
);
  logic         rst_n;
  logic         test_mode;
  logic         scan_clock_stop;
  logic         bist_en;
  logic         idx_valid;
  logic [159:0] idx_data;
  logic         idx_ready;
  logic         done_valid;
  logic [5:0]   done_wave;
  logic         wave_valid;
  logic [511:0] wave_data;
  logic         wave_ready;
  logic         tri_valid;
  logic [127:0] tri_data;
  logic         tri_ready;
  logic         bist_done;
  logic         bist_fail;
  logic         irq_error;
endinterface

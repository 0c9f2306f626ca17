// ============================================================================
// tb_ports.sv : signals between the testbench and the design
// ============================================================================
`timescale 1ns/1ps

interface tb_ports;

  // Clocks, resets and test
  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [20:0]   scan_in;
  logic [20:0]   scan_out;

  // Stream
  logic          str_valid;
  logic [127:0]  str_data;
  logic          str_ready;

  // Register ring
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;

  // Quadrants, indexed by lane
  logic          fw_valid [4];
  logic [8:0]    fw_addr  [4];
  logic [5:0]    fw_word  [4];
  logic [31:0]   fw_data  [4];
  logic          rb_req   [4];
  logic [8:0]    rb_addr  [4];
  logic [5:0]    rb_word  [4];
  logic          rb_valid [4];
  logic [31:0]   rb_data  [4];

endinterface

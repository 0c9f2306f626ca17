//==============================================================================
// idle_power_ports.svh : port vectors of the recorded RTL run
//==============================================================================

`ifndef IDLE_POWER_PORTS_SVH
`define IDLE_POWER_PORTS_SVH

`define IDLE_POWER_STIMULUS_BITS 297
`define IDLE_POWER_CORE_BITS     257
`define IDLE_POWER_RING_BITS     9

// Inputs of upland_cfg, with the two clocks in the top bits
`define IDLE_POWER_STIMULUS(P) { \
  P.clk, P.ring_clk, P.rst_n, P.ring_rst_n, P.scan_en, P.test_mode, P.scan_in, \
  P.str_valid, P.str_data, P.ring_in_valid, P.ring_in_data, \
  P.rb_valid[0], P.rb_valid[1], P.rb_valid[2], P.rb_valid[3], \
  P.rb_data[0], P.rb_data[1], P.rb_data[2], P.rb_data[3]}

// Inputs that each clock samples, in the same order, test inputs in both
`define IDLE_POWER_CORE_INPUTS { \
  2'b00, 1'b1, 1'b0, 1'b1, 1'b1, {21{1'b1}}, 1'b1, {128{1'b1}}, 1'b0, 8'h00, 4'hf, {128{1'b1}}}
`define IDLE_POWER_RING_INPUTS { \
  2'b00, 1'b0, 1'b1, 1'b1, 1'b1, {21{1'b1}}, 1'b0, {128{1'b0}}, 1'b1, 8'hff, 4'h0, {128{1'b0}}}

// Core outputs as the testbench samples them at the falling core clock edge,
// one block of 64 bits for each lane
`define IDLE_POWER_LANE(P, L) \
  P.fw_valid[L], P.fw_addr[L], P.fw_word[L], P.fw_data[L], P.rb_req[L], P.rb_addr[L], P.rb_word[L]
`define IDLE_POWER_CORE(P) { \
  P.str_ready, `IDLE_POWER_LANE(P, 0), `IDLE_POWER_LANE(P, 1), `IDLE_POWER_LANE(P, 2), `IDLE_POWER_LANE(P, 3)}

// Ring outputs as the testbench samples them at the falling ring clock edge
`define IDLE_POWER_RING(P) {P.ring_out_valid, P.ring_out_data}

`endif

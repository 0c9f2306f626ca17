//==============================================================================
// ports.svh : port vectors shared by recorder and replay
//==============================================================================

`ifndef IDLE_ACTIVITY_PORTS_SVH
`define IDLE_ACTIVITY_PORTS_SVH

`define IDLE_ACTIVITY_STIMULUS_BITS 297
`define IDLE_ACTIVITY_RESPONSE_BITS 287

// Inputs of upland_cfg, in the order of the stimulus file
`define IDLE_ACTIVITY_STIMULUS(P) { \
  P.clk, P.rst_n, P.ring_clk, P.ring_rst_n, P.scan_en, P.test_mode, P.scan_in, \
  P.str_valid, P.str_data, P.ring_in_valid, P.ring_in_data, \
  P.rb_valid[0], P.rb_valid[1], P.rb_valid[2], P.rb_valid[3], \
  P.rb_data[0], P.rb_data[1], P.rb_data[2], P.rb_data[3]}

// Outputs of upland_cfg, in the order of the response file
`define IDLE_ACTIVITY_RESPONSE(P) { \
  P.str_ready, P.ring_out_valid, P.ring_out_data, P.scan_out, \
  P.fw_valid[0], P.fw_addr[0], P.fw_word[0], P.fw_data[0], \
  P.fw_valid[1], P.fw_addr[1], P.fw_word[1], P.fw_data[1], \
  P.fw_valid[2], P.fw_addr[2], P.fw_word[2], P.fw_data[2], \
  P.fw_valid[3], P.fw_addr[3], P.fw_word[3], P.fw_data[3], \
  P.rb_req[0], P.rb_addr[0], P.rb_word[0], \
  P.rb_req[1], P.rb_addr[1], P.rb_word[1], \
  P.rb_req[2], P.rb_addr[2], P.rb_word[2], \
  P.rb_req[3], P.rb_addr[3], P.rb_word[3]}

`endif

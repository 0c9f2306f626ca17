//==============================================================================
// wrapper.v : one lane on the budget Liberty, ports wired straight out
//==============================================================================

module budget_wrapper (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         in_valid,
  input  [31:0] in_data,
  output        in_room,
  output        fw_valid,
  output [31:0] fw_data,
  output        rb_req,
  input         rb_valid,
  input  [31:0] rb_data,
  output        gl_rd_req,
  input         gl_rd_valid,
  input         ctl_run,
  output        sts_done
);

  cfg_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_room     (in_room),
    .fw_valid    (fw_valid),
    .fw_data     (fw_data),
    .rb_req      (rb_req),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .gl_rd_req   (gl_rd_req),
    .gl_rd_valid (gl_rd_valid),
    .ctl_run     (ctl_run),
    .sts_done    (sts_done)
  );

endmodule

//==============================================================================
// upland_cfg.sv : Upland-CFG top level
//==============================================================================

module upland_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  input  logic         str_valid,
  input  logic [127:0] str_data,
  output logic         str_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic         qnw_fw_valid,
  output logic [8:0]   qnw_fw_addr,
  output logic [5:0]   qnw_fw_word,
  output logic [31:0]  qnw_fw_data,
  output logic         qnw_rb_req,
  output logic [8:0]   qnw_rb_addr,
  output logic [5:0]   qnw_rb_word,
  input  logic         qnw_rb_valid,
  input  logic [31:0]  qnw_rb_data,

  output logic         qne_fw_valid,
  output logic [8:0]   qne_fw_addr,
  output logic [5:0]   qne_fw_word,
  output logic [31:0]  qne_fw_data,
  output logic         qne_rb_req,
  output logic [8:0]   qne_rb_addr,
  output logic [5:0]   qne_rb_word,
  input  logic         qne_rb_valid,
  input  logic [31:0]  qne_rb_data,

  output logic         qsw_fw_valid,
  output logic [8:0]   qsw_fw_addr,
  output logic [5:0]   qsw_fw_word,
  output logic [31:0]  qsw_fw_data,
  output logic         qsw_rb_req,
  output logic [8:0]   qsw_rb_addr,
  output logic [5:0]   qsw_rb_word,
  input  logic         qsw_rb_valid,
  input  logic [31:0]  qsw_rb_data,

  output logic         qse_fw_valid,
  output logic [8:0]   qse_fw_addr,
  output logic [5:0]   qse_fw_word,
  output logic [31:0]  qse_fw_data,
  output logic         qse_rb_req,
  output logic [8:0]   qse_rb_addr,
  output logic [5:0]   qse_rb_word,
  input  logic         qse_rb_valid,
  input  logic [31:0]  qse_rb_data
);

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_side_rst_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  //----------------------------------------------------------------------------
  // Signals
  //----------------------------------------------------------------------------

  logic             lane_clk_en;
  logic             bank_clk_en;
  logic             lane_ticked;
  logic             bank_ticked;
  logic [3:0]       lane_clk;
  logic             bank_clk;
  logic [3:0]       sram_rd_clk;
  logic [3:0]       sram_wr_clk;

  logic             in_accept;
  logic [127:0]     in_data;
  logic [3:0]       in_room;

  logic [3:0]       gl_rd_req;
  logic [3:0][8:0]  gl_rd_frame;
  logic [3:0][1:0]  gl_rd_bank;
  logic [3:0]       gl_rd_valid;
  logic [3:0][25:0] gl_rd_data;
  logic [3:0]       gl_rd_uncorr;
  logic [3:0]       gl_wr_req;
  logic [3:0][8:0]  gl_wr_frame;
  logic [3:0][25:0] gl_wr_data;
  logic [3:0]       gl_wr_poison;
  logic [3:0][1:0]  gl_wr_bank;

  logic             ctl_run;
  logic [1:0]       ctl_mode;
  logic             ctl_start;
  logic             ctl_pause;
  logic [3:0]       ctl_hold;
  logic [3:0][2:0]  ctl_inj_mask;
  logic [17:0]      ctl_inj_bit;
  logic [8:0]       ctl_inj_frame;
  logic [5:0]       ctl_inj_word;
  logic             ctl_inj_header;
  logic [1:0]       ctl_inj_count;

  logic [3:0]       sts_idle;
  logic [3:0]       sts_done;
  logic [3:0]       sts_resync;
  logic [3:0][2:0]  sts_resync_rep;
  logic [3:0][8:0]  sts_resync_frame;
  logic [3:0]       sts_mismatch;
  logic [3:0][8:0]  sts_mismatch_frame;
  logic [3:0][4:0]  sts_mismatch_count;
  logic [3:0]       sts_inj_done;

  logic [3:0]       sram_rd_csb;
  logic [3:0][8:0]  sram_rd_addr;
  logic [3:0][31:0] sram_rd_data;
  logic [3:0]       sram_rd_clk_en;
  logic [3:0]       sram_wr_csb;
  logic [3:0][8:0]  sram_wr_addr;
  logic [3:0][31:0] sram_wr_data;
  logic [3:0]       sram_wr_clk_en;
  logic             init_done;

  logic [3:0]       ev_valid;
  logic [3:0]       ev_uncorr;
  logic [3:0][1:0]  ev_lane;
  logic [3:0][8:0]  ev_frame;
  logic [3:0][5:0]  ev_syndrome;

  logic             injb_arm;
  logic [1:0]       injb_lane;
  logic [8:0]       injb_frame;
  logic [31:0]      injb_mask;
  logic             injb_done;

  // Scan chains are stitched after synthesis
  assign scan_out[20:16] = 5'd0;

  //----------------------------------------------------------------------------
  // Root clock gates
  //----------------------------------------------------------------------------

  clock_gate u_cg_lane0 (
    .clk     (clk),
    .enable  (lane_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[0])
  );

  clock_gate u_cg_lane1 (
    .clk     (clk),
    .enable  (lane_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[1])
  );

  clock_gate u_cg_lane2 (
    .clk     (clk),
    .enable  (lane_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[2])
  );

  clock_gate u_cg_lane3 (
    .clk     (clk),
    .enable  (lane_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[3])
  );

  clock_gate u_cg_bank (
    .clk     (clk),
    .enable  (bank_clk_en),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  clock_gate u_cg_sram_rd0 (
    .clk     (clk),
    .enable  (sram_rd_clk_en[0]),
    .scan_en (scan_en),
    .gclk    (sram_rd_clk[0])
  );

  clock_gate u_cg_sram_rd1 (
    .clk     (clk),
    .enable  (sram_rd_clk_en[1]),
    .scan_en (scan_en),
    .gclk    (sram_rd_clk[1])
  );

  clock_gate u_cg_sram_rd2 (
    .clk     (clk),
    .enable  (sram_rd_clk_en[2]),
    .scan_en (scan_en),
    .gclk    (sram_rd_clk[2])
  );

  clock_gate u_cg_sram_rd3 (
    .clk     (clk),
    .enable  (sram_rd_clk_en[3]),
    .scan_en (scan_en),
    .gclk    (sram_rd_clk[3])
  );

  clock_gate u_cg_sram_wr0 (
    .clk     (clk),
    .enable  (sram_wr_clk_en[0]),
    .scan_en (scan_en),
    .gclk    (sram_wr_clk[0])
  );

  clock_gate u_cg_sram_wr1 (
    .clk     (clk),
    .enable  (sram_wr_clk_en[1]),
    .scan_en (scan_en),
    .gclk    (sram_wr_clk[1])
  );

  clock_gate u_cg_sram_wr2 (
    .clk     (clk),
    .enable  (sram_wr_clk_en[2]),
    .scan_en (scan_en),
    .gclk    (sram_wr_clk[2])
  );

  clock_gate u_cg_sram_wr3 (
    .clk     (clk),
    .enable  (sram_wr_clk_en[3]),
    .scan_en (scan_en),
    .gclk    (sram_wr_clk[3])
  );

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------

  // The stream goes to the lanes with no register, qualified by str_ready.
  // Its data is held at zero while str_ready is low, since the source may
  // change it freely then, and the lanes' input logic would toggle through
  // an idle pause.
  assign in_accept = str_valid && str_ready;
  assign in_data   = str_data & {128{str_ready}};

  cfg_lane u_lane_nw (
    .clk                (lane_clk[0]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .in_valid           (in_accept),
    .in_data            (in_data[31:0]),
    .in_room            (in_room[0]),
    .fw_valid           (qnw_fw_valid),
    .fw_addr            (qnw_fw_addr),
    .fw_word            (qnw_fw_word),
    .fw_data            (qnw_fw_data),
    .rb_req             (qnw_rb_req),
    .rb_addr            (qnw_rb_addr),
    .rb_word            (qnw_rb_word),
    .rb_valid           (qnw_rb_valid),
    .rb_data            (qnw_rb_data),
    .gl_rd_req          (gl_rd_req[0]),
    .gl_rd_frame        (gl_rd_frame[0]),
    .gl_rd_bank         (gl_rd_bank[0]),
    .gl_rd_valid        (gl_rd_valid[0]),
    .gl_rd_data         (gl_rd_data[0]),
    .gl_rd_uncorr       (gl_rd_uncorr[0]),
    .gl_wr_req          (gl_wr_req[0]),
    .gl_wr_frame        (gl_wr_frame[0]),
    .gl_wr_data         (gl_wr_data[0]),
    .gl_wr_poison       (gl_wr_poison[0]),
    .gl_wr_bank         (gl_wr_bank[0]),
    .ctl_run            (ctl_run),
    .ctl_mode           (ctl_mode),
    .ctl_start          (ctl_start),
    .ctl_pause          (ctl_pause),
    .ctl_hold           (ctl_hold[0]),
    .ctl_inj_mask       (ctl_inj_mask[0]),
    .ctl_inj_bit        (ctl_inj_bit),
    .ctl_inj_frame      (ctl_inj_frame),
    .ctl_inj_word       (ctl_inj_word),
    .ctl_inj_header     (ctl_inj_header),
    .ctl_inj_count      (ctl_inj_count),
    .sts_idle           (sts_idle[0]),
    .sts_done           (sts_done[0]),
    .sts_resync         (sts_resync[0]),
    .sts_resync_rep     (sts_resync_rep[0]),
    .sts_resync_frame   (sts_resync_frame[0]),
    .sts_mismatch       (sts_mismatch[0]),
    .sts_mismatch_frame (sts_mismatch_frame[0]),
    .sts_mismatch_count (sts_mismatch_count[0]),
    .sts_inj_done       (sts_inj_done[0])
  );

  cfg_lane u_lane_ne (
    .clk                (lane_clk[1]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .in_valid           (in_accept),
    .in_data            (in_data[63:32]),
    .in_room            (in_room[1]),
    .fw_valid           (qne_fw_valid),
    .fw_addr            (qne_fw_addr),
    .fw_word            (qne_fw_word),
    .fw_data            (qne_fw_data),
    .rb_req             (qne_rb_req),
    .rb_addr            (qne_rb_addr),
    .rb_word            (qne_rb_word),
    .rb_valid           (qne_rb_valid),
    .rb_data            (qne_rb_data),
    .gl_rd_req          (gl_rd_req[1]),
    .gl_rd_frame        (gl_rd_frame[1]),
    .gl_rd_bank         (gl_rd_bank[1]),
    .gl_rd_valid        (gl_rd_valid[1]),
    .gl_rd_data         (gl_rd_data[1]),
    .gl_rd_uncorr       (gl_rd_uncorr[1]),
    .gl_wr_req          (gl_wr_req[1]),
    .gl_wr_frame        (gl_wr_frame[1]),
    .gl_wr_data         (gl_wr_data[1]),
    .gl_wr_poison       (gl_wr_poison[1]),
    .gl_wr_bank         (gl_wr_bank[1]),
    .ctl_run            (ctl_run),
    .ctl_mode           (ctl_mode),
    .ctl_start          (ctl_start),
    .ctl_pause          (ctl_pause),
    .ctl_hold           (ctl_hold[1]),
    .ctl_inj_mask       (ctl_inj_mask[1]),
    .ctl_inj_bit        (ctl_inj_bit),
    .ctl_inj_frame      (ctl_inj_frame),
    .ctl_inj_word       (ctl_inj_word),
    .ctl_inj_header     (ctl_inj_header),
    .ctl_inj_count      (ctl_inj_count),
    .sts_idle           (sts_idle[1]),
    .sts_done           (sts_done[1]),
    .sts_resync         (sts_resync[1]),
    .sts_resync_rep     (sts_resync_rep[1]),
    .sts_resync_frame   (sts_resync_frame[1]),
    .sts_mismatch       (sts_mismatch[1]),
    .sts_mismatch_frame (sts_mismatch_frame[1]),
    .sts_mismatch_count (sts_mismatch_count[1]),
    .sts_inj_done       (sts_inj_done[1])
  );

  cfg_lane u_lane_sw (
    .clk                (lane_clk[2]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .in_valid           (in_accept),
    .in_data            (in_data[95:64]),
    .in_room            (in_room[2]),
    .fw_valid           (qsw_fw_valid),
    .fw_addr            (qsw_fw_addr),
    .fw_word            (qsw_fw_word),
    .fw_data            (qsw_fw_data),
    .rb_req             (qsw_rb_req),
    .rb_addr            (qsw_rb_addr),
    .rb_word            (qsw_rb_word),
    .rb_valid           (qsw_rb_valid),
    .rb_data            (qsw_rb_data),
    .gl_rd_req          (gl_rd_req[2]),
    .gl_rd_frame        (gl_rd_frame[2]),
    .gl_rd_bank         (gl_rd_bank[2]),
    .gl_rd_valid        (gl_rd_valid[2]),
    .gl_rd_data         (gl_rd_data[2]),
    .gl_rd_uncorr       (gl_rd_uncorr[2]),
    .gl_wr_req          (gl_wr_req[2]),
    .gl_wr_frame        (gl_wr_frame[2]),
    .gl_wr_data         (gl_wr_data[2]),
    .gl_wr_poison       (gl_wr_poison[2]),
    .gl_wr_bank         (gl_wr_bank[2]),
    .ctl_run            (ctl_run),
    .ctl_mode           (ctl_mode),
    .ctl_start          (ctl_start),
    .ctl_pause          (ctl_pause),
    .ctl_hold           (ctl_hold[2]),
    .ctl_inj_mask       (ctl_inj_mask[2]),
    .ctl_inj_bit        (ctl_inj_bit),
    .ctl_inj_frame      (ctl_inj_frame),
    .ctl_inj_word       (ctl_inj_word),
    .ctl_inj_header     (ctl_inj_header),
    .ctl_inj_count      (ctl_inj_count),
    .sts_idle           (sts_idle[2]),
    .sts_done           (sts_done[2]),
    .sts_resync         (sts_resync[2]),
    .sts_resync_rep     (sts_resync_rep[2]),
    .sts_resync_frame   (sts_resync_frame[2]),
    .sts_mismatch       (sts_mismatch[2]),
    .sts_mismatch_frame (sts_mismatch_frame[2]),
    .sts_mismatch_count (sts_mismatch_count[2]),
    .sts_inj_done       (sts_inj_done[2])
  );

  cfg_lane u_lane_se (
    .clk                (lane_clk[3]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .in_valid           (in_accept),
    .in_data            (in_data[127:96]),
    .in_room            (in_room[3]),
    .fw_valid           (qse_fw_valid),
    .fw_addr            (qse_fw_addr),
    .fw_word            (qse_fw_word),
    .fw_data            (qse_fw_data),
    .rb_req             (qse_rb_req),
    .rb_addr            (qse_rb_addr),
    .rb_word            (qse_rb_word),
    .rb_valid           (qse_rb_valid),
    .rb_data            (qse_rb_data),
    .gl_rd_req          (gl_rd_req[3]),
    .gl_rd_frame        (gl_rd_frame[3]),
    .gl_rd_bank         (gl_rd_bank[3]),
    .gl_rd_valid        (gl_rd_valid[3]),
    .gl_rd_data         (gl_rd_data[3]),
    .gl_rd_uncorr       (gl_rd_uncorr[3]),
    .gl_wr_req          (gl_wr_req[3]),
    .gl_wr_frame        (gl_wr_frame[3]),
    .gl_wr_data         (gl_wr_data[3]),
    .gl_wr_poison       (gl_wr_poison[3]),
    .gl_wr_bank         (gl_wr_bank[3]),
    .ctl_run            (ctl_run),
    .ctl_mode           (ctl_mode),
    .ctl_start          (ctl_start),
    .ctl_pause          (ctl_pause),
    .ctl_hold           (ctl_hold[3]),
    .ctl_inj_mask       (ctl_inj_mask[3]),
    .ctl_inj_bit        (ctl_inj_bit),
    .ctl_inj_frame      (ctl_inj_frame),
    .ctl_inj_word       (ctl_inj_word),
    .ctl_inj_header     (ctl_inj_header),
    .ctl_inj_count      (ctl_inj_count),
    .sts_idle           (sts_idle[3]),
    .sts_done           (sts_done[3]),
    .sts_resync         (sts_resync[3]),
    .sts_resync_rep     (sts_resync_rep[3]),
    .sts_resync_frame   (sts_resync_frame[3]),
    .sts_mismatch       (sts_mismatch[3]),
    .sts_mismatch_frame (sts_mismatch_frame[3]),
    .sts_mismatch_count (sts_mismatch_count[3]),
    .sts_inj_done       (sts_inj_done[3])
  );

  //----------------------------------------------------------------------------
  // Banks and crossbar
  //----------------------------------------------------------------------------

  cfg_xbar u_xbar (
    .clk            (bank_clk),
    .rst_n          (core_rst_n),
    .lane_rd_req    (gl_rd_req),
    .lane_rd_frame  (gl_rd_frame),
    .lane_rd_bank   (gl_rd_bank),
    .lane_rd_valid  (gl_rd_valid),
    .lane_rd_data   (gl_rd_data),
    .lane_rd_uncorr (gl_rd_uncorr),
    .lane_wr_req    (gl_wr_req),
    .lane_wr_frame  (gl_wr_frame),
    .lane_wr_data   (gl_wr_data),
    .lane_wr_poison (gl_wr_poison),
    .lane_wr_bank   (gl_wr_bank),
    .sram_rd_csb    (sram_rd_csb),
    .sram_rd_addr   (sram_rd_addr),
    .sram_rd_data   (sram_rd_data),
    .sram_rd_clk_en (sram_rd_clk_en),
    .sram_wr_csb    (sram_wr_csb),
    .sram_wr_addr   (sram_wr_addr),
    .sram_wr_data   (sram_wr_data),
    .sram_wr_clk_en (sram_wr_clk_en),
    .init_done      (init_done),
    .ev_valid       (ev_valid),
    .ev_uncorr      (ev_uncorr),
    .ev_lane        (ev_lane),
    .ev_frame       (ev_frame),
    .ev_syndrome    (ev_syndrome),
    .injb_arm       (injb_arm),
    .injb_lane      (injb_lane),
    .injb_frame     (injb_frame),
    .injb_mask      (injb_mask),
    .injb_done      (injb_done)
  );

  cfg_bank u_bank0 (
    .rd_clk  (sram_rd_clk[0]),
    .rd_csb  (sram_rd_csb[0]),
    .rd_addr (sram_rd_addr[0]),
    .rd_data (sram_rd_data[0]),
    .wr_clk  (sram_wr_clk[0]),
    .wr_csb  (sram_wr_csb[0]),
    .wr_addr (sram_wr_addr[0]),
    .wr_data (sram_wr_data[0])
  );

  cfg_bank u_bank1 (
    .rd_clk  (sram_rd_clk[1]),
    .rd_csb  (sram_rd_csb[1]),
    .rd_addr (sram_rd_addr[1]),
    .rd_data (sram_rd_data[1]),
    .wr_clk  (sram_wr_clk[1]),
    .wr_csb  (sram_wr_csb[1]),
    .wr_addr (sram_wr_addr[1]),
    .wr_data (sram_wr_data[1])
  );

  cfg_bank u_bank2 (
    .rd_clk  (sram_rd_clk[2]),
    .rd_csb  (sram_rd_csb[2]),
    .rd_addr (sram_rd_addr[2]),
    .rd_data (sram_rd_data[2]),
    .wr_clk  (sram_wr_clk[2]),
    .wr_csb  (sram_wr_csb[2]),
    .wr_addr (sram_wr_addr[2]),
    .wr_data (sram_wr_data[2])
  );

  cfg_bank u_bank3 (
    .rd_clk  (sram_rd_clk[3]),
    .rd_csb  (sram_rd_csb[3]),
    .rd_addr (sram_rd_addr[3]),
    .rd_data (sram_rd_data[3]),
    .wr_clk  (sram_wr_clk[3]),
    .wr_csb  (sram_wr_csb[3]),
    .wr_addr (sram_wr_addr[3]),
    .wr_data (sram_wr_data[3])
  );

  //----------------------------------------------------------------------------
  // Sequencer
  //----------------------------------------------------------------------------

  logic [1:0]  ctrl_mode;
  logic        ctrl_pause;
  logic        mode_clear;
  logic        status_load;
  logic        status_scrub;
  logic        status_paused;
  logic        lanes_idle;
  logic [7:0]  passes;
  logic [3:0]  hold_lanes;
  logic        hold_active;
  logic        injr_arm;
  logic [1:0]  injr_lane;
  logic [2:0]  injr_mask;
  logic [17:0] injr_bit;
  logic [8:0]  injr_frame;
  logic [5:0]  injr_word;
  logic        injr_header;
  logic [1:0]  injr_count;
  logic        injr_done;

  cfg_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctrl_mode      (ctrl_mode),
    .ctrl_pause     (ctrl_pause),
    .mode_clear     (mode_clear),
    .init_done      (init_done),
    .lane_idle      (sts_idle),
    .lane_done      (sts_done),
    .in_room        (in_room),
    .lane_inj_done  (sts_inj_done),
    .status_load    (status_load),
    .status_scrub   (status_scrub),
    .status_paused  (status_paused),
    .lanes_idle     (lanes_idle),
    .passes         (passes),
    .lane_clk_en    (lane_clk_en),
    .bank_clk_en    (bank_clk_en),
    .lane_ticked    (lane_ticked),
    .bank_ticked    (bank_ticked),
    .str_ready      (str_ready),
    .ctl_run        (ctl_run),
    .ctl_mode       (ctl_mode),
    .ctl_start      (ctl_start),
    .ctl_pause      (ctl_pause),
    .ctl_hold       (ctl_hold),
    .ctl_inj_mask   (ctl_inj_mask),
    .ctl_inj_bit    (ctl_inj_bit),
    .ctl_inj_frame  (ctl_inj_frame),
    .ctl_inj_word   (ctl_inj_word),
    .ctl_inj_header (ctl_inj_header),
    .ctl_inj_count  (ctl_inj_count),
    .hold_lanes     (hold_lanes),
    .hold_active    (hold_active),
    .injr_arm       (injr_arm),
    .injr_lane      (injr_lane),
    .injr_mask      (injr_mask),
    .injr_bit       (injr_bit),
    .injr_frame     (injr_frame),
    .injr_word      (injr_word),
    .injr_header    (injr_header),
    .injr_count     (injr_count),
    .injr_done      (injr_done)
  );

  //----------------------------------------------------------------------------
  // Error log
  //----------------------------------------------------------------------------

  logic [31:0] log_head;
  logic        log_empty;
  logic        log_overflow;
  logic        log_pop;
  logic        log_clear_overflow;
  logic [3:0]  resync_event;
  logic [3:0]  corr_event;

  cfg_log u_log (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_ticked    (bank_ticked),
    .lane_ticked    (lane_ticked),
    .ev_valid       (ev_valid),
    .ev_uncorr      (ev_uncorr),
    .ev_lane        (ev_lane),
    .ev_frame       (ev_frame),
    .ev_syndrome    (ev_syndrome),
    .resync         (sts_resync),
    .resync_rep     (sts_resync_rep),
    .resync_frame   (sts_resync_frame),
    .mismatch       (sts_mismatch),
    .mismatch_frame (sts_mismatch_frame),
    .mismatch_count (sts_mismatch_count),
    .pop            (log_pop),
    .clear_overflow (log_clear_overflow),
    .head           (log_head),
    .empty          (log_empty),
    .overflow       (log_overflow),
    .resync_event   (resync_event),
    .corr_event     (corr_event)
  );

  //----------------------------------------------------------------------------
  // Register map and ring node
  //----------------------------------------------------------------------------

  logic       ring_req;
  logic       ring_write;
  logic [7:0] ring_addr;
  logic [7:0] ring_wdata;
  logic       ring_ack;
  logic [7:0] ring_rdata;
  logic       ring_unmapped;

  cfg_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_req           (ring_req),
    .ring_write         (ring_write),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_ack           (ring_ack),
    .ring_rdata         (ring_rdata),
    .ring_unmapped      (ring_unmapped),
    .ctrl_mode          (ctrl_mode),
    .ctrl_pause         (ctrl_pause),
    .mode_clear         (mode_clear),
    .init_done          (init_done),
    .status_load        (status_load),
    .status_scrub       (status_scrub),
    .status_paused      (status_paused),
    .lanes_idle         (lanes_idle),
    .passes             (passes),
    .log_head           (log_head),
    .log_empty          (log_empty),
    .log_overflow       (log_overflow),
    .log_pop            (log_pop),
    .log_clear_overflow (log_clear_overflow),
    .resync_event       (resync_event),
    .corr_event         (corr_event),
    .injr_arm           (injr_arm),
    .injr_lane          (injr_lane),
    .injr_mask          (injr_mask),
    .injr_bit           (injr_bit),
    .injr_frame         (injr_frame),
    .injr_word          (injr_word),
    .injr_header        (injr_header),
    .injr_count         (injr_count),
    .injr_done          (injr_done),
    .hold_lanes         (hold_lanes),
    .hold_active        (hold_active),
    .injb_arm           (injb_arm),
    .injb_lane          (injb_lane),
    .injb_frame         (injb_frame),
    .injb_mask          (injb_mask),
    .injb_done          (injb_done)
  );

  cfg_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_write      (ring_write),
    .req_addr       (ring_addr),
    .req_wdata      (ring_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ring_rdata),
    .ack_unmapped   (ring_unmapped)
  );

endmodule

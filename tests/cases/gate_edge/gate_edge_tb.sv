//==============================================================================
// gate_edge_tb.sv : root clock gate edges on the kit's cell models
//==============================================================================
`timescale 1ps/1ps

module gate_edge_tb;

  localparam HALF_PS = 6667;

  // The lane's clock pin passes a continuous assignment with this delay.
  // At 0 it adds no time, only a later step of the same time slot, by which
  // the kit's UDP flops in Verilator have already changed. The bad input
  // sets 1 ns, which breaks hold from ctl_run, so the lane takes ctl_run on
  // its launch edge.
  parameter LANE_CLOCK_DELAY_PS = 0;

  // Edge numbers that a synchronous circuit with its hold checks met gives
  localparam EN_EDGE   = 4;
  localparam RUN_EDGE  = 5;
  localparam PICK_EDGE = 8;
  localparam PICKS     = 4;

  reg clk;
  reg rst_n;
  reg en_next;
  reg run_next;
  reg pick;

  //----------------------------------------------------------------------------
  // Port buffer tree to the root gates
  //----------------------------------------------------------------------------
  // Cell types and depths are those of the final top of run R3, from the clk
  // port to u_cg_lane0, u_cg_bank and u_cg_sram_rd0, to the sequencer's
  // registers, and from each gate to the registers behind it.

  wire port_buffer;
  wire port_trunk;
  wire port_leaf;

  sky130_fd_sc_hd__clkbuf_16 clk_port_buffer (.A(clk),         .X(port_buffer));
  sky130_fd_sc_hd__clkbuf_16 clk_port_trunk  (.A(port_buffer), .X(port_trunk));
  sky130_fd_sc_hd__clkbuf_16 clk_port_leaf   (.A(port_trunk),  .X(port_leaf));

  //----------------------------------------------------------------------------
  // Sequencer registers on the free clock
  //----------------------------------------------------------------------------

  wire [9:0] register_tree;

  sky130_fd_sc_hd__clkbuf_4       register_tree_0 (.A(port_leaf),        .X(register_tree[0]));
  sky130_fd_sc_hd__clkdlybuf4s25_2 register_tree_1 (.A(register_tree[0]), .X(register_tree[1]));
  sky130_fd_sc_hd__clkbuf_16      register_tree_2 (.A(register_tree[1]), .X(register_tree[2]));
  sky130_fd_sc_hd__clkbuf_16      register_tree_3 (.A(register_tree[2]), .X(register_tree[3]));
  sky130_fd_sc_hd__clkbuf_16      register_tree_4 (.A(register_tree[3]), .X(register_tree[4]));
  sky130_fd_sc_hd__clkbuf_16      register_tree_5 (.A(register_tree[4]), .X(register_tree[5]));
  sky130_fd_sc_hd__clkbuf_16      register_tree_6 (.A(register_tree[5]), .X(register_tree[6]));
  sky130_fd_sc_hd__clkdlybuf4s25_2 register_tree_7 (.A(register_tree[6]), .X(register_tree[7]));
  sky130_fd_sc_hd__clkbuf_8       register_tree_8 (.A(register_tree[7]), .X(register_tree[8]));
  assign register_tree[9] = register_tree[8];

  wire lane_clk_en;
  wire lane_clk_en_buffered;
  wire bank_clk_en;
  wire ctl_run;

  sky130_fd_sc_hd__sdfrtp_4 lane_clk_en_reg (.CLK(register_tree[9]), .D(en_next), .RESET_B(rst_n),
                                             .SCD(1'b0), .SCE(1'b0), .Q(lane_clk_en));
  sky130_fd_sc_hd__buf_2    lane_clk_en_buf (.A(lane_clk_en), .X(lane_clk_en_buffered));
  sky130_fd_sc_hd__sdfrtp_4 bank_clk_en_reg (.CLK(register_tree[9]), .D(1'b1), .RESET_B(rst_n),
                                             .SCD(1'b0), .SCE(1'b0), .Q(bank_clk_en));
  sky130_fd_sc_hd__sdfrtp_4 ctl_run_reg     (.CLK(register_tree[9]), .D(run_next), .RESET_B(rst_n),
                                             .SCD(1'b0), .SCE(1'b0), .Q(ctl_run));

  //----------------------------------------------------------------------------
  // Lane gate and a lane register that takes ctl_run
  //----------------------------------------------------------------------------

  wire       lane_gclk;
  wire [8:0] lane_tree;
  wire       lane_pin;

  sky130_fd_sc_hd__sdlclkp_4 u_cg_lane0 (.CLK(port_leaf), .GATE(lane_clk_en_buffered), .SCE(1'b0), .GCLK(lane_gclk));

  sky130_fd_sc_hd__clkbuf_16 lane_tree_0 (.A(lane_gclk),    .X(lane_tree[0]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_1 (.A(lane_tree[0]), .X(lane_tree[1]));
  assign #(LANE_CLOCK_DELAY_PS) lane_pin = lane_tree[1];

  sky130_fd_sc_hd__clkbuf_16 lane_tree_2 (.A(lane_pin),     .X(lane_tree[2]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_3 (.A(lane_tree[2]), .X(lane_tree[3]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_4 (.A(lane_tree[3]), .X(lane_tree[4]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_5 (.A(lane_tree[4]), .X(lane_tree[5]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_6 (.A(lane_tree[5]), .X(lane_tree[6]));
  sky130_fd_sc_hd__clkbuf_2  lane_tree_7 (.A(lane_tree[6]), .X(lane_tree[7]));
  sky130_fd_sc_hd__clkbuf_16 lane_tree_8 (.A(lane_tree[7]), .X(lane_tree[8]));

  wire ctl_run_top;
  wire ctl_run_lane;
  wire lane_run;

  sky130_fd_sc_hd__buf_4    ctl_run_top_buf  (.A(ctl_run),     .X(ctl_run_top));
  sky130_fd_sc_hd__buf_4    ctl_run_lane_buf (.A(ctl_run_top), .X(ctl_run_lane));
  sky130_fd_sc_hd__sdfrtp_2 lane_run_reg     (.CLK(lane_tree[8]), .D(ctl_run_lane), .RESET_B(rst_n),
                                              .SCD(1'b0), .SCE(1'b0), .Q(lane_run));

`ifdef GATE_EDGE_LANE
  // The routed lane's own netlist behind the same gate, read at the replica
  // state bit that takes ctl_run

  wire lane_state_run;

  cfg_lane u_lane (
    .clk                (lane_pin),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (),
    .in_valid           (1'b0),
    .in_data            (32'd0),
    .in_room            (),
    .fw_valid           (),
    .fw_addr            (),
    .fw_word            (),
    .fw_data            (),
    .rb_req             (),
    .rb_addr            (),
    .rb_word            (),
    .rb_valid           (1'b0),
    .rb_data            (32'd0),
    .gl_rd_req          (),
    .gl_rd_frame        (),
    .gl_rd_bank         (2'd0),
    .gl_rd_valid        (1'b0),
    .gl_rd_data         (26'd0),
    .gl_rd_uncorr       (1'b0),
    .gl_wr_req          (),
    .gl_wr_frame        (),
    .gl_wr_data         (),
    .gl_wr_poison       (),
    .gl_wr_bank         (2'd0),
    .ctl_run            (ctl_run_top),
    .ctl_mode           (2'd0),
    .ctl_start          (1'b0),
    .ctl_pause          (1'b0),
    .ctl_hold           (1'b0),
    .ctl_inj_header     (1'b0),
    .ctl_inj_bit        (18'd0),
    .ctl_inj_count      (2'd0),
    .ctl_inj_frame      (9'd0),
    .ctl_inj_mask       (3'd0),
    .ctl_inj_word       (6'd0),
    .sts_done           (),
    .sts_idle           (),
    .sts_inj_done       (),
    .sts_mismatch       (),
    .sts_resync         (),
    .sts_mismatch_count (),
    .sts_mismatch_frame (),
    .sts_resync_frame   (),
    .sts_resync_rep     ()
  );

  assign lane_state_run = u_lane.\state0[15] ;
`else
  wire lane_state_run = lane_run;
`endif

  //----------------------------------------------------------------------------
  // Bank gate, a read request register and the SRAM read clock gate
  //----------------------------------------------------------------------------

  wire       bank_gclk;
  wire [7:0] bank_tree;
  wire       rd_req_valid;
  wire       sram_rd_clk;

  sky130_fd_sc_hd__sdlclkp_4 u_cg_bank (.CLK(port_leaf), .GATE(bank_clk_en), .SCE(1'b0), .GCLK(bank_gclk));

  sky130_fd_sc_hd__clkbuf_16       bank_tree_0 (.A(bank_gclk),    .X(bank_tree[0]));
  sky130_fd_sc_hd__clkbuf_16       bank_tree_1 (.A(bank_tree[0]), .X(bank_tree[1]));
  sky130_fd_sc_hd__clkbuf_16       bank_tree_2 (.A(bank_tree[1]), .X(bank_tree[2]));
  sky130_fd_sc_hd__clkbuf_16       bank_tree_3 (.A(bank_tree[2]), .X(bank_tree[3]));
  sky130_fd_sc_hd__clkbuf_8        bank_tree_4 (.A(bank_tree[3]), .X(bank_tree[4]));
  sky130_fd_sc_hd__clkdlybuf4s25_2 bank_tree_5 (.A(bank_tree[4]), .X(bank_tree[5]));
  sky130_fd_sc_hd__clkbuf_4        bank_tree_6 (.A(bank_tree[5]), .X(bank_tree[6]));
  sky130_fd_sc_hd__clkbuf_8        bank_tree_7 (.A(bank_tree[6]), .X(bank_tree[7]));

  sky130_fd_sc_hd__sdfrtp_1 rd_req_valid_reg (.CLK(bank_tree[7]), .D(pick), .RESET_B(rst_n),
                                               .SCD(1'b0), .SCE(1'b0), .Q(rd_req_valid));

  sky130_fd_sc_hd__sdlclkp_4 u_cg_sram_rd0 (.CLK(port_leaf), .GATE(rd_req_valid), .SCE(1'b0), .GCLK(sram_rd_clk));

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------
  // Every input changes at a falling edge, far from the rising edges.

  integer edge_count;

  initial begin
    clk      = 1'b0;
    rst_n    = 1'b1;
    en_next  = 1'b0;
    run_next = 1'b0;
    pick     = 1'b0;
    edge_count = 0;
    if ($test$plusargs("vcd")) begin
      $dumpfile("gate_edge.vcd");
      $dumpvars(0, gate_edge_tb);
    end

    // Reset falls after time zero, so that flop models with an edge
    // triggered reset see it asserted as well.
    #1;
    rst_n = 1'b0;
  end

  always #HALF_PS clk = ~clk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk) begin
    rst_n    <= (edge_count >= 1);
    en_next  <= (edge_count >= EN_EDGE - 1);
    run_next <= (edge_count >= RUN_EDGE - 1);
    pick     <= (edge_count >= PICK_EDGE - 1) && (edge_count < PICK_EDGE - 1 + PICKS);
  end

  //----------------------------------------------------------------------------
  // Edges seen
  //----------------------------------------------------------------------------
  // Registers are read 2 ns after each rising edge, once every flop output
  // has settled, and the gate outputs in the middle of the high phase.

  integer lane_first = 0;
  integer run_first  = 0;
  integer state_first = 0;
  integer sram_first = 0;
  integer sram_count = 0;
  integer sram_last  = 0;

  always @(posedge clk) begin
    #2000;
    $display("GATE_EDGE edge %0d at %0d ps: lane_clk_en %b ctl_run %b lane_gclk %b lane_run %b lane_state_run %b rd_req_valid %b sram_rd_clk %b",
             edge_count, $time - 2000, lane_clk_en, ctl_run, lane_gclk, lane_run, lane_state_run, rd_req_valid, sram_rd_clk);
    if (lane_gclk === 1'b1 && lane_first == 0)
      lane_first = edge_count;
    if (lane_run === 1'b1 && run_first == 0)
      run_first = edge_count;
    if (lane_state_run === 1'b1 && state_first == 0)
      state_first = edge_count;
    if (sram_rd_clk === 1'b1) begin
      if (sram_first == 0)
        sram_first = edge_count;
      sram_count = sram_count + 1;
      sram_last  = edge_count;
    end
  end

  //----------------------------------------------------------------------------
  // Verdict
  //----------------------------------------------------------------------------
  // The lane gate first pulses on the edge after lane_clk_en rose, and the
  // lane register takes ctl_run one edge after the edge that launched it.
  // The SRAM gate pulses once for each cycle of rd_req_valid, from the edge
  // after it rose.

  initial begin
    #(2 * HALF_PS * 16);
    $display("GATE_EDGE lane gate first pulse at edge %0d (expected %0d)", lane_first, EN_EDGE + 1);
    $display("GATE_EDGE lane_run first high after edge %0d (expected %0d, ctl_run launched at edge %0d)",
             run_first, RUN_EDGE + 1, RUN_EDGE);
    $display("GATE_EDGE lane_state_run first high after edge %0d (expected %0d)", state_first, RUN_EDGE + 1);
    $display("GATE_EDGE SRAM gate pulses at edges %0d to %0d, %0d in all (expected %0d to %0d, %0d)",
             sram_first, sram_last, sram_count, PICK_EDGE + 1, PICK_EDGE + PICKS, PICKS);
    if (lane_first == EN_EDGE + 1 && run_first == RUN_EDGE + 1 && state_first == RUN_EDGE + 1 &&
        sram_first == PICK_EDGE + 1 && sram_last == PICK_EDGE + PICKS && sram_count == PICKS)
      $display("GATE_EDGE PASS");
    else
      $display("GATE_EDGE FAIL");
    $finish;
  end

endmodule

//==============================================================================
// reset_xcheck_tb.sv : four-state reset check of upland_cfg
//==============================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD  = 13.333;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_OFFSET = 3.7;
  localparam int  RESET_CYCLES = 4;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_STATUS   = 8'h02;
  localparam logic [7:0] REG_LOG0     = 8'h04;
  localparam logic [7:0] STATUS_OK    = 8'h01;

  localparam logic [8:0] LOAD_FRAME   = 9'd5;
  localparam int         SCRUB_WORDS  = 8 * 64;
  localparam int         RB_LATENCY   = 2;

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // ring_clk has its own phase, as it is asynchronous to clk
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;
  logic         str_valid;
  logic [127:0] str_data;
  logic         str_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         fw_valid [4];
  logic [8:0]   fw_addr  [4];
  logic [5:0]   fw_word  [4];
  logic [31:0]  fw_data  [4];
  logic         rb_req   [4];
  logic [8:0]   rb_addr  [4];
  logic [5:0]   rb_word  [4];
  logic         rb_valid [4];
  logic [31:0]  rb_data  [4];

  upland_cfg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .str_valid      (str_valid),
    .str_data       (str_data),
    .str_ready      (str_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .qnw_fw_valid   (fw_valid[0]),
    .qnw_fw_addr    (fw_addr[0]),
    .qnw_fw_word    (fw_word[0]),
    .qnw_fw_data    (fw_data[0]),
    .qnw_rb_req     (rb_req[0]),
    .qnw_rb_addr    (rb_addr[0]),
    .qnw_rb_word    (rb_word[0]),
    .qnw_rb_valid   (rb_valid[0]),
    .qnw_rb_data    (rb_data[0]),
    .qne_fw_valid   (fw_valid[1]),
    .qne_fw_addr    (fw_addr[1]),
    .qne_fw_word    (fw_word[1]),
    .qne_fw_data    (fw_data[1]),
    .qne_rb_req     (rb_req[1]),
    .qne_rb_addr    (rb_addr[1]),
    .qne_rb_word    (rb_word[1]),
    .qne_rb_valid   (rb_valid[1]),
    .qne_rb_data    (rb_data[1]),
    .qsw_fw_valid   (fw_valid[2]),
    .qsw_fw_addr    (fw_addr[2]),
    .qsw_fw_word    (fw_word[2]),
    .qsw_fw_data    (fw_data[2]),
    .qsw_rb_req     (rb_req[2]),
    .qsw_rb_addr    (rb_addr[2]),
    .qsw_rb_word    (rb_word[2]),
    .qsw_rb_valid   (rb_valid[2]),
    .qsw_rb_data    (rb_data[2]),
    .qse_fw_valid   (fw_valid[3]),
    .qse_fw_addr    (fw_addr[3]),
    .qse_fw_word    (fw_word[3]),
    .qse_fw_data    (fw_data[3]),
    .qse_rb_req     (rb_req[3]),
    .qse_rb_addr    (rb_addr[3]),
    .qse_rb_word    (rb_word[3]),
    .qse_rb_valid   (rb_valid[3]),
    .qse_rb_data    (rb_data[3])
  );

  // The SRAM model starts its output registers at zero; make them unknown too
  initial begin
    #(1.0);
    dut.u_bank0.u_sram.dout0 = 'x;
    dut.u_bank0.u_sram.dout1 = 'x;
    dut.u_bank1.u_sram.dout0 = 'x;
    dut.u_bank1.u_sram.dout1 = 'x;
    dut.u_bank2.u_sram.dout0 = 'x;
    dut.u_bank2.u_sram.dout1 = 'x;
    dut.u_bank3.u_sram.dout0 = 'x;
    dut.u_bank3.u_sram.dout1 = 'x;
  end

  //----------------------------------------------------------------------------
  // Root clock gates and macro pins
  //----------------------------------------------------------------------------

  // Only cell and macro pins are probed, because their instance names are
  // the same in the RTL and in the netlists
  logic [3:0]  lane_enable;
  logic [3:0]  lane_gclk;
  logic        bank_enable;
  logic        bank_gclk;
  logic [3:0]  sram_rd_enable;
  logic [3:0]  sram_rd_gclk;
  logic [3:0]  sram_wr_enable;
  logic [3:0]  sram_wr_gclk;
  logic [3:0]  sram_rd_csb;
  logic [3:0]  sram_wr_csb;
  logic [8:0]  sram_rd_addr [4];
  logic [8:0]  sram_wr_addr [4];
  logic [31:0] sram_wr_data [4];

  assign lane_enable     = {dut.u_cg_lane3.u_cell.GATE, dut.u_cg_lane2.u_cell.GATE,
                            dut.u_cg_lane1.u_cell.GATE, dut.u_cg_lane0.u_cell.GATE};
  assign lane_gclk       = {dut.u_cg_lane3.u_cell.GCLK, dut.u_cg_lane2.u_cell.GCLK,
                            dut.u_cg_lane1.u_cell.GCLK, dut.u_cg_lane0.u_cell.GCLK};
  assign bank_enable     = dut.u_cg_bank.u_cell.GATE;
  assign bank_gclk       = dut.u_cg_bank.u_cell.GCLK;
  assign sram_rd_enable  = {dut.u_cg_sram_rd3.u_cell.GATE, dut.u_cg_sram_rd2.u_cell.GATE,
                            dut.u_cg_sram_rd1.u_cell.GATE, dut.u_cg_sram_rd0.u_cell.GATE};
  assign sram_rd_gclk    = {dut.u_cg_sram_rd3.u_cell.GCLK, dut.u_cg_sram_rd2.u_cell.GCLK,
                            dut.u_cg_sram_rd1.u_cell.GCLK, dut.u_cg_sram_rd0.u_cell.GCLK};
  assign sram_wr_enable  = {dut.u_cg_sram_wr3.u_cell.GATE, dut.u_cg_sram_wr2.u_cell.GATE,
                            dut.u_cg_sram_wr1.u_cell.GATE, dut.u_cg_sram_wr0.u_cell.GATE};
  assign sram_wr_gclk    = {dut.u_cg_sram_wr3.u_cell.GCLK, dut.u_cg_sram_wr2.u_cell.GCLK,
                            dut.u_cg_sram_wr1.u_cell.GCLK, dut.u_cg_sram_wr0.u_cell.GCLK};
  assign sram_rd_csb     = {dut.u_bank3.u_sram.csb1, dut.u_bank2.u_sram.csb1,
                            dut.u_bank1.u_sram.csb1, dut.u_bank0.u_sram.csb1};
  assign sram_wr_csb     = {dut.u_bank3.u_sram.csb0, dut.u_bank2.u_sram.csb0,
                            dut.u_bank1.u_sram.csb0, dut.u_bank0.u_sram.csb0};
  assign sram_rd_addr[0] = dut.u_bank0.u_sram.addr1;
  assign sram_rd_addr[1] = dut.u_bank1.u_sram.addr1;
  assign sram_rd_addr[2] = dut.u_bank2.u_sram.addr1;
  assign sram_rd_addr[3] = dut.u_bank3.u_sram.addr1;
  assign sram_wr_addr[0] = dut.u_bank0.u_sram.addr0;
  assign sram_wr_addr[1] = dut.u_bank1.u_sram.addr0;
  assign sram_wr_addr[2] = dut.u_bank2.u_sram.addr0;
  assign sram_wr_addr[3] = dut.u_bank3.u_sram.addr0;
  assign sram_wr_data[0] = dut.u_bank0.u_sram.din0;
  assign sram_wr_data[1] = dut.u_bank1.u_sram.din0;
  assign sram_wr_data[2] = dut.u_bank2.u_sram.din0;
  assign sram_wr_data[3] = dut.u_bank3.u_sram.din0;

  //----------------------------------------------------------------------------
  // Unknown-value monitors
  //----------------------------------------------------------------------------

  int    unknown_samples;
  int    unknown_after_release;
  int    checked_samples;
  int    errors;
  bit    core_watch;
  bit    ring_watch;
  bit    released;
  real   first_unknown_ns;
  real   last_unknown_ns;
  string last_unknown_name;
  string unknown_names [$];

  initial begin
    unknown_samples       = 0;
    unknown_after_release = 0;
    checked_samples       = 0;
    errors                = 0;
    core_watch            = 1'b0;
    ring_watch            = 1'b0;
    released              = 1'b0;
    first_unknown_ns      = -1.0;
    last_unknown_ns       = -1.0;
    last_unknown_name     = "";
  end

  task automatic check_known(input string name, input logic [127:0] value);
    bit seen;
    checked_samples++;
    if ((^value) === 1'bx) begin
      unknown_samples++;
      if (first_unknown_ns < 0.0) begin
        first_unknown_ns = $realtime;
      end
      if (released) begin
        unknown_after_release++;
        last_unknown_ns   = $realtime;
        last_unknown_name = name;
      end
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("reset_xcheck: UNKNOWN %s = 'h%0h at %0.3f ns", name, value, $realtime);
      end

      // The first unknown sample of every signal is reported, so that one
      // signal cannot hide the others behind the report limit
      seen = 1'b0;
      foreach (unknown_names[n]) begin
        seen |= (unknown_names[n] == name);
      end
      if (!seen) begin
        unknown_names.push_back(name);
        if (unknown_samples > REPORT_LIMIT) begin
          $display("reset_xcheck: UNKNOWN %s = 'h%0h at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endtask

  task automatic fail(input string text);
    errors++;
    $display("reset_xcheck: ERROR %s at %0.3f ns", text, $realtime);
  endtask

  // Core outputs are sampled on the falling edge of clk, halfway between
  // the edges that change them
  always @(negedge clk) begin
    if (core_watch) begin
      check_known("str_ready", str_ready);
      check_known("scan_out", scan_out);
      for (int i = 0; i < 4; i++) begin
        check_known($sformatf("lane %0d fw_valid", i), fw_valid[i]);
        check_known($sformatf("lane %0d rb_req", i), rb_req[i]);
        if (fw_valid[i] === 1'b1) begin
          check_known($sformatf("lane %0d fw_addr", i), fw_addr[i]);
          check_known($sformatf("lane %0d fw_word", i), fw_word[i]);
          check_known($sformatf("lane %0d fw_data", i), fw_data[i]);
        end
        if (rb_req[i] === 1'b1) begin
          check_known($sformatf("lane %0d rb_addr", i), rb_addr[i]);
          check_known($sformatf("lane %0d rb_word", i), rb_word[i]);
        end
      end
    end
  end

  // The SRAM model ignores a write or read at an unknown address, and a
  // gated clock with an unknown enable clocks every register behind it, so
  // the macro pins and the root gates are watched as well
  always @(negedge clk) begin
    if (core_watch) begin
      check_known("u_cg_lane* enable", lane_enable);
      check_known("u_cg_bank enable", bank_enable);
      check_known("u_cg_sram_rd* enable", sram_rd_enable);
      check_known("u_cg_sram_wr* enable", sram_wr_enable);
      check_known("u_bank* csb1", sram_rd_csb);
      check_known("u_bank* csb0", sram_wr_csb);
      for (int b = 0; b < 4; b++) begin
        if (sram_rd_csb[b] === 1'b0) begin
          check_known($sformatf("u_bank%0d addr1", b), sram_rd_addr[b]);
        end
        if (sram_wr_csb[b] === 1'b0) begin
          check_known($sformatf("u_bank%0d addr0", b), sram_wr_addr[b]);
          check_known($sformatf("u_bank%0d din0", b), sram_wr_data[b]);
        end
      end
    end
  end

  // A gated clock is low whenever clk is, so it is sampled in the high phase
  always @(posedge clk) begin
    #(1.0);
    if (core_watch) begin
      check_known("u_cg_lane* gclk", lane_gclk);
      check_known("u_cg_bank gclk", bank_gclk);
      check_known("u_cg_sram_rd* gclk", sram_rd_gclk);
      check_known("u_cg_sram_wr* gclk", sram_wr_gclk);
    end
  end

  // Every byte leaves the ring node, valid or not, so the data is checked
  // in every cycle
  always @(negedge ring_clk) begin
    if (ring_watch) begin
      check_known("ring_out_valid", ring_out_valid);
      check_known("ring_out_data", ring_out_data);
    end
  end

  //----------------------------------------------------------------------------
  // Quadrant model
  //----------------------------------------------------------------------------

  logic [31:0] frame_store [4][64];
  int          fw_count    [4];
  int          rb_count    [4];
  logic        rb_pipe_valid [4][RB_LATENCY];
  logic [31:0] rb_pipe_data  [4][RB_LATENCY];

  initial begin
    for (int i = 0; i < 4; i++) begin
      fw_count[i] = 0;
      rb_count[i] = 0;
      rb_valid[i] = 1'b0;
      rb_data[i]  = 32'h0;
      for (int s = 0; s < RB_LATENCY; s++) begin
        rb_pipe_valid[i][s] = 1'b0;
        rb_pipe_data[i][s]  = 32'h0;
      end
    end
  end

  // Frames other than the loaded one read back as zero, which a scrub of a
  // frame that is not loaded never compares
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (fw_valid[i] === 1'b1) begin
        fw_count[i]++;
        if (fw_addr[i] === LOAD_FRAME) begin
          frame_store[i][fw_word[i]] = fw_data[i];
        end else begin
          fail($sformatf("lane %0d wrote frame %0d, expected %0d", i, fw_addr[i], LOAD_FRAME));
        end
      end
      rb_valid[i] <= rb_pipe_valid[i][RB_LATENCY-1];
      rb_data[i]  <= rb_pipe_data[i][RB_LATENCY-1];
      for (int s = RB_LATENCY - 1; s > 0; s--) begin
        rb_pipe_valid[i][s] = rb_pipe_valid[i][s-1];
        rb_pipe_data[i][s]  = rb_pipe_data[i][s-1];
      end
      rb_pipe_valid[i][0] = (rb_req[i] === 1'b1);
      rb_pipe_data[i][0]  = 32'h0;
      if (rb_req[i] === 1'b1) begin
        rb_count[i]++;
        if (rb_addr[i] === LOAD_FRAME) begin
          rb_pipe_data[i][0] = frame_store[i][rb_word[i]];
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Ring master
  //----------------------------------------------------------------------------

  logic [7:0] reply [4];

  // One message of four bytes; the reply is the run that leaves the node
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] wdata,
                             output logic [7:0] rdata, output logic [7:0] status);
    logic [7:0] message [4];
    int         taken;
    int         waited;
    message[0] = {write, NODE_ADDRESS[6:0]};
    message[1] = address;
    message[2] = write ? wdata : 8'h00;
    message[3] = 8'h00;
    for (int b = 0; b < 4; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = message[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    taken  = 0;
    waited = 0;
    while (taken < 4 && waited < 16) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        reply[taken] = ring_out_data;
        taken++;
      end else if (taken > 0) begin
        break;
      end
      waited++;
    end
    if (taken != 4) begin
      fail($sformatf("ring access to 0x%02h returned %0d bytes", address, taken));
      rdata  = 8'hxx;
      status = 8'hxx;
    end else begin
      rdata  = reply[2];
      status = reply[3];
    end
    // Keep 12 ring cycles between headers to this node
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] rdata);
    logic [7:0] status;
    ring_access(1'b0, address, 8'h00, rdata, status);
    if (status !== STATUS_OK) begin
      fail($sformatf("read of 0x%02h answered status 0x%02h", address, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] wdata);
    logic [7:0] rdata;
    logic [7:0] status;
    ring_access(1'b1, address, wdata, rdata, status);
    if (status !== STATUS_OK) begin
      fail($sformatf("write of 0x%02h answered status 0x%02h", address, status));
    end
  endtask

  //----------------------------------------------------------------------------
  // Stream source
  //----------------------------------------------------------------------------

  function automatic logic [31:0] stream_word(input int lane, input int index);
    if (index == 0) begin
      return {4'h1, 10'd0, 9'd0, LOAD_FRAME};
    end
    return {lane[7:0], 8'h5A, 8'(index), 8'(index * 7 + lane)};
  endfunction

  // One packet of one frame in every slot
  task automatic send_packet();
    int index;
    index = 0;
    while (index < 65) begin
      @(negedge clk);
      str_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        str_data[32*i +: 32] = stream_word(i, index);
      end
      @(posedge clk);
      if (str_ready === 1'b1) begin
        index++;
      end
    end
    @(negedge clk);
    str_valid = 1'b0;
    str_data  = '0;
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  logic [7:0] value;
  int         polls;
  int         cycles;
  bit         all_done;

  initial begin
    rst_n         = 1'bx;
    ring_rst_n    = 1'bx;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    str_valid     = 1'b0;
    str_data      = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    // Both resets asserted together at power-up, each for exactly its
    // minimum length
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset_xcheck: resets asserted at %0.3f ns", $realtime);
    #(0.5);
    core_watch = 1'b1;
    ring_watch = 1'b1;
    fork
      begin
        #(RESET_CYCLES * CLK_PERIOD - 0.5);
        rst_n = 1'b1;
        $display("reset_xcheck: rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(RESET_CYCLES * RING_PERIOD - 0.5);
        ring_rst_n = 1'b1;
        $display("reset_xcheck: ring_rst_n released at %0.3f ns", $realtime);
      end
    join
    released = 1'b1;

    // First ring access, during the bank initialization
    repeat (3) @(negedge ring_clk);
    ring_read(REG_ID, value);
    if (value !== 8'hC7) begin
      fail($sformatf("ID read 0x%02h", value));
    end

    polls = 0;
    value = 8'h00;
    while (value[0] !== 1'b1 && polls < 40) begin
      ring_read(REG_STATUS, value);
      polls++;
    end
    if (value[0] !== 1'b1) begin
      fail("STATUS.INIT_DONE did not rise");
    end
    $display("reset_xcheck: bank initialization done by %0.3f ns (%0d status reads)", $realtime, polls);

    // Load one frame into every quadrant
    ring_write(REG_CTRL, 8'h01);
    cycles = 0;
    while (str_ready !== 1'b1 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (str_ready !== 1'b1) begin
      fail("str_ready did not rise in load mode");
    end
    send_packet();
    cycles = 0;
    all_done = 1'b0;
    while (!all_done && cycles < 300) begin
      @(posedge clk);
      cycles++;
      all_done = 1'b1;
      for (int i = 0; i < 4; i++) begin
        all_done &= (fw_count[i] >= 64);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (fw_count[i] != 64) begin
        fail($sformatf("lane %0d wrote %0d words, expected 64", i, fw_count[i]));
      end
    end
    $display("reset_xcheck: frame %0d written to every quadrant by %0.3f ns", LOAD_FRAME, $realtime);

    // Scrub the first frames, whose lookups read initialized and loaded entries
    ring_write(REG_CTRL, 8'h02);
    cycles = 0;
    all_done = 1'b0;
    while (!all_done && cycles < SCRUB_WORDS + 800) begin
      @(posedge clk);
      cycles++;
      all_done = 1'b1;
      for (int i = 0; i < 4; i++) begin
        all_done &= (rb_count[i] >= SCRUB_WORDS);
      end
    end
    if (!all_done) begin
      fail("the scrub did not read back 8 frames in every lane");
    end
    repeat (20) @(posedge clk);
    ring_read(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("STATUS 0x%02h in scrub", value));
    end
    ring_read(REG_LOG0, value);
    if (value !== 8'h00) begin
      fail($sformatf("the error log holds a record (LOG0 0x%02h) after a clean scrub", value));
    end
    $display("reset_xcheck: %0d read-backs per lane by %0.3f ns", rb_count[0], $realtime);

    // Result
    $display("reset_xcheck: %0d samples checked, %0d unknown, %0d of them after both resets ended",
             checked_samples, unknown_samples, unknown_after_release);
    if (unknown_after_release != 0) begin
      $display("reset_xcheck: last unknown sample %s at %0.3f ns", last_unknown_name, last_unknown_ns);
    end
    foreach (unknown_names[n]) begin
      $display("reset_xcheck: unknown in some sample: %s", unknown_names[n]);
    end
    if (unknown_samples != 0 || errors != 0) begin
      $display("reset_xcheck: FAIL %0d unknown samples (first at %0.3f ns), %0d other errors",
               unknown_samples, first_unknown_ns, errors);
      $fatal(1, "reset_xcheck failed");
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $display("reset_xcheck: FAIL watchdog at %0.3f ns", $realtime);
    $fatal(1, "reset_xcheck timed out");
  end

endmodule

//==============================================================================
// scan_shift_tb.sv : scan shift through the lane's four chains
//==============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  CHAINS       = 4;
  localparam int  MARGIN       = 128;
  localparam int  MAX_CYCLES   = 4096;

  //----------------------------------------------------------------------------
  // Expected chain lengths
  //----------------------------------------------------------------------------

  int expected [CHAINS];
  int cycles;
  int length;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length)) begin
        $display("scan_shift: FAIL no length given for chain %0d", c);
        $fatal(1, "scan_shift: missing plusarg");
      end
      expected[c] = length;
      if (expected[c] < 1 || expected[c] + MARGIN > MAX_CYCLES) begin
        $display("scan_shift: FAIL chain %0d length %0d is out of range", c, expected[c]);
        $fatal(1, "scan_shift: bad plusarg");
      end
      if (expected[c] + MARGIN > cycles) begin
        cycles = expected[c] + MARGIN;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Lane netlist
  //----------------------------------------------------------------------------

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // Functional inputs are held low; with scan_en high no flop reads them
  cfg_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_data        (32'h0),
    .in_room        (),
    .fw_valid       (),
    .fw_addr        (),
    .fw_word        (),
    .fw_data        (),
    .rb_req         (),
    .rb_addr        (),
    .rb_word        (),
    .rb_valid       (1'b0),
    .rb_data        (32'h0),
    .gl_rd_req      (),
    .gl_rd_frame    (),
    .gl_rd_bank     (2'b0),
    .gl_rd_valid    (1'b0),
    .gl_rd_data     (26'h0),
    .gl_rd_uncorr   (1'b0),
    .gl_wr_req      (),
    .gl_wr_frame    (),
    .gl_wr_data     (),
    .gl_wr_poison   (),
    .gl_wr_bank     (2'b0),
    .ctl_run        (1'b0),
    .ctl_mode       (2'b0),
    .ctl_start      (1'b0),
    .ctl_pause      (1'b0),
    .ctl_hold       (1'b0),
    .ctl_inj_mask   (3'b0),
    .ctl_inj_bit    (18'h0),
    .ctl_inj_frame  (9'h0),
    .ctl_inj_word   (6'h0),
    .ctl_inj_header (1'b0),
    .ctl_inj_count  (2'b0),
    .sts_idle       (),
    .sts_done       (),
    .sts_resync     (),
    .sts_resync_rep (),
    .sts_resync_frame   (),
    .sts_mismatch       (),
    .sts_mismatch_frame (),
    .sts_mismatch_count (),
    .sts_inj_done       ()
  );

  //----------------------------------------------------------------------------
  // Patterns
  //----------------------------------------------------------------------------

  // A different 32-bit xorshift sequence for each chain, so that a chain
  // joined to another or shifted by one flop shows up as a mismatch
  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E3779B9 ^ (32'h01000193 * (c + 1));
      for (int t = 0; t < MAX_CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[c][t] = state[31];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  int errors;
  int observed;
  int first_bad;
  int first_known;
  int bad_bits;

  // scan_in starts unknown because the clock rises once before the first
  // pattern bit, and a known bit taken there would leave a cycle early
  initial begin
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 4'hx;
    errors    = 0;
    #1;

    // Bit t enters at the rising edge that ends cycle t and is sampled at
    // scan_out in cycle t + length, before the edge that would move it on
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
        scan_in[c]     = sent[c][t];
      end
    end

    // Every flop starts unknown, so nothing known may leave a chain before
    // its first pattern bit
    for (int c = 0; c < CHAINS; c++) begin
      first_known = -1;
      for (int t = 0; t < cycles && first_known < 0; t++) begin
        if (received[c][t] !== 1'bx) begin
          first_known = t;
        end
      end
      first_bad = -1;
      bad_bits  = 0;
      if (first_known != expected[c]) begin
        bad_bits++;
        first_bad = first_known;
        $display("scan_shift: chain %0d gave its first known bit in cycle %0d, expected %0d",
                 c, first_known, expected[c]);
      end
      for (int t = expected[c]; t < cycles; t++) begin
        if (received[c][t] !== sent[c][t - expected[c]]) begin
          bad_bits++;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end

      // The length at which the pattern does come out, for the message
      observed = -1;
      for (int d = 1; d < cycles - MARGIN / 2 && observed < 0; d++) begin
        observed = d;
        for (int t = d; t < cycles; t++) begin
          if (received[c][t] !== sent[c][t - d]) begin
            observed = -1;
            break;
          end
        end
      end

      if (bad_bits == 0) begin
        $display("scan_shift: chain %0d passed, %0d flops, %0d bits compared",
                 c, expected[c], cycles - expected[c]);
      end else begin
        errors++;
        if (observed > 0) begin
          $display("scan_shift: chain %0d FAILED, pattern comes out after %0d cycles, expected %0d",
                   c, observed, expected[c]);
        end else begin
          $display("scan_shift: chain %0d FAILED, %0d bits wrong from cycle %0d, and the pattern comes out at no length",
                   c, bad_bits, first_bad);
        end
      end
    end

    if (errors != 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan_shift failed");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule

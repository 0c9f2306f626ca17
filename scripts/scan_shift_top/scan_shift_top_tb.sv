//==============================================================================
// scan_shift_top_tb.sv : scan shift through all 21 chains of the top
//==============================================================================
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam real RING_PHASE   = 17.0;
  localparam int  CHAINS       = 21;
  localparam int  RING_CHAIN   = 20;
  localparam int  MARGIN       = 256;
  localparam int  MAX_LENGTH   = 3000;
  localparam int  MAX_CYCLES   = 2 * (MAX_LENGTH + MARGIN);

  //----------------------------------------------------------------------------
  // Expected lengths
  //----------------------------------------------------------------------------

  int expected [CHAINS];
  bit inverted [CHAINS];
  int pass_cycles;
  int value;

  initial begin
    pass_cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("scan_shift_top: FAIL no length given for chain %0d", c);
        $fatal(1, "scan_shift_top: missing plusarg");
      end
      expected[c] = value;
      if (value < 0 || value > MAX_LENGTH) begin
        $display("scan_shift_top: FAIL chain %0d length %0d is out of range", c, value);
        $fatal(1, "scan_shift_top: bad plusarg");
      end
      if (value + MARGIN > pass_cycles) begin
        pass_cycles = value + MARGIN;
      end
      inverted[c] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        inverted[c] = value[0];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Top netlist
  //----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  wire  [20:0]  scan_out;

  // Functional inputs are held low, and with scan_en high no flop reads them
  upland_cfg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .str_valid      (1'b0),
    .str_data       (128'h0),
    .str_ready      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h0),
    .ring_out_valid (),
    .ring_out_data  (),
    .qnw_fw_valid   (),
    .qnw_fw_addr    (),
    .qnw_fw_word    (),
    .qnw_fw_data    (),
    .qnw_rb_req     (),
    .qnw_rb_addr    (),
    .qnw_rb_word    (),
    .qnw_rb_valid   (1'b0),
    .qnw_rb_data    (32'h0),
    .qne_fw_valid   (),
    .qne_fw_addr    (),
    .qne_fw_word    (),
    .qne_fw_data    (),
    .qne_rb_req     (),
    .qne_rb_addr    (),
    .qne_rb_word    (),
    .qne_rb_valid   (1'b0),
    .qne_rb_data    (32'h0),
    .qsw_fw_valid   (),
    .qsw_fw_addr    (),
    .qsw_fw_word    (),
    .qsw_fw_data    (),
    .qsw_rb_req     (),
    .qsw_rb_addr    (),
    .qsw_rb_word    (),
    .qsw_rb_valid   (1'b0),
    .qsw_rb_data    (32'h0),
    .qse_fw_valid   (),
    .qse_fw_addr    (),
    .qse_fw_word    (),
    .qse_fw_data    (),
    .qse_rb_req     (),
    .qse_rb_addr    (),
    .qse_rb_word    (),
    .qse_rb_valid   (1'b0),
    .qse_rb_data    (32'h0)
  );

  //----------------------------------------------------------------------------
  // Patterns
  //----------------------------------------------------------------------------

  // Each chain gets its own xorshift sequence for one pass and its
  // complement for a second pass. A walking bit would repeat, and a chain
  // that is short or long by a whole period would still match it.
  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  int                    cycles;

  initial begin
    logic [31:0] state;
    #0.001;
    cycles = 2 * pass_cycles;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545F491 ^ (32'h9E3779B9 * (c + 1));
      for (int t = 0; t < pass_cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[c][t]               = state[31];
        sent[c][t + pass_cycles] = ~state[31];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Clocks and controls
  //----------------------------------------------------------------------------

  // Both clocks run at the shift period, ring_clk with its own phase
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 'x;
  end

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------

  // Bit t goes in after the falling edge of cycle t and leaves a chain of L
  // flops at the falling edge of cycle t + L. Each domain drives and samples
  // its own chains at its own falling edges. scan_in stays unknown until the
  // first falling edge, because a known bit taken at the rising edge before
  // it would leave a cycle early.
  bit core_done;
  bit ring_done;

  initial begin
    core_done = 1'b0;
    #0.002;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (c == RING_CHAIN) continue;
        received[c][t] = scan_out[c];
        scan_in[c]     = sent[c][t];
      end
    end
    core_done = 1'b1;
  end

  initial begin
    ring_done = 1'b0;
    #0.002;
    for (int t = 0; t < cycles; t++) begin
      @(negedge ring_clk);
      received[RING_CHAIN][t] = scan_out[RING_CHAIN];
      scan_in[RING_CHAIN]     = sent[RING_CHAIN][t];
    end
    ring_done = 1'b1;
  end

  //----------------------------------------------------------------------------
  // Compare
  //----------------------------------------------------------------------------

  int errors;
  int measured;
  int wrong;
  int unknown;
  int first_wrong;
  int first_known;
  bit match;
  string netlist_text;
  string measured_text;

  initial begin
    errors = 0;
    wait (core_done && ring_done);
    for (int c = 0; c < CHAINS; c++) begin

      // The delay at which the pattern comes back, searched over every length
      measured = -1;
      for (int d = 1; d < pass_cycles && measured < 0; d++) begin
        match = 1'b1;
        for (int t = d; t < cycles && match; t++) begin
          if (received[c][t] !== (sent[c][t - d] ^ inverted[c])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = d;
        end
      end

      // Every flop starts unknown, so nothing known may leave a chain before
      // the first pattern bit
      first_known = -1;
      for (int t = 0; t < cycles && first_known < 0; t++) begin
        if (received[c][t] !== 1'bx) begin
          first_known = t;
        end
      end

      wrong       = 0;
      unknown     = 0;
      first_wrong = -1;
      for (int t = expected[c]; expected[c] > 0 && t < cycles; t++) begin
        if (received[c][t] !== (sent[c][t - expected[c]] ^ inverted[c])) begin
          wrong++;
          if (received[c][t] === 1'bx || received[c][t] === 1'bz) begin
            unknown++;
          end
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end

      if (expected[c] > 0 && first_known != expected[c]) begin
        $display("scan_shift_top: chain %2d gave its first known bit in cycle %0d, expected %0d",
                 c, first_known, expected[c]);
      end
      if (unknown > 0) begin
        $display("scan_shift_top: chain %2d gave %0d unknown bits after cycle %0d", c, unknown, expected[c]);
      end

      netlist_text  = "none";
      measured_text = "none";
      if (expected[c] > 0) begin
        netlist_text = $sformatf("%4d", expected[c]);
      end
      if (measured > 0) begin
        measured_text = $sformatf("%4d", measured);
      end
      if (expected[c] > 0 && measured == expected[c] && wrong == 0 && first_known == expected[c]) begin
        $display("scan_shift_top: chain %2d netlist %s measured %s, %4d bits compared, PASS",
                 c, netlist_text, measured_text, cycles - expected[c]);
      end else begin
        errors++;
        $display("scan_shift_top: chain %2d netlist %s measured %s, %0d bits wrong from cycle %0d, FAIL",
                 c, netlist_text, measured_text, wrong, first_wrong);
      end
    end

    $display("scan_shift_top: %0d shift cycles in each domain, pattern and complement of %0d each",
             cycles, pass_cycles);
    if (errors != 0) begin
      $display("scan_shift_top: FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan_shift_top failed");
    end
    $display("scan_shift_top: PASS");
    $finish;
  end

endmodule

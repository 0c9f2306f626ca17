// ============================================================================
// upland_cfg_tb.sv : self-checking top-level testbench of Upland-CFG
// ============================================================================
`timescale 1ns/1ps

module upland_cfg_tb;

  import tb_env_pkg::*;

  tb_ports ports ();
  tb_env   env;

  string   test_name;
  int      seed;
  int      max_errors;
  real     period_ns;
  real     ring_period_ns;
  real     ring_phase_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The ring clock gets a seeded phase and, outside the workload, a seeded drift of up to
  // 0.1%, so the crossings meet every phase of the core clock.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 3;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    ring_phase_ns = 1.618 + real'((seed * 7919) % 9973) / 997.3;
    ring_period_ns = 50.0;
    if (test_name != "workload")
      ring_period_ns = 50.0 + real'((seed * 31) % 21 - 10) / 200.0;
  end

  initial begin
    ports.clk = 1'b0;
    #0.001;
    forever #(period_ns / 2.0) ports.clk = ~ports.clk;
  end

  initial begin
    ports.ring_clk = 1'b0;
    #0.002;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ports.ring_clk = ~ports.ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  upland_cfg dut (
    .clk           (ports.clk),
    .rst_n         (ports.rst_n),
    .ring_clk      (ports.ring_clk),
    .ring_rst_n    (ports.ring_rst_n),
    .scan_en       (ports.scan_en),
    .test_mode     (ports.test_mode),
    .scan_in       (ports.scan_in),
    .scan_out      (ports.scan_out),
    .str_valid     (ports.str_valid),
    .str_data      (ports.str_data),
    .str_ready     (ports.str_ready),
    .ring_in_valid (ports.ring_in_valid),
    .ring_in_data  (ports.ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_data (ports.ring_out_data),
    .qnw_fw_valid     (ports.fw_valid[0]),
    .qnw_fw_addr      (ports.fw_addr[0]),
    .qnw_fw_word      (ports.fw_word[0]),
    .qnw_fw_data      (ports.fw_data[0]),
    .qnw_rb_req       (ports.rb_req[0]),
    .qnw_rb_addr      (ports.rb_addr[0]),
    .qnw_rb_word      (ports.rb_word[0]),
    .qnw_rb_valid     (ports.rb_valid[0]),
    .qnw_rb_data      (ports.rb_data[0]),
    .qne_fw_valid     (ports.fw_valid[1]),
    .qne_fw_addr      (ports.fw_addr[1]),
    .qne_fw_word      (ports.fw_word[1]),
    .qne_fw_data      (ports.fw_data[1]),
    .qne_rb_req       (ports.rb_req[1]),
    .qne_rb_addr      (ports.rb_addr[1]),
    .qne_rb_word      (ports.rb_word[1]),
    .qne_rb_valid     (ports.rb_valid[1]),
    .qne_rb_data      (ports.rb_data[1]),
    .qsw_fw_valid     (ports.fw_valid[2]),
    .qsw_fw_addr      (ports.fw_addr[2]),
    .qsw_fw_word      (ports.fw_word[2]),
    .qsw_fw_data      (ports.fw_data[2]),
    .qsw_rb_req       (ports.rb_req[2]),
    .qsw_rb_addr      (ports.rb_addr[2]),
    .qsw_rb_word      (ports.rb_word[2]),
    .qsw_rb_valid     (ports.rb_valid[2]),
    .qsw_rb_data      (ports.rb_data[2]),
    .qse_fw_valid     (ports.fw_valid[3]),
    .qse_fw_addr      (ports.fw_addr[3]),
    .qse_fw_word      (ports.fw_word[3]),
    .qse_fw_data      (ports.fw_data[3]),
    .qse_rb_req       (ports.rb_req[3]),
    .qse_rb_addr      (ports.rb_addr[3]),
    .qse_rb_word      (ports.rb_word[3]),
    .qse_rb_valid     (ports.rb_valid[3]),
    .qse_rb_data      (ports.rb_data[3])
  );

  // ==========================================================================
  // Agents and run
  // ==========================================================================
  // The resets fall 1 ps after time zero, the precision of the timescale, so that the fall is an
  // event of its own and acts on a random start state at once.
  // test_mode is a static pin, so the run testmode holds it high from time zero. The other runs
  // drive it low with the resets.
  initial begin
    string run_name;
    bit    static_test_mode;
    static_test_mode = $value$plusargs("test=%s", run_name) && run_name == "testmode";
    ports.rst_n = 1'b1;
    ports.ring_rst_n = 1'b1;
    if (static_test_mode)
      ports.test_mode = 1'b1;
    #0.001;
    ports.rst_n = 1'b0;
    ports.ring_rst_n = 1'b0;
    ports.scan_en = 1'b0;
    ports.test_mode = static_test_mode;
    ports.scan_in = '0;
    ports.str_valid = 1'b0;
    ports.str_data = '0;
    ports.ring_in_valid = 1'b0;
    ports.ring_in_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ports.rb_valid[lane] = 1'b0;
      ports.rb_data[lane] = '0;
    end
    #0.001;
    env = new(ports, test_name, seed, max_errors, period_ns);
    $display("NOTE test %s seed %0d core period %0.3f ns ring period %0.3f ns phase %0.3f ns",
             test_name, seed, period_ns, ring_period_ns, ring_phase_ns);
    env.run();
  end

  always @(negedge ports.clk)
    if (env != null)
      env.core_step();

  always @(negedge ports.ring_clk)
    if (env != null)
      env.ring_step();

  always @(negedge ports.rst_n) begin
    #1;
    if (env != null)
      env.check_core_in_reset();
  end

  always @(negedge ports.ring_rst_n) begin
    #1;
    if (env != null)
      env.check_ring_in_reset();
  end

  // Reset length, counted at each rising edge of the reset's own clock
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge ports.clk)
    if (ports.rst_n === 1'b0)
      core_reset_edges++;

  always @(posedge ports.ring_clk)
    if (ports.ring_rst_n === 1'b0)
      ring_reset_edges++;

  always @(posedge ports.rst_n) begin
    if (env != null)
      env.check_reset_length(1'b0, core_reset_edges);
    core_reset_edges = 0;
  end

  always @(posedge ports.ring_rst_n) begin
    if (env != null)
      env.check_reset_length(1'b1, ring_reset_edges);
    ring_reset_edges = 0;
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (env != null && $realtime > env.deadline_ns)
        env.finish($sformatf("BENCH FAIL %s: watchdog at %0t, %s", test_name, $realtime, env.state_text()));
    end
  end

endmodule

//==============================================================================
// idle_power_tb.sv : activity window around the top-level testbench
//==============================================================================
`timescale 1ns/1ps

module idle_power_tb;

  upland_cfg_tb bench ();

  string vcd_file;
  real   window_from_ns;
  real   window_to_ns;
  bit    window_open;

  int    core_cycles;
  int    ring_cycles;
  int    stream_words;
  int    ring_in_bytes;
  int    ring_out_bytes;
  int    read_cycles [4];
  int    write_cycles [4];

  //----------------------------------------------------------------------------
  // Window
  //----------------------------------------------------------------------------
  // The trace starts at the window's start and the run ends at its end,
  // because $dumpoff is ignored by Verilator.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    if (!$value$plusargs("window_from_ns=%f", window_from_ns) ||
        !$value$plusargs("window_to_ns=%f", window_to_ns)) begin
      $display("IDLE_POWER ERROR no window given");
      $finish;
    end
    window_open = 1'b0;
    #(window_from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    window_open = 1'b1;

    // The check's bad input keeps the lanes clocked through the window, as
    // if their root clock gates had stayed open.
    if ($test$plusargs("lane_clocks_free")) begin
      $display("IDLE_POWER lane clocks held running through the window");
      force bench.dut.u_lane_nw.clk = bench.ports.clk;
      force bench.dut.u_lane_ne.clk = bench.ports.clk;
      force bench.dut.u_lane_sw.clk = bench.ports.clk;
      force bench.dut.u_lane_se.clk = bench.ports.clk;
    end

    #(window_to_ns - window_from_ns);
    window_open = 1'b0;
    $display("IDLE_POWER window %0.1f to %0.1f ns, %0d core cycles, %0d ring cycles",
             window_from_ns, window_to_ns, core_cycles, ring_cycles);
    $display("IDLE_POWER read-back cycles %0d %0d %0d %0d", read_cycles[0], read_cycles[1],
             read_cycles[2], read_cycles[3]);
    $display("IDLE_POWER frame-write cycles %0d %0d %0d %0d", write_cycles[0], write_cycles[1],
             write_cycles[2], write_cycles[3]);
    $display("IDLE_POWER stream words %0d, ring bytes in %0d out %0d", stream_words,
             ring_in_bytes, ring_out_bytes);
    $finish;
  end

  //----------------------------------------------------------------------------
  // Port activity inside the window
  //----------------------------------------------------------------------------
  always @(posedge bench.ports.clk)
    if (window_open) begin
      core_cycles++;
      if (bench.ports.str_valid && bench.ports.str_ready)
        stream_words++;
      for (int lane = 0; lane < 4; lane++) begin
        if (bench.ports.rb_req[lane])
          read_cycles[lane]++;
        if (bench.ports.fw_valid[lane])
          write_cycles[lane]++;
      end
    end

  always @(posedge bench.ports.ring_clk)
    if (window_open) begin
      ring_cycles++;
      if (bench.ports.ring_in_valid)
        ring_in_bytes++;
      if (bench.ports.ring_out_valid)
        ring_out_bytes++;
    end

endmodule

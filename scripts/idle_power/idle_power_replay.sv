//==============================================================================
// idle_power_replay.sv : recorded RTL traffic replayed on the netlists
//==============================================================================
`timescale 1ps/1ps

`include "idle_power_ports.svh"

module idle_power_replay_ports;

  reg            clk;
  reg            ring_clk;
  reg            rst_n;
  reg            ring_rst_n;
  reg            scan_en;
  reg            test_mode;
  reg   [20:0]   scan_in;
  wire  [20:0]   scan_out;
  reg            str_valid;
  reg   [127:0]  str_data;
  wire           str_ready;
  reg            ring_in_valid;
  reg   [7:0]    ring_in_data;
  wire           ring_out_valid;
  wire  [7:0]    ring_out_data;
  wire           fw_valid [4];
  wire  [8:0]    fw_addr  [4];
  wire  [5:0]    fw_word  [4];
  wire  [31:0]   fw_data  [4];
  wire           rb_req   [4];
  wire  [8:0]    rb_addr  [4];
  wire  [5:0]    rb_word  [4];
  reg            rb_valid [4];
  reg   [31:0]   rb_data  [4];

endmodule

module idle_power_replay;

  idle_power_replay_ports ports ();

  upland_cfg dut (
    .clk            (ports.clk),
    .rst_n          (ports.rst_n),
    .ring_clk       (ports.ring_clk),
    .ring_rst_n     (ports.ring_rst_n),
    .scan_en        (ports.scan_en),
    .test_mode      (ports.test_mode),
    .scan_in        (ports.scan_in),
    .scan_out       (ports.scan_out),
    .str_valid      (ports.str_valid),
    .str_data       (ports.str_data),
    .str_ready      (ports.str_ready),
    .ring_in_valid  (ports.ring_in_valid),
    .ring_in_data   (ports.ring_in_data),
    .ring_out_valid (ports.ring_out_valid),
    .ring_out_data  (ports.ring_out_data),
    .qnw_fw_valid   (ports.fw_valid[0]),
    .qnw_fw_addr    (ports.fw_addr[0]),
    .qnw_fw_word    (ports.fw_word[0]),
    .qnw_fw_data    (ports.fw_data[0]),
    .qnw_rb_req     (ports.rb_req[0]),
    .qnw_rb_addr    (ports.rb_addr[0]),
    .qnw_rb_word    (ports.rb_word[0]),
    .qnw_rb_valid   (ports.rb_valid[0]),
    .qnw_rb_data    (ports.rb_data[0]),
    .qne_fw_valid   (ports.fw_valid[1]),
    .qne_fw_addr    (ports.fw_addr[1]),
    .qne_fw_word    (ports.fw_word[1]),
    .qne_fw_data    (ports.fw_data[1]),
    .qne_rb_req     (ports.rb_req[1]),
    .qne_rb_addr    (ports.rb_addr[1]),
    .qne_rb_word    (ports.rb_word[1]),
    .qne_rb_valid   (ports.rb_valid[1]),
    .qne_rb_data    (ports.rb_data[1]),
    .qsw_fw_valid   (ports.fw_valid[2]),
    .qsw_fw_addr    (ports.fw_addr[2]),
    .qsw_fw_word    (ports.fw_word[2]),
    .qsw_fw_data    (ports.fw_data[2]),
    .qsw_rb_req     (ports.rb_req[2]),
    .qsw_rb_addr    (ports.rb_addr[2]),
    .qsw_rb_word    (ports.rb_word[2]),
    .qsw_rb_valid   (ports.rb_valid[2]),
    .qsw_rb_data    (ports.rb_data[2]),
    .qse_fw_valid   (ports.fw_valid[3]),
    .qse_fw_addr    (ports.fw_addr[3]),
    .qse_fw_word    (ports.fw_word[3]),
    .qse_fw_data    (ports.fw_data[3]),
    .qse_rb_req     (ports.rb_req[3]),
    .qse_rb_addr    (ports.rb_addr[3]),
    .qse_rb_word    (ports.rb_word[3]),
    .qse_rb_valid   (ports.rb_valid[3]),
    .qse_rb_data    (ports.rb_data[3])
  );

  localparam STIMULUS_BITS = `IDLE_POWER_STIMULUS_BITS;
  localparam CORE_BITS     = `IDLE_POWER_CORE_BITS;
  localparam RING_BITS     = `IDLE_POWER_RING_BITS;

  localparam [STIMULUS_BITS-1:0] CORE_INPUTS = `IDLE_POWER_CORE_INPUTS;
  localparam [STIMULUS_BITS-1:0] RING_INPUTS = `IDLE_POWER_RING_INPUTS;

  wire [CORE_BITS-1:0] core = `IDLE_POWER_CORE(ports);
  wire [RING_BITS-1:0] ring = `IDLE_POWER_RING(ports);

  reg [STIMULUS_BITS-1:0] value;
  reg [STIMULUS_BITS-1:0] next_value;
  reg [STIMULUS_BITS-1:0] applied;
  reg [CORE_BITS-1:0]     core_expected;
  reg [CORE_BITS-1:0]     core_mask;
  reg [RING_BITS-1:0]     ring_expected;
  reg [RING_BITS-1:0]     ring_mask;
  reg [63:0]   time_ps;
  reg [63:0]   next_ps;
  reg [63:0]   core_ps;
  reg [63:0]   ring_ps;
  reg [63:0]   core_rise_ps;
  reg [63:0]   ring_rise_ps;
  reg [63:0]   flop_delay_ps;
  reg [63:0]   window_from_ps;
  reg [63:0]   window_to_ps;
  reg [1023:0] stimulus_name;
  reg [1023:0] core_name;
  reg [1023:0] ring_name;
  reg [1023:0] vcd_name;
  integer      stimulus_file;
  integer      core_file;
  integer      ring_file;
  integer      fields;
  integer      core_fields;
  integer      ring_fields;
  integer      lines;
  integer      core_samples;
  integer      ring_samples;
  reg          window_open;

  integer      core_cycles;
  integer      ring_cycles;
  integer      stream_words;
  integer      ring_in_bytes;
  integer      ring_out_bytes;
  integer      read_cycles [0:3];
  integer      write_cycles [0:3];

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  initial begin
    core_file = 0;
    ring_file = 0;
    window_open = 1'b0;
    core_samples = 0;
    ring_samples = 0;
    core_cycles = 0;
    ring_cycles = 0;
    stream_words = 0;
    ring_in_bytes = 0;
    ring_out_bytes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_cycles[lane] = 0;
      write_cycles[lane] = 0;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("core=%s", core_name) ||
        !$value$plusargs("ring=%s", ring_name) || !$value$plusargs("vcd=%s", vcd_name) ||
        !$value$plusargs("window_from_ps=%d", window_from_ps) ||
        !$value$plusargs("window_to_ps=%d", window_to_ps) ||
        !$value$plusargs("flop_delay_ps=%d", flop_delay_ps)) begin
      $display("ERROR replay: stimulus, core, ring, vcd, window_from_ps, window_to_ps and flop_delay_ps must be given");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "r");
    core_file = $fopen(core_name, "r");
    ring_file = $fopen(ring_name, "r");
    if (stimulus_file == 0 || core_file == 0 || ring_file == 0) begin
      $display("ERROR replay: cannot read %0s, %0s or %0s", stimulus_name, core_name, ring_name);
      $finish;
    end
    fork
      replay();
      window();
    join
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------
  // Only the last line of each time step is applied, all inputs at once. An
  // input that changes in the step of a rising edge of the clock that samples
  // it could then be taken differently from the recorded run, so such a step
  // stops the replay. Ring inputs change on the falling ring clock, which
  // can meet a rising core edge. Rising edges of the two clocks that are
  // closer than the flop delay, but not equal, can move a crossing by one
  // cycle, and they stop it as well.
  task replay;
    begin
      fields = $fscanf(stimulus_file, "%d %h\n", time_ps, value);
      if (fields != 2) begin
        $display("ERROR replay: the stimulus file is empty or unreadable");
        $finish;
      end
      lines = 1;
      applied = {STIMULUS_BITS{1'bx}};
      core_rise_ps = 0;
      ring_rise_ps = 0;
      while (fields == 2) begin
        fields = $fscanf(stimulus_file, "%d %h\n", next_ps, next_value);
        if (fields == 2) begin
          lines = lines + 1;
          if (next_ps < time_ps) begin
            $display("ERROR replay: stimulus line %0d goes back in time", lines);
            $finish;
          end
        end else if (!$feof(stimulus_file)) begin
          $display("ERROR replay: stimulus line %0d cannot be read", lines + 1);
          $finish;
        end
        if (fields != 2 || next_ps != time_ps) begin
          #(time_ps - $time);
          if (applied[STIMULUS_BITS-1] === 1'b0 && value[STIMULUS_BITS-1] === 1'b1 &&
              ((applied ^ value) & CORE_INPUTS) !== {STIMULUS_BITS{1'b0}}) begin
            $display("ERROR replay: a core input changes with the rising core clock at %0d ps", time_ps);
            $finish;
          end
          if (applied[STIMULUS_BITS-2] === 1'b0 && value[STIMULUS_BITS-2] === 1'b1 &&
              ((applied ^ value) & RING_INPUTS) !== {STIMULUS_BITS{1'b0}}) begin
            $display("ERROR replay: a ring input changes with the rising ring clock at %0d ps", time_ps);
            $finish;
          end
          if (applied[STIMULUS_BITS-1] === 1'b0 && value[STIMULUS_BITS-1] === 1'b1)
            core_rise_ps = time_ps;
          if (applied[STIMULUS_BITS-2] === 1'b0 && value[STIMULUS_BITS-2] === 1'b1)
            ring_rise_ps = time_ps;
          if (core_rise_ps != ring_rise_ps && core_rise_ps + flop_delay_ps >= ring_rise_ps &&
              ring_rise_ps + flop_delay_ps >= core_rise_ps) begin
            $display("ERROR replay: the core and ring clocks rise %0d ps apart at %0d ps, within the flop delay",
                     time_ps - (core_rise_ps < ring_rise_ps ? core_rise_ps : ring_rise_ps), time_ps);
            $finish;
          end
          `IDLE_POWER_STIMULUS(ports) = value;
          applied = value;
        end
        if (fields == 2) begin
          time_ps = next_ps;
          value = next_value;
        end
      end
      if (time_ps < window_to_ps) begin
        $display("ERROR replay: the stimulus of %0d lines ends at %0d ps, inside the window", lines, time_ps);
        $finish;
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Window
  //----------------------------------------------------------------------------
  task window;
    begin
      #(window_from_ps);
      $dumpfile(vcd_name);
      $dumpvars(0, dut);
      window_open = 1'b1;

      // The check's bad input keeps the lanes clocked through the window, as
      // if their root clock gates had stayed open.
      if ($test$plusargs("lane_clocks_free")) begin
        $display("IDLE_POWER lane clocks held running through the window");
        force dut.u_lane_nw.clk = ports.clk;
        force dut.u_lane_ne.clk = ports.clk;
        force dut.u_lane_sw.clk = ports.clk;
        force dut.u_lane_se.clk = ports.clk;
      end

      #(window_to_ps - window_from_ps);
      window_open = 1'b0;
      $display("IDLE_POWER window %0.1f to %0.1f ns, %0d core cycles, %0d ring cycles",
               window_from_ps / 1000.0, window_to_ps / 1000.0, core_cycles, ring_cycles);
      $display("IDLE_POWER read-back cycles %0d %0d %0d %0d", read_cycles[0], read_cycles[1],
               read_cycles[2], read_cycles[3]);
      $display("IDLE_POWER frame-write cycles %0d %0d %0d %0d", write_cycles[0], write_cycles[1],
               write_cycles[2], write_cycles[3]);
      $display("IDLE_POWER stream words %0d, ring bytes in %0d out %0d", stream_words,
               ring_in_bytes, ring_out_bytes);
      $display("IDLE_POWER outputs matched the RTL run at %0d core and %0d ring samples", core_samples,
               ring_samples);
      $finish;
    end
  endtask

  //----------------------------------------------------------------------------
  // Outputs against the RTL run
  //----------------------------------------------------------------------------
  // The samples are taken where the testbench takes them. Addresses and data
  // count only with their valid or request bit, as the testbench reads them,
  // and scan_out is not compared because the RTL has no chains.
  always @(negedge ports.clk)
    if ($time > 0 && core_file != 0) begin
      core_fields = $fscanf(core_file, "%d %h\n", core_ps, core_expected);
      if (core_fields != 2 || core_ps != $time) begin
        $display("ERROR replay: no core sample of the RTL run at %0d ps", $time);
        $finish;
      end
      core_mask[CORE_BITS-1] = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        core_mask[64 * (3 - lane) +: 64] = {1'b1, {47{core_expected[64 * (3 - lane) + 63]}},
                                            1'b1, {15{core_expected[64 * (3 - lane) + 15]}}};
      if (((core ^ core_expected) & core_mask) !== {CORE_BITS{1'b0}}) begin
        $display("ERROR replay: core outputs differ from the RTL run at %0d ps", $time);
        $display("ERROR replay: netlist %h", core & core_mask);
        $display("ERROR replay: RTL     %h", core_expected & core_mask);
        $finish;
      end
      core_samples = core_samples + 1;
    end

  always @(negedge ports.ring_clk)
    if ($time > 0 && ring_file != 0) begin
      ring_fields = $fscanf(ring_file, "%d %h\n", ring_ps, ring_expected);
      if (ring_fields != 2 || ring_ps != $time) begin
        $display("ERROR replay: no ring sample of the RTL run at %0d ps", $time);
        $finish;
      end
      ring_mask = {1'b1, {8{ring_expected[8]}}};
      if (((ring ^ ring_expected) & ring_mask) !== {RING_BITS{1'b0}}) begin
        $display("ERROR replay: ring outputs differ from the RTL run at %0d ps, netlist %h, RTL %h", $time,
                 ring & ring_mask, ring_expected & ring_mask);
        $finish;
      end
      ring_samples = ring_samples + 1;
    end

  //----------------------------------------------------------------------------
  // Port activity inside the window
  //----------------------------------------------------------------------------
  always @(posedge ports.clk)
    if (window_open) begin
      core_cycles = core_cycles + 1;
      if (ports.str_valid && ports.str_ready)
        stream_words = stream_words + 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (ports.rb_req[lane])
          read_cycles[lane] = read_cycles[lane] + 1;
        if (ports.fw_valid[lane])
          write_cycles[lane] = write_cycles[lane] + 1;
      end
    end

  always @(posedge ports.ring_clk)
    if (window_open) begin
      ring_cycles = ring_cycles + 1;
      if (ports.ring_in_valid)
        ring_in_bytes = ring_in_bytes + 1;
      if (ports.ring_out_valid)
        ring_out_bytes = ring_out_bytes + 1;
    end

endmodule

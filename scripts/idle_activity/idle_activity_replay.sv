//==============================================================================
// idle_activity_replay.sv : recorded port traffic replayed on the netlists
//==============================================================================
`timescale 1ps/1ps

`include "ports.svh"

module idle_activity_ports;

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

module idle_activity_replay;

  idle_activity_ports ports ();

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

  reg [`IDLE_ACTIVITY_STIMULUS_BITS-1:0] value;
  reg [`IDLE_ACTIVITY_STIMULUS_BITS-1:0] next_value;
  reg [63:0]   time_ps;
  reg [63:0]   next_ps;
  reg [63:0]   window_from_ps;
  reg [63:0]   window_to_ps;
  reg [1023:0] stimulus_name;
  reg [1023:0] response_name;
  reg [1023:0] vcd_name;
  integer      stimulus_file;
  integer      response_file;
  integer      fields;
  integer      lines;

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  initial begin
    response_file = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name) ||
        !$value$plusargs("vcd=%s", vcd_name) || !$value$plusargs("window_from_ps=%d", window_from_ps) ||
        !$value$plusargs("window_to_ps=%d", window_to_ps)) begin
      $display("IDLE_ACTIVITY ERROR stimulus, response, vcd, window_from_ps and window_to_ps must be given");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "r");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $display("IDLE_ACTIVITY ERROR cannot open %0s or %0s", stimulus_name, response_name);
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
  // Only the last line of each time is applied, with all inputs in one
  // assignment, so the design sees what it saw once the recorded step settled.
  task replay;
    begin
      fields = $fscanf(stimulus_file, "%d %h\n", time_ps, value);
      if (fields != 2) begin
        $display("IDLE_ACTIVITY ERROR the stimulus file is empty or unreadable");
        $finish;
      end
      lines = 1;
      while (fields == 2) begin
        fields = $fscanf(stimulus_file, "%d %h\n", next_ps, next_value);
        if (fields == 2) begin
          lines = lines + 1;
          if (next_ps < time_ps) begin
            $display("IDLE_ACTIVITY ERROR stimulus line %0d goes back in time", lines);
            $finish;
          end
        end else if (!$feof(stimulus_file)) begin
          $display("IDLE_ACTIVITY ERROR stimulus line %0d cannot be read", lines + 1);
          $finish;
        end
        if (fields != 2 || next_ps != time_ps) begin
          #(time_ps - $time);
          `IDLE_ACTIVITY_STIMULUS(ports) = value;
        end
        if (fields == 2) begin
          time_ps = next_ps;
          value = next_value;
        end
      end
      if (time_ps < window_to_ps) begin
        $display("IDLE_ACTIVITY ERROR the stimulus of %0d lines ends at %0d ps, inside the window", lines, time_ps);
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
`include "dump.svh"
`ifdef IDLE_ACTIVITY_FORCE
`include "force.svh"
`endif
      #(window_to_ps - window_from_ps);
      $display("IDLE_ACTIVITY window %0d to %0d ps, %0d stimulus lines read", window_from_ps, window_to_ps, lines);
      $fclose(response_file);
      response_file = 0;
      $finish;
    end
  endtask

  // Sampled where the testbench samples them, at the falling core clock edge
  always @(negedge ports.clk)
    if (response_file != 0)
      $fdisplay(response_file, "%0d %h", $time, `IDLE_ACTIVITY_RESPONSE(ports));

endmodule

//==============================================================================
// idle_power_record.sv : testbench on RTL with its port traffic recorded
//==============================================================================
`timescale 1ps/1ps

`include "idle_power_ports.svh"

module idle_power_record;

  upland_cfg_tb bench ();

  wire [`IDLE_POWER_STIMULUS_BITS-1:0] stimulus = `IDLE_POWER_STIMULUS(bench.ports);
  wire [`IDLE_POWER_CORE_BITS-1:0]     core     = `IDLE_POWER_CORE(bench.ports);
  wire [`IDLE_POWER_RING_BITS-1:0]     ring     = `IDLE_POWER_RING(bench.ports);

  string  stimulus_name;
  string  core_name;
  string  ring_name;
  integer stimulus_file;
  integer core_file;
  integer ring_file;

  initial begin
    stimulus_file = 0;
    core_file = 0;
    ring_file = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("core=%s", core_name) ||
        !$value$plusargs("ring=%s", ring_name)) begin
      $display("ERROR record: stimulus, core and ring files must be given");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "w");
    core_file = $fopen(core_name, "w");
    ring_file = $fopen(ring_name, "w");
    if (stimulus_file == 0 || core_file == 0 || ring_file == 0) begin
      $display("ERROR record: cannot write %s, %s or %s", stimulus_name, core_name, ring_name);
      $finish;
    end
    $fdisplay(stimulus_file, "%0d %h", $time, stimulus);
  end

  //----------------------------------------------------------------------------
  // Inputs
  //----------------------------------------------------------------------------
  // Every change is written with its time in ps. The replay applies the
  // last line of each time step.
  always @(stimulus)
    if (stimulus_file != 0)
      $fdisplay(stimulus_file, "%0d %h", $time, stimulus);

  //----------------------------------------------------------------------------
  // Outputs, where the testbench samples them
  //----------------------------------------------------------------------------
  always @(negedge bench.ports.clk)
    if (core_file != 0)
      $fdisplay(core_file, "%0d %h", $time, core);

  always @(negedge bench.ports.ring_clk)
    if (ring_file != 0)
      $fdisplay(ring_file, "%0d %h", $time, ring);

  // The last stimulus line marks where the run ended.
  final begin
    if (stimulus_file != 0) begin
      $fdisplay(stimulus_file, "%0d %h", $time, stimulus);
      $fclose(stimulus_file);
    end
    if (core_file != 0)
      $fclose(core_file);
    if (ring_file != 0)
      $fclose(ring_file);
  end

endmodule

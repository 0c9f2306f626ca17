//==============================================================================
// idle_activity_tb.sv : power bench with its port traffic recorded
//==============================================================================
`timescale 1ps/1ps

`include "ports.svh"

module idle_activity_tb;

  idle_power_tb power ();

  wire [`IDLE_ACTIVITY_STIMULUS_BITS-1:0] stimulus = `IDLE_ACTIVITY_STIMULUS(power.bench.ports);
  wire [`IDLE_ACTIVITY_RESPONSE_BITS-1:0] response = `IDLE_ACTIVITY_RESPONSE(power.bench.ports);

  string  stimulus_name;
  string  response_name;
  integer stimulus_file;
  integer response_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("IDLE_ACTIVITY ERROR no stimulus or response file given");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "w");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $display("IDLE_ACTIVITY ERROR cannot write %s or %s", stimulus_name, response_name);
      $finish;
    end
    $fdisplay(stimulus_file, "%0d %h", $time, stimulus);
  end

  //----------------------------------------------------------------------------
  // Recording
  //----------------------------------------------------------------------------
  // Every change of an input is written with its time in ps. The replay
  // applies the last line of each time step, which is exact as long as no
  // input changes in a step with a rising clock, and the comparison checks that.
  always @(stimulus)
    if (stimulus_file != 0)
      $fdisplay(stimulus_file, "%0d %h", $time, stimulus);

  // The bench itself samples the outputs at the falling core clock edge.
  always @(negedge power.bench.ports.clk)
    if (response_file != 0)
      $fdisplay(response_file, "%0d %h", $time, response);

  // The last line marks where the recorded run ended.
  final begin
    if (stimulus_file != 0) begin
      $fdisplay(stimulus_file, "%0d %h", $time, stimulus);
      $fclose(stimulus_file);
    end
    if (response_file != 0)
      $fclose(response_file);
  end

endmodule

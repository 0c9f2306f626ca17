//==============================================================================
// flop_models.v : kit flip-flop primitives with non-blocking update
//==============================================================================
`timescale 1ns/1ps

// These replace the kit's sequential UDPs of the same names in the Verilator
// netlist bench and must be read ahead of primitives.v, whose copies Verilator
// then discards (MODDUP). Verilator runs the kit's UDP flops as blocking
// processes ordered by data dependency, so a lane register behind a root clock
// gate took ctl_run on the edge that launched it. A non-blocking update lets
// every flop on one edge sample the values from before it, as the silicon and
// the Icarus replay do.

module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);

  output reg Q;
  input      D;
  input      CLK;

  always @(posedge CLK)
    Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);

  output reg Q;
  input      D;
  input      CLK;
  input      RESET;

  always @(posedge CLK or posedge RESET)
    if (RESET)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);

  output reg Q;
  input      D;
  input      CLK;
  input      SET;

  always @(posedge CLK or posedge SET)
    if (SET)
      Q <= 1'b1;
    else
      Q <= D;

endmodule

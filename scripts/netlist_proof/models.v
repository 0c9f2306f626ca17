//==============================================================================
// models.v : helper cells of the netlist proof model
//==============================================================================

// A flop behind an sdlclkp gate takes D only at edges at which the gate's
// latched enable is high. The latch is transparent while CLK is low, so it
// holds the enable that settled in the cycle just ending, as a clock enable
// on the ungated clock would.
module netlist_proof_enable (
    input  GATE,
    input  SCE,
    input  D,
    input  Q,
    output Y
);

    assign Y = (GATE | SCE) ? D : Q;

endmodule

// Upset of one register, applied at its D pin for one cycle
module netlist_proof_flip (
    input  A,
    input  FLIP,
    output Y
);

    assign Y = A ^ FLIP;

endmodule

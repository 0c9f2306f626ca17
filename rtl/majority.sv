//==============================================================================
// majority.sv : one-bit majority voter
//==============================================================================

// Synthesis maps every instance onto one majority cell of the kit, so that a
// voter keeps its own cell and its three inputs stay apart.
module majority (
    input  logic a,
    input  logic b,
    input  logic c,
    output logic y
);

    assign y = (a & b) | (a & c) | (b & c);

endmodule

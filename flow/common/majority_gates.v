//==============================================================================
// majority_gates.v : majority voter as generic logic
//==============================================================================

// The voter as two-level logic, which generic synthesis and ABC then map
// and may merge with the logic around it. The flow maps voters with
// majority_map.v; this map serves comparison runs only
// (SYNTH_MAJORITY_MAP=flow/common/majority_gates.v), which rebuild the lane
// as it was synthesized before the voters had a cell of their own.
module majority (
    input  a,
    input  b,
    input  c,
    output y
);

    assign y = (a & b) | (a & c) | (b & c);

endmodule

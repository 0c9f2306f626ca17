//==============================================================================
// majority_map.v : majority voter onto the sky130hd maj3 cell
//==============================================================================

module majority (
    input  a,
    input  b,
    input  c,
    output y
);

    sky130_fd_sc_hd__maj3_1 _TECHMAP_REPLACE_ (
        .A (a),
        .B (b),
        .C (c),
        .X (y)
    );

endmodule

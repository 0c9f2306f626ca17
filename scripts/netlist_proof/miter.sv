//==============================================================================
// miter.sv : faulted lane netlist against its unfaulted copy
//==============================================================================

module netlist_proof_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        test_mode,
    input logic [3:0]  scan_in,
    input logic        in_valid,
    input logic [31:0] in_data,
    input logic        rb_valid,
    input logic [31:0] rb_data,
    input logic [1:0]  gl_rd_bank,
    input logic        gl_rd_valid,
    input logic [25:0] gl_rd_data,
    input logic        gl_rd_uncorr,
    input logic [1:0]  gl_wr_bank,
    input logic        ctl_run,
    input logic [1:0]  ctl_mode,
    input logic        ctl_start,
    input logic        ctl_pause,
    input logic        ctl_hold,
    input logic [2:0]  ctl_inj_mask,
    input logic [17:0] ctl_inj_bit,
    input logic [8:0]  ctl_inj_frame,
    input logic [5:0]  ctl_inj_word,
    input logic        ctl_inj_header,
    input logic [1:0]  ctl_inj_count
);

`include "proof_map.svh"

    localparam int PTR_W        = $clog2(DEPTH);
    localparam int OCC_W        = $clog2(DEPTH + 1);
    localparam int REPLICA_BITS = 3 * STATE_BITS;
    localparam int WORD_BITS    = 32;
    localparam int CAPTURED     = 4;

    //--------------------------------------------------------------------------
    // Upset
    //--------------------------------------------------------------------------

    // Any set of one replica's state registers can be flipped in any cycle.
    // The replica is chosen once, since two replicas upset in the same bit
    // lie outside the fault model.
    (* anyconst *) logic [1:0]              upset_replica;
    (* anyseq *)   logic [REPLICA_BITS-1:0] flip_request;

    logic [REPLICA_BITS-1:0] replica_mask;
    logic [REPLICA_BITS-1:0] flip;
    logic [REPLICA_BITS-1:0] flip_q = '0;

    assign replica_mask = REPLICA_BITS'({STATE_BITS{1'b1}}) << (STATE_BITS * upset_replica);
    assign flip         = flip_request & replica_mask;

    always_ff @(posedge clk) begin
        flip_q <= flip;
    end

    //--------------------------------------------------------------------------
    // Lane copies
    //--------------------------------------------------------------------------

`define NETLIST_PROOF_INPUTS \
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), \
        .in_valid (in_valid), .in_data (in_data), .rb_valid (rb_valid), .rb_data (rb_data), \
        .gl_rd_bank (gl_rd_bank), .gl_rd_valid (gl_rd_valid), .gl_rd_data (gl_rd_data), \
        .gl_rd_uncorr (gl_rd_uncorr), .gl_wr_bank (gl_wr_bank), .ctl_run (ctl_run), \
        .ctl_mode (ctl_mode), .ctl_start (ctl_start), .ctl_pause (ctl_pause), .ctl_hold (ctl_hold), \
        .ctl_inj_mask (ctl_inj_mask), .ctl_inj_bit (ctl_inj_bit), .ctl_inj_frame (ctl_inj_frame), \
        .ctl_inj_word (ctl_inj_word), .ctl_inj_header (ctl_inj_header), .ctl_inj_count (ctl_inj_count)

`define NETLIST_PROOF_OUTPUTS(copy) \
        .scan_out (copy``_scan_out), .in_room (copy``_in_room), \
        .fw_valid (copy``_quadrant[63]), .fw_addr (copy``_quadrant[62:54]), \
        .fw_word (copy``_quadrant[53:48]), .fw_data (copy``_quadrant[47:16]), \
        .rb_req (copy``_quadrant[15]), .rb_addr (copy``_quadrant[14:6]), .rb_word (copy``_quadrant[5:0]), \
        .gl_rd_req (copy``_bank[46]), .gl_rd_frame (copy``_bank[45:37]), .gl_wr_req (copy``_bank[36]), \
        .gl_wr_frame (copy``_bank[35:27]), .gl_wr_data (copy``_bank[26:1]), .gl_wr_poison (copy``_bank[0]), \
        .sts_idle (copy``_status[17]), .sts_done (copy``_status[16]), \
        .sts_mismatch (copy``_status[15]), .sts_mismatch_frame (copy``_status[14:6]), \
        .sts_mismatch_count (copy``_status[5:1]), .sts_inj_done (copy``_status[0]), \
        .sts_resync (copy``_resync[12]), .sts_resync_rep (copy``_resync[11:9]), \
        .sts_resync_frame (copy``_resync[8:0]), \
        .proof_state (copy``_state), .proof_next (copy``_next), \
        .proof_vote_check (copy``_vote_check), .proof_vote_expected (copy``_vote_expected)

    logic [3:0]                             reference_scan_out;
    logic                                   reference_in_room;
    logic [63:0]                            reference_quadrant;
    logic [46:0]                            reference_bank;
    logic [17:0]                            reference_status;
    logic [12:0]                            reference_resync;
    logic [REPLICA_BITS-1:0]                reference_state;
    logic [REGISTERS-1:0]                   reference_registers;
    logic [3*DEPTH*WORD_BITS-1:0]           reference_buffer;
    logic [3*CAPTURED-1:0]                  reference_captured;
    logic [REGISTERS-1:0]                   reference_next;
    logic [VOTERS-1:0]                      reference_vote_check;
    logic [VOTERS-1:0]                      reference_vote_expected;
    logic [STATE_BITS-1:0]                  reference_vote;

    logic [3:0]                             faulted_scan_out;
    logic                                   faulted_in_room;
    logic [63:0]                            faulted_quadrant;
    logic [46:0]                            faulted_bank;
    logic [17:0]                            faulted_status;
    logic [12:0]                            faulted_resync;
    logic [REPLICA_BITS-1:0]                faulted_state;
    logic [REGISTERS-1:0]                   faulted_next;
    logic [VOTERS-1:0]                      faulted_vote_check;
    logic [VOTERS-1:0]                      faulted_vote_expected;

    // The faulted copy reads the reference's votes and compared registers.
    // The properties below show that its own would hold the same values.
    lane_reference u_reference (
        `NETLIST_PROOF_INPUTS,
        `NETLIST_PROOF_OUTPUTS(reference),
        .proof_registers (reference_registers),
        .proof_buffer    (reference_buffer),
        .proof_captured  (reference_captured),
        .proof_vote_out  (reference_vote)
    );

    lane_faulted u_faulted (
        `NETLIST_PROOF_INPUTS,
        `NETLIST_PROOF_OUTPUTS(faulted),
        .proof_flip    (flip),
        .proof_vote_in (reference_vote),
        .proof_shared  (reference_registers)
    );

    //--------------------------------------------------------------------------
    // Reference state fields
    //--------------------------------------------------------------------------

    logic [STATE_BITS-1:0] reference_replica [3];
    logic [PTR_W-1:0]      write_pointer;
    logic [PTR_W-1:0]      read_pointer;
    logic [OCC_W-1:0]      occupancy;
    logic [PTR_W:0]        pointer_sum;
    logic [DEPTH-1:0]      inside;
    logic [DEPTH-1:0]      agree;

    for (genvar replica = 0; replica < 3; replica++) begin : gen_replica
        assign reference_replica[replica] = reference_state[replica*STATE_BITS +: STATE_BITS];
    end

    assign write_pointer = reference_replica[0][0 +: PTR_W];
    assign read_pointer  = reference_replica[0][PTR_W +: PTR_W];
    assign occupancy     = reference_replica[0][2*PTR_W +: OCC_W];
    assign pointer_sum   = read_pointer + occupancy;

    // An entry is inside the window of words written and not yet read.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic [PTR_W:0]        distance;
        logic [WORD_BITS-1:0]  word0;
        logic [WORD_BITS-1:0]  word1;
        logic [WORD_BITS-1:0]  word2;

        assign distance = (entry >= read_pointer) ? (PTR_W+1)'(entry) - read_pointer
                                                  : (PTR_W+1)'(entry + DEPTH) - read_pointer;
        assign word0    = reference_buffer[(0*DEPTH + entry)*WORD_BITS +: WORD_BITS];
        assign word1    = reference_buffer[(1*DEPTH + entry)*WORD_BITS +: WORD_BITS];
        assign word2    = reference_buffer[(2*DEPTH + entry)*WORD_BITS +: WORD_BITS];
        assign inside[entry] = distance < occupancy;
        assign agree[entry]  = (word0 == word1) && (word1 == word2);
    end

    //--------------------------------------------------------------------------
    // Start and environment
    //--------------------------------------------------------------------------

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // The injection port is held off, since the free flips above stand for
    // every upset that it can make. A full buffer is never written, which
    // the RTL asserts of the stream.
    always_comb begin
        assume (upset_replica != 2'd3);
        assume (ctl_inj_mask == '0);
        assume (!in_valid || (occupancy != OCC_W'(DEPTH)));
        if (first) begin
            assume (!rst_n);
            assume (faulted_state == reference_state);
        end
    end

    //--------------------------------------------------------------------------
    // Properties
    //--------------------------------------------------------------------------

    logic upset_stays_in_replica;
    logic upset_repaired_next_cycle;
    logic quadrant_outputs_masked;
    logic other_outputs_masked;
    logic next_state_unchanged;
    logic votes_unchanged;

    assign upset_stays_in_replica    = ((faulted_state ^ reference_state) & ~replica_mask) == '0;
    assign upset_repaired_next_cycle = ((faulted_state ^ reference_state) & ~flip_q) == '0;
    assign quadrant_outputs_masked   = faulted_quadrant == reference_quadrant;

    // sts_resync* report the upset, so they are left out.
    assign other_outputs_masked      = {faulted_scan_out, faulted_in_room, faulted_bank, faulted_status}
                                    == {reference_scan_out, reference_in_room, reference_bank, reference_status};

    // The faulted copy's compared registers would take the reference's next
    // values, and its voters would give the reference's votes.
    assign next_state_unchanged      = faulted_next == reference_next;
    assign votes_unchanged           = (faulted_vote_check == faulted_vote_expected)
                                    && (reference_vote_check == reference_vote_expected);

    // Invariants of the unfaulted lane that make the properties inductive
    logic replicas_agree;
    logic captured_inputs_agree;
    logic pointers_consistent;
    logic window_agrees;

    assign replicas_agree        = (reference_replica[0] == reference_replica[1])
                                && (reference_replica[1] == reference_replica[2]);
    assign captured_inputs_agree = (reference_captured[3:1] == '0) && (reference_captured[7:5] == '0)
                                && (reference_captured[11:9] == '0)
                                && (reference_captured[0] == reference_captured[4])
                                && (reference_captured[4] == reference_captured[8]);
    assign pointers_consistent   = (read_pointer < PTR_W'(DEPTH)) && (write_pointer < PTR_W'(DEPTH))
                                && (occupancy <= OCC_W'(DEPTH))
                                && (write_pointer == ((pointer_sum >= DEPTH) ? PTR_W'(pointer_sum - DEPTH)
                                                                             : PTR_W'(pointer_sum)));
    assign window_agrees         = (~inside | agree) == '1;

    // One assertion holds them all, so that the engine proves their
    // conjunction, which is inductive, rather than each one alone.
    always_comb begin
        upset_masked: assert (upset_stays_in_replica && upset_repaired_next_cycle
                              && quadrant_outputs_masked && other_outputs_masked && next_state_unchanged
                              && votes_unchanged
                              && replicas_agree && captured_inputs_agree && pointers_consistent
                              && window_agrees);
    end

    //--------------------------------------------------------------------------
    // Reachability
    //--------------------------------------------------------------------------

    always_comb begin
        upset_lands: cover (faulted_state != reference_state);
        upset_during_frame_write: cover (reference_quadrant[63] && (flip_q != '0));
    end

endmodule

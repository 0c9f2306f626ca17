//==============================================================================
// cfg_replica.sv : one voted replica of the lane control
//==============================================================================

// The hierarchy is kept so that synthesis never merges the three replicas.
(* keep_hierarchy *)
module cfg_replica #(
    parameter  int DEPTH       = 16,
    localparam int PTR_W       = $clog2(DEPTH),
    localparam int OCC_W       = $clog2(DEPTH + 1),
    localparam int STATE_BITS  = 2 * PTR_W + OCC_W + 165,
    localparam int EXPORT_BITS = OCC_W + 69
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   in_valid,
    input  logic [31:0]            in_data,
    input  logic                   rb_valid,

    input  logic                   ctl_run,
    input  logic [1:0]             ctl_mode,
    input  logic                   ctl_start,
    input  logic                   ctl_pause,
    input  logic                   ctl_hold,
    input  logic [2:0]             ctl_inj_mask,    // own, peer A, peer B
    input  logic [5:0]             ctl_inj_bit,
    input  logic [8:0]             ctl_inj_frame,
    input  logic [5:0]             ctl_inj_word,
    input  logic                   ctl_inj_header,
    input  logic [1:0]             ctl_inj_count,

    input  logic [STATE_BITS-1:0]  peer_a,
    input  logic [STATE_BITS-1:0]  peer_b,
    output logic [STATE_BITS-1:0]  state,
    output logic [EXPORT_BITS-1:0] export_state,
    output logic [2:0]             differ           // own, peer A, peer B
);

    //--------------------------------------------------------------------------
    // State vector
    //--------------------------------------------------------------------------

    // The first member is the most significant. Injection reaches bits 0 to
    // STATE_W - 1, which hold the control registers from wr_ptr upwards.
    typedef struct packed {
        logic [31:0]      out_data;
        logic [31:0]      dec_data;
        logic [31:0]      rd_word;
        logic [8:0]       out_frame;
        logic [5:0]       out_word;
        logic [5:0]       dec_word;
        logic             inj_done;
        logic             inj_spent;
        logic [1:0]       inj_left;
        logic             done;
        logic             idle;
        logic             out_read;
        logic             out_write;
        logic             dec_header;
        logic             dec_valid;
        logic             rd_valid;
        logic             issued;
        logic             active;
        logic [3:0]       outstanding;
        logic [8:0]       frame;
        logic [5:0]       word;
        logic [8:0]       frames_left;
        logic             packet;
        logic             hold;
        logic             pause;
        logic             start;
        logic [1:0]       mode;
        logic             run;
        logic [OCC_W-1:0] occupancy;
        logic [PTR_W-1:0] rd_ptr;
        logic [PTR_W-1:0] wr_ptr;
    } state_t;

    localparam int STATE_W   = 64;
    localparam int OUT_LIMIT = 8;

    state_t state_q;
    state_t voted;
    state_t next;

    logic [STATE_BITS-1:0] vote;

    for (genvar index = 0; index < STATE_BITS; index++) begin : gen_vote
        majority u_vote (
            .a (state_q[index]),
            .b (peer_a[index]),
            .c (peer_b[index]),
            .y (vote[index])
        );
    end

    assign voted = state_t'(vote);

    assign state = state_q;

    //--------------------------------------------------------------------------
    // Captured inputs
    //--------------------------------------------------------------------------

    // These reload from the pins in every cycle and feed no state of their
    // own, so an upset lasts one cycle and is repaired through the vote.
    logic       rb_valid_q;
    logic [2:0] inj_mask_q;
    logic [5:0] inj_bit_q;
    logic [8:0] inj_frame_q;
    logic [5:0] inj_word_q;
    logic       inj_header_q;
    logic [1:0] inj_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid_q   <= 1'b0;
            inj_mask_q   <= '0;
            inj_bit_q    <= '0;
            inj_frame_q  <= '0;
            inj_word_q   <= '0;
            inj_header_q <= 1'b0;
            inj_count_q  <= '0;
        end else begin
            rb_valid_q   <= rb_valid;
            inj_mask_q   <= ctl_inj_mask;
            inj_bit_q    <= ctl_inj_bit;
            inj_frame_q  <= ctl_inj_frame;
            inj_word_q   <= ctl_inj_word;
            inj_header_q <= ctl_inj_header;
            inj_count_q  <= ctl_inj_count;
        end
    end

    //--------------------------------------------------------------------------
    // Input buffer
    //--------------------------------------------------------------------------

    logic [31:0] buffer [DEPTH];

    always_ff @(posedge clk) begin
        if (in_valid) begin
            buffer[voted.wr_ptr] <= in_data;
        end
    end

    function automatic logic [PTR_W-1:0] ptr_next(input logic [PTR_W-1:0] ptr);
        return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
    endfunction

    logic load;
    logic scrub;
    logic read;

    assign load  = voted.run & (voted.mode == 2'd1);
    assign scrub = voted.run & voted.mode[1];
    assign read  = load & ~voted.hold & (voted.occupancy != '0);

    //--------------------------------------------------------------------------
    // Packet interpreter
    //--------------------------------------------------------------------------

    logic header;
    logic write_header;
    logic data_word;
    logic frame_last_word;

    assign header          = voted.rd_valid & ~voted.packet;
    assign write_header    = header & (voted.rd_word[31:28] == 4'h1);
    assign data_word       = voted.rd_valid & voted.packet;
    assign frame_last_word = voted.word == 6'd63;

    //--------------------------------------------------------------------------
    // Scrub read-back
    //--------------------------------------------------------------------------

    logic returned;
    logic credit;
    logic boundary_hold;
    logic begin_pass;
    logic issue;

    // The count runs from the issue to the captured return, so it also holds
    // the two request registers and the capture register of the loop.
    assign returned      = rb_valid_q & (voted.outstanding != '0);
    assign credit        = (voted.outstanding != 4'(OUT_LIMIT)) | returned;
    assign boundary_hold = voted.pause & (voted.word == '0);
    assign begin_pass    = voted.start & voted.mode[1];
    assign issue         = scrub & voted.active & ~voted.issued & credit & ~boundary_hold;

    //--------------------------------------------------------------------------
    // Injection trigger
    //--------------------------------------------------------------------------

    logic armed;
    logic hit_data;
    logic hit_header;
    logic hit_read;
    logic fire;
    logic inject;

    assign armed      = (inj_mask_q != '0) & ~voted.inj_spent;
    assign hit_data   = load & voted.dec_valid & ~inj_header_q & (voted.frame == inj_frame_q) & (voted.dec_word == inj_word_q);
    assign hit_header = load & write_header & inj_header_q & (voted.rd_word[8:0] == inj_frame_q);
    assign hit_read   = issue & ~inj_header_q & (voted.frame == inj_frame_q) & (voted.word == inj_word_q);
    assign fire       = armed & (hit_data | hit_header | hit_read);
    assign inject     = fire | (voted.inj_left != '0);

    //--------------------------------------------------------------------------
    // Next state
    //--------------------------------------------------------------------------

    always_comb begin
        next = voted;

        // buffer pointers and read register
        next.wr_ptr    = in_valid ? ptr_next(voted.wr_ptr) : voted.wr_ptr;
        next.rd_ptr    = read ? ptr_next(voted.rd_ptr) : voted.rd_ptr;
        next.occupancy = voted.occupancy + OCC_W'(in_valid) - OCC_W'(read);
        if (load) begin
            next.rd_valid = read;
        end
        if (read) begin
            next.rd_word = buffer[voted.rd_ptr];
        end

        // sequencer controls
        next.run   = ctl_run;
        next.mode  = ctl_mode;
        next.start = ctl_start;
        next.pause = ctl_pause;
        next.hold  = ctl_hold;

        // header decode
        if (load) begin
            next.dec_valid  = data_word;
            next.dec_header = write_header;
            next.dec_word   = voted.word;
            if (voted.rd_valid) begin
                next.dec_data = voted.rd_word;
            end
            if (write_header) begin
                next.packet      = 1'b1;
                next.frames_left = voted.rd_word[17:9];
                next.word        = '0;
            end else if (data_word) begin
                next.word = voted.word + 1'b1;
                if (frame_last_word) begin
                    if (voted.frames_left == '0) begin
                        next.packet = 1'b0;
                    end else begin
                        next.frames_left = voted.frames_left - 1'b1;
                    end
                end
            end
        end

        // address generation, load
        if (load) begin
            if (voted.dec_header) begin
                next.frame = voted.dec_data[8:0];
            end else if (voted.dec_valid & (voted.dec_word == 6'd63)) begin
                next.frame = voted.frame + 1'b1;
            end
        end

        // address generation, scrub
        if (begin_pass) begin
            next.active = 1'b1;
            next.issued = 1'b0;
            next.done   = 1'b0;
            next.frame  = '0;
            next.word   = '0;
        end else begin
            if (issue) begin
                next.word = voted.word + 1'b1;
                if (frame_last_word) begin
                    next.frame = voted.frame + 1'b1;
                    if (voted.frame == 9'd511) begin
                        next.issued = 1'b1;
                    end
                end
            end
            if (voted.active & voted.issued & (voted.outstanding == '0)) begin
                next.active = 1'b0;
                next.done   = 1'b1;
            end
        end
        next.outstanding = voted.outstanding + 4'(issue) - 4'(returned);

        // frame-write and read-back output
        next.out_write = load & voted.dec_valid;
        next.out_read  = issue;
        next.out_frame = voted.frame;
        next.out_word  = issue ? voted.word : voted.dec_word;
        if (load & voted.dec_valid) begin
            next.out_data = voted.dec_data;
        end

        // idle flag
        next.idle = (voted.occupancy == '0) & ~voted.rd_valid & ~voted.dec_valid & ~voted.packet
                  & ~voted.out_write & (voted.outstanding == '0) & (~voted.active | boundary_hold);

        // injection
        next.inj_spent = (inj_mask_q != '0) & (voted.inj_spent | fire);
        next.inj_left  = fire ? inj_count_q : voted.inj_left - 2'(voted.inj_left != '0);
        next.inj_done  = fire ? (inj_count_q == '0) : (voted.inj_left == 2'd1);
    end

    //--------------------------------------------------------------------------
    // State register
    //--------------------------------------------------------------------------

    logic [STATE_BITS-1:0] flip;

    assign flip = (inject & inj_mask_q[0]) ? STATE_BITS'(STATE_W'(1) << inj_bit_q) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else begin
            state_q <= next ^ flip;
        end
    end

    //--------------------------------------------------------------------------
    // Disagreement mask
    //--------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            differ <= '0;
        end else begin
            differ <= {|(peer_b ^ voted), |(peer_a ^ voted), |(state_q ^ voted)};
        end
    end

    //--------------------------------------------------------------------------
    // Registers seen by the common part
    //--------------------------------------------------------------------------

    assign export_state = {state_q.out_data, state_q.out_frame, state_q.out_word, state_q.out_write,
                           state_q.out_read, state_q.frame, state_q.outstanding, state_q.occupancy,
                           state_q.run, state_q.mode, state_q.start, state_q.idle, state_q.done,
                           state_q.inj_done};

    //--------------------------------------------------------------------------
    // Assertions
    //--------------------------------------------------------------------------

    // The assertion reads the reset only to switch itself off.
    /* verilator lint_off SYNCASYNCNET */
    buffer_never_overfills: assert property (@(posedge clk) disable iff (!rst_n)
        !in_valid || (voted.occupancy != OCC_W'(DEPTH)));
    /* verilator lint_on SYNCASYNCNET */

endmodule

//==============================================================================
// cfg_lane.sv : triplicated configuration and scrub lane
//==============================================================================

module cfg_lane #(
    parameter int DEPTH = 22
) (
    input  logic        clk,
    input  logic        rst_n,
    // Scan is stitched after synthesis, so the RTL leaves these unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,

    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        in_room,

    output logic        fw_valid,
    output logic [8:0]  fw_addr,
    output logic [5:0]  fw_word,
    output logic [31:0] fw_data,

    output logic        rb_req,
    output logic [8:0]  rb_addr,
    output logic [5:0]  rb_word,
    input  logic        rb_valid,
    input  logic [31:0] rb_data,

    output logic        gl_rd_req,
    output logic [8:0]  gl_rd_frame,
    input  logic [1:0]  gl_rd_bank,
    input  logic        gl_rd_valid,
    input  logic [25:0] gl_rd_data,
    input  logic        gl_rd_uncorr,

    output logic        gl_wr_req,
    output logic [8:0]  gl_wr_frame,
    output logic [25:0] gl_wr_data,
    output logic        gl_wr_poison,
    input  logic [1:0]  gl_wr_bank,

    input  logic        ctl_run,
    input  logic [1:0]  ctl_mode,
    input  logic        ctl_start,
    input  logic        ctl_pause,
    input  logic        ctl_hold,
    input  logic [2:0]  ctl_inj_mask,
    input  logic [17:0] ctl_inj_bit,
    input  logic [8:0]  ctl_inj_frame,
    input  logic [5:0]  ctl_inj_word,
    input  logic        ctl_inj_header,
    input  logic [1:0]  ctl_inj_count,

    output logic        sts_idle,
    output logic        sts_done,
    output logic        sts_resync,
    output logic [2:0]  sts_resync_rep,
    output logic [8:0]  sts_resync_frame,
    output logic        sts_mismatch,
    output logic [8:0]  sts_mismatch_frame,
    output logic [4:0]  sts_mismatch_count,
    output logic        sts_inj_done
);

    localparam int PTR_W       = $clog2(DEPTH);
    localparam int OCC_W       = $clog2(DEPTH + 1);
    localparam int STATE_BITS  = 2 * PTR_W + OCC_W + 165;
    localparam int EXPORT_BITS = OCC_W + 69;

    assign scan_out = '0;

    //--------------------------------------------------------------------------
    // Replicas
    //--------------------------------------------------------------------------

    // Each replica sees its peers as A and B in rotation, and its injection
    // mask in the same order (own, A, B).
    logic [STATE_BITS-1:0]  state0;
    logic [STATE_BITS-1:0]  state1;
    logic [STATE_BITS-1:0]  state2;
    logic [EXPORT_BITS-1:0] export0;
    logic [EXPORT_BITS-1:0] export1;
    logic [EXPORT_BITS-1:0] export2;
    logic [2:0]             differ0;
    logic [2:0]             differ1;
    logic [2:0]             differ2;

    cfg_replica #(.DEPTH(DEPTH)) u_rep0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .rb_valid       (rb_valid),
        .ctl_run        (ctl_run),
        .ctl_mode       (ctl_mode),
        .ctl_start      (ctl_start),
        .ctl_pause      (ctl_pause),
        .ctl_hold       (ctl_hold),
        .ctl_inj_mask   ({ctl_inj_mask[2], ctl_inj_mask[1], ctl_inj_mask[0]}),
        .ctl_inj_bit    (ctl_inj_bit[5:0]),
        .ctl_inj_frame  (ctl_inj_frame),
        .ctl_inj_word   (ctl_inj_word),
        .ctl_inj_header (ctl_inj_header),
        .ctl_inj_count  (ctl_inj_count),
        .peer_a         (state1),
        .peer_b         (state2),
        .state          (state0),
        .export_state   (export0),
        .differ         (differ0)
    );

    cfg_replica #(.DEPTH(DEPTH)) u_rep1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .rb_valid       (rb_valid),
        .ctl_run        (ctl_run),
        .ctl_mode       (ctl_mode),
        .ctl_start      (ctl_start),
        .ctl_pause      (ctl_pause),
        .ctl_hold       (ctl_hold),
        .ctl_inj_mask   ({ctl_inj_mask[0], ctl_inj_mask[2], ctl_inj_mask[1]}),
        .ctl_inj_bit    (ctl_inj_bit[11:6]),
        .ctl_inj_frame  (ctl_inj_frame),
        .ctl_inj_word   (ctl_inj_word),
        .ctl_inj_header (ctl_inj_header),
        .ctl_inj_count  (ctl_inj_count),
        .peer_a         (state2),
        .peer_b         (state0),
        .state          (state1),
        .export_state   (export1),
        .differ         (differ1)
    );

    cfg_replica #(.DEPTH(DEPTH)) u_rep2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .rb_valid       (rb_valid),
        .ctl_run        (ctl_run),
        .ctl_mode       (ctl_mode),
        .ctl_start      (ctl_start),
        .ctl_pause      (ctl_pause),
        .ctl_hold       (ctl_hold),
        .ctl_inj_mask   ({ctl_inj_mask[1], ctl_inj_mask[0], ctl_inj_mask[2]}),
        .ctl_inj_bit    (ctl_inj_bit[17:12]),
        .ctl_inj_frame  (ctl_inj_frame),
        .ctl_inj_word   (ctl_inj_word),
        .ctl_inj_header (ctl_inj_header),
        .ctl_inj_count  (ctl_inj_count),
        .peer_a         (state0),
        .peer_b         (state1),
        .state          (state2),
        .export_state   (export2),
        .differ         (differ2)
    );

    //--------------------------------------------------------------------------
    // Output voters
    //--------------------------------------------------------------------------

    logic [EXPORT_BITS-1:0] exported;

    for (genvar index = 0; index < EXPORT_BITS; index++) begin : gen_vote
        majority u_vote (
            .a (export0[index]),
            .b (export1[index]),
            .c (export2[index]),
            .y (exported[index])
        );
    end

    logic [31:0]      out_data;
    logic [8:0]       out_frame;
    logic [5:0]       out_word;
    logic             out_write;
    logic             out_read;
    logic [8:0]       frame;
    logic [3:0]       outstanding;
    logic [OCC_W-1:0] occupancy;
    logic             run;
    logic [1:0]       mode;
    logic             start;
    logic             idle;
    logic             done;
    logic             inj_done;

    assign {out_data, out_frame, out_word, out_write, out_read, frame, outstanding, occupancy,
            run, mode, start, idle, done, inj_done} = exported;

    // Masks in replica order (replica 2, 1, 0)
    logic [2:0] differ_rep0;
    logic [2:0] differ_rep1;
    logic [2:0] differ_rep2;
    logic [2:0] differ_voted;

    assign differ_rep0  = differ0;
    assign differ_rep1  = {differ1[1], differ1[0], differ1[2]};
    assign differ_rep2  = {differ2[0], differ2[2], differ2[1]};

    for (genvar index = 0; index < 3; index++) begin : gen_vote_differ
        majority u_vote (
            .a (differ_rep0[index]),
            .b (differ_rep1[index]),
            .c (differ_rep2[index]),
            .y (differ_voted[index])
        );
    end

    //--------------------------------------------------------------------------
    // Captured inputs
    //--------------------------------------------------------------------------

    logic        rb_valid_q;
    logic        gl_rd_valid_q;
    logic        gl_rd_uncorr_q;
    logic [31:0] rb_data_q;
    logic [25:0] gl_rd_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid_q     <= 1'b0;
            gl_rd_valid_q  <= 1'b0;
            gl_rd_uncorr_q <= 1'b0;
        end else begin
            rb_valid_q     <= rb_valid;
            gl_rd_valid_q  <= gl_rd_valid;
            gl_rd_uncorr_q <= gl_rd_uncorr;
        end
    end

    always_ff @(posedge clk) begin
        rb_data_q    <= rb_data;
        gl_rd_data_q <= gl_rd_data;
    end

    //--------------------------------------------------------------------------
    // Quadrant port
    //--------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_valid <= 1'b0;
            fw_addr  <= '0;
            fw_word  <= '0;
            fw_data  <= '0;
            rb_req   <= 1'b0;
            rb_addr  <= '0;
            rb_word  <= '0;
        end else begin
            fw_valid <= out_write;
            fw_addr  <= out_frame;
            fw_word  <= out_word;
            fw_data  <= out_data;
            rb_req   <= out_read;
            rb_addr  <= out_frame;
            rb_word  <= out_word;
        end
    end

    //--------------------------------------------------------------------------
    // Read-back word position
    //--------------------------------------------------------------------------

    // A returned word is taken only while the replicas count it outstanding,
    // so the words of requests abandoned by a reset are dropped.
    logic       returned;
    logic [8:0] return_frame;
    logic [5:0] return_word;

    assign returned = rb_valid_q & (outstanding != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_frame <= '0;
            return_word  <= '0;
        end else if (start & mode[1]) begin
            return_frame <= '0;
            return_word  <= '0;
        end else if (returned) begin
            {return_frame, return_word} <= {return_frame, return_word} + 1'b1;
        end
    end

    //--------------------------------------------------------------------------
    // CRC-16
    //--------------------------------------------------------------------------

    function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 31; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    // Written words in load and returned words in scrub
    logic        crc_valid;
    logic [31:0] crc_data;
    logic [5:0]  crc_word;
    logic [15:0] crc_q;
    logic [15:0] crc_next;
    logic        load_frame_end;
    logic        scrub_frame_end;

    assign crc_valid       = fw_valid | returned;
    assign crc_data        = fw_valid ? fw_data : rb_data_q;
    assign crc_word        = fw_valid ? fw_word : return_word;
    assign crc_next        = crc16_word((crc_word == '0) ? 16'hFFFF : crc_q, crc_data);
    assign load_frame_end  = fw_valid & (fw_word == 6'd63);
    assign scrub_frame_end = returned & (return_word == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= '0;
        end else if (crc_valid) begin
            crc_q <= crc_next;
        end
    end

    //--------------------------------------------------------------------------
    // Bank read
    //--------------------------------------------------------------------------

    // gl_rd_frame holds the frame from its frame end until the write-back is
    // loaded, and gl_rd_req pulses once in the frame's slot.
    logic [15:0] check_crc;
    logic        read_pending;
    logic        lookup;
    logic        answer;

    assign answer = gl_rd_valid_q & lookup;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_crc    <= '0;
            gl_rd_frame  <= '0;
            read_pending <= 1'b0;
            gl_rd_req    <= 1'b0;
            lookup       <= 1'b0;
        end else begin
            if (scrub_frame_end) begin
                check_crc   <= crc_next;
                gl_rd_frame <= return_frame;
            end
            gl_rd_req    <= read_pending & (gl_rd_bank == gl_rd_frame[1:0]);
            read_pending <= scrub_frame_end | (read_pending & (gl_rd_bank != gl_rd_frame[1:0]));
            lookup       <= (read_pending & (gl_rd_bank == gl_rd_frame[1:0])) | (lookup & ~gl_rd_valid_q);
        end
    end

    //--------------------------------------------------------------------------
    // Entry update
    //--------------------------------------------------------------------------

    logic       loaded;
    logic       mismatch;
    logic [4:0] count;
    logic [4:0] count_next;

    assign loaded     = gl_rd_data_q[20];
    assign mismatch   = ~gl_rd_uncorr_q & loaded & (gl_rd_data_q[15:0] != check_crc);
    assign count      = gl_rd_data_q[25:21];
    assign count_next = (count == 5'd31) ? count : count + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_mismatch       <= 1'b0;
            sts_mismatch_frame <= '0;
            sts_mismatch_count <= '0;
        end else begin
            sts_mismatch <= answer & mismatch;
            if (answer & mismatch) begin
                sts_mismatch_frame <= gl_rd_frame;
                sts_mismatch_count <= count_next;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Bank write
    //--------------------------------------------------------------------------

    logic write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gl_wr_frame   <= '0;
            gl_wr_data    <= '0;
            gl_wr_poison  <= 1'b0;
            write_pending <= 1'b0;
            gl_wr_req     <= 1'b0;
        end else begin
            if (answer) begin
                gl_wr_frame  <= gl_rd_frame;
                gl_wr_data   <= {mismatch ? count_next : count, gl_rd_data_q[20:0]};
                gl_wr_poison <= gl_rd_uncorr_q;
            end else if (load_frame_end) begin
                gl_wr_frame  <= fw_addr;
                gl_wr_data   <= {5'd0, 1'b1, 4'd0, crc_next};
                gl_wr_poison <= 1'b0;
            end
            gl_wr_req     <= write_pending & (gl_wr_bank == gl_wr_frame[1:0]);
            write_pending <= answer | load_frame_end | (write_pending & (gl_wr_bank != gl_wr_frame[1:0]));
        end
    end

    //--------------------------------------------------------------------------
    // Status
    //--------------------------------------------------------------------------

    logic bank_busy;
    logic [8:0] event_frame;

    assign bank_busy = read_pending | lookup | write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_room          <= 1'b0;
            sts_idle         <= 1'b0;
            sts_done         <= 1'b0;
            sts_inj_done     <= 1'b0;
            event_frame      <= '0;
            sts_resync       <= 1'b0;
            sts_resync_rep   <= '0;
            sts_resync_frame <= '0;
        end else begin
            in_room      <= run & (mode == 2'd1) & (occupancy <= OCC_W'(DEPTH - 3));
            sts_idle     <= idle & ~bank_busy;
            sts_done     <= done & ~bank_busy;
            sts_inj_done <= inj_done;
            event_frame  <= frame;
            sts_resync   <= differ_voted != '0;
            if (differ_voted != '0) begin
                sts_resync_rep   <= differ_voted;
                sts_resync_frame <= event_frame;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Assertions
    //--------------------------------------------------------------------------

    // The lane clock stops through a core reset, so $past would still hold a
    // request from before it. The history is kept in a register that the
    // reset clears.
    logic [4:0] request_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_history <= '0;
        end else begin
            request_history <= {request_history[3:0], gl_rd_req};
        end
    end

    // The assertion reads the reset only to switch itself off.
    /* verilator lint_off SYNCASYNCNET */
    lookup_takes_six_cycles: assert property (@(posedge clk) disable iff (!rst_n)
        gl_rd_valid == request_history[4]);
    /* verilator lint_on SYNCASYNCNET */

endmodule

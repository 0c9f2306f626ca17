//==============================================================================
// cfg_log.sv : error log FIFO and event counters
//==============================================================================

module cfg_log (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bank_ticked,
  input  logic            lane_ticked,

  input  logic [3:0]      ev_valid,
  input  logic [3:0]      ev_uncorr,
  input  logic [3:0][1:0] ev_lane,
  input  logic [3:0][8:0] ev_frame,
  input  logic [3:0][5:0] ev_syndrome,

  input  logic [3:0]      resync,
  input  logic [3:0][2:0] resync_rep,
  input  logic [3:0][8:0] resync_frame,
  input  logic [3:0]      mismatch,
  input  logic [3:0][8:0] mismatch_frame,
  input  logic [3:0][4:0] mismatch_count,

  input  logic            pop,
  input  logic            clear_overflow,
  output logic [31:0]     head,
  output logic            empty,
  output logic            overflow,

  output logic [3:0]      resync_event,
  output logic [3:0]      corr_event
);

  localparam int SOURCES = 12;
  localparam int DEPTH   = 16;

  localparam logic [2:0] KIND_MISMATCH  = 3'd1;
  localparam logic [2:0] KIND_BANK_UNC  = 3'd2;
  localparam logic [2:0] KIND_BANK_CORR = 3'd3;
  localparam logic [2:0] KIND_RESYNC    = 3'd4;
  localparam logic [2:0] KIND_DISAGREE  = 3'd5;

  // Fields that differ between records; the rest of a record is constant
  typedef struct packed {
    logic [3:0]      bank_uncorr;
    logic [3:0][1:0] bank_lane;
    logic [3:0][8:0] bank_frame;
    logic [3:0][5:0] bank_syndrome;
    logic [3:0][2:0] resync_rep;
    logic [3:0][8:0] resync_frame;
    logic [3:0][4:0] mismatch_count;
    logic [3:0][8:0] mismatch_frame;
  } batch_t;

  // Compact record: kind, lane, frame, info
  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] lane;
    logic [8:0] frame;
    logic [7:0] info;
  } record_t;

  //----------------------------------------------------------------------------
  // Events of this cycle
  //----------------------------------------------------------------------------

  // Sources in log order: banks 0 to 3, then per lane its resynchronization
  // and its mismatch. Lane and bank outputs hold their value while their
  // clock is stopped, so each event counts only after a clock edge there.
  logic [SOURCES-1:0] incoming_valid;
  batch_t             incoming;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      incoming_valid[b] = ev_valid[b] && bank_ticked;
    end
    for (int i = 0; i < 4; i++) begin
      incoming_valid[4 + 2*i] = resync[i] && lane_ticked;
      incoming_valid[5 + 2*i] = mismatch[i] && lane_ticked;
    end
  end

  assign incoming.bank_uncorr    = ev_uncorr;
  assign incoming.bank_lane      = ev_lane;
  assign incoming.bank_frame     = ev_frame;
  assign incoming.bank_syndrome  = ev_syndrome;
  assign incoming.resync_rep     = resync_rep;
  assign incoming.resync_frame   = resync_frame;
  assign incoming.mismatch_count = mismatch_count;
  assign incoming.mismatch_frame = mismatch_frame;

  //----------------------------------------------------------------------------
  // Batch registers
  //----------------------------------------------------------------------------

  // The current batch feeds the FIFO one record per cycle. The waiting batch
  // holds the events of one later cycle, and events that find both occupied
  // are dropped as an overflow.
  logic [SOURCES-1:0] current_valid;
  logic [SOURCES-1:0] waiting_valid;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] current_left;
  batch_t             current;
  batch_t             waiting;
  logic               batch_drop;

  assign grant        = current_valid & (~current_valid + SOURCES'(1));
  assign current_left = current_valid & ~grant;
  assign batch_drop   = (current_left != '0) && (waiting_valid != '0) && (incoming_valid != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= '0;
      waiting_valid <= '0;
    end else if (current_left == '0) begin
      if (waiting_valid != '0) begin
        current_valid <= waiting_valid;
        waiting_valid <= incoming_valid;
      end else begin
        current_valid <= incoming_valid;
        waiting_valid <= '0;
      end
    end else begin
      current_valid <= current_left;
      if (waiting_valid == '0) begin
        waiting_valid <= incoming_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_left == '0) begin
      if (waiting_valid != '0) begin
        current <= waiting;
        waiting <= incoming;
      end else begin
        current <= incoming;
      end
    end else if (waiting_valid == '0) begin
      waiting <= incoming;
    end
  end

  //----------------------------------------------------------------------------
  // Record selection
  //----------------------------------------------------------------------------

  record_t source_record [SOURCES];
  record_t selected;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      source_record[b].kind  = current.bank_uncorr[b] ? KIND_BANK_UNC : KIND_BANK_CORR;
      source_record[b].lane  = current.bank_lane[b];
      source_record[b].frame = current.bank_frame[b];
      source_record[b].info  = {2'd0, current.bank_syndrome[b]};
    end
    for (int i = 0; i < 4; i++) begin
      source_record[4 + 2*i].kind  = (current.resync_rep[i] == 3'b111) ? KIND_DISAGREE : KIND_RESYNC;
      source_record[4 + 2*i].lane  = i[1:0];
      source_record[4 + 2*i].frame = current.resync_frame[i];
      source_record[4 + 2*i].info  = {5'd0, current.resync_rep[i]};
      source_record[5 + 2*i].kind  = KIND_MISMATCH;
      source_record[5 + 2*i].lane  = i[1:0];
      source_record[5 + 2*i].frame = current.mismatch_frame[i];
      source_record[5 + 2*i].info  = {3'd0, current.mismatch_count[i]};
    end
  end

  always_comb begin
    selected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        selected = selected | source_record[s];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Record FIFO
  //----------------------------------------------------------------------------

  record_t    fifo_mem [DEPTH];
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] fill;
  logic       push;
  logic       full;
  logic       push_drop;
  logic       do_pop;
  record_t    head_record;

  assign full      = (fill == 5'(DEPTH));
  assign do_pop    = pop && !empty;
  assign push      = (grant != '0) && (!full || do_pop);
  assign push_drop = (grant != '0) && full && !do_pop;
  assign empty     = (fill == 5'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_mem[write_ptr] <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      fill      <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !do_pop) begin
        fill <= fill + 5'd1;
      end else if (do_pop && !push) begin
        fill <= fill - 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (push_drop || batch_drop) begin
      overflow <= 1'b1;
    end else if (clear_overflow) begin
      overflow <= 1'b0;
    end
  end

  assign head_record = fifo_mem[read_ptr];
  assign head        = {5'd0, head_record.kind, head_record.lane, head_record.frame, 5'd0, head_record.info};

  //----------------------------------------------------------------------------
  // Counter events
  //----------------------------------------------------------------------------

  logic [3:0][3:0] corr_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) begin
        corr_match[i][b] = incoming_valid[b] && !ev_uncorr[b] && (ev_lane[b] == i[1:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_event <= 4'd0;
      corr_event   <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        resync_event[i] <= incoming_valid[4 + 2*i];
        corr_event[i]   <= (corr_match[i] != 4'd0);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  // A lane has one bank read in flight, so two corrections of one lane never
  // meet in a cycle and a counter step of one is enough.
  a_one_correction_per_lane: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(corr_match[0]) && $onehot0(corr_match[1]) && $onehot0(corr_match[2]) && $onehot0(corr_match[3]));

  a_fill_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    fill <= 5'(DEPTH));

endmodule

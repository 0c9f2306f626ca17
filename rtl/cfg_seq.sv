//==============================================================================
// cfg_seq.sv : scrub sequencer and root clock gate control
//==============================================================================

module cfg_seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      ctrl_mode,
  input  logic            ctrl_pause,
  output logic            mode_clear,

  input  logic            init_done,
  input  logic [3:0]      lane_idle,
  input  logic [3:0]      lane_done,
  input  logic [3:0]      in_room,
  input  logic [3:0]      lane_inj_done,

  output logic            status_load,
  output logic            status_scrub,
  output logic            status_paused,
  output logic            lanes_idle,
  output logic [7:0]      passes,

  output logic            lane_clk_en,
  output logic            bank_clk_en,
  output logic            lane_ticked,
  output logic            bank_ticked,

  output logic            str_ready,

  output logic            ctl_run,
  output logic [1:0]      ctl_mode,
  output logic            ctl_start,
  output logic            ctl_pause,
  output logic [3:0]      ctl_hold,
  output logic [3:0][2:0] ctl_inj_mask,
  output logic [17:0]     ctl_inj_bit,
  output logic [8:0]      ctl_inj_frame,
  output logic [5:0]      ctl_inj_word,
  output logic            ctl_inj_header,
  output logic [1:0]      ctl_inj_count,

  input  logic [3:0]      hold_lanes,
  input  logic            hold_active,

  input  logic            injr_arm,
  input  logic [1:0]      injr_lane,
  input  logic [2:0]      injr_mask,
  input  logic [17:0]     injr_bit,
  input  logic [8:0]      injr_frame,
  input  logic [5:0]      injr_word,
  input  logic            injr_header,
  input  logic [1:0]      injr_count,
  output logic            injr_done
);

  localparam logic [1:0] MODE_IDLE       = 2'd0;
  localparam logic [1:0] MODE_LOAD       = 2'd1;
  localparam logic [1:0] MODE_SCRUB_ONCE = 2'd2;
  localparam logic [1:0] MODE_SCRUB_LOOP = 2'd3;

  localparam logic [2:0] SETTLE          = 3'd7;

  localparam logic [1:0] LANE_IDLE  = 2'd0;
  localparam logic [1:0] LANE_LOAD  = 2'd1;
  localparam logic [1:0] LANE_SCRUB = 2'd2;

  typedef enum logic [3:0] {
    SEQ_INIT,
    SEQ_IDLE,
    SEQ_OPEN,
    SEQ_LOAD,
    SEQ_DRAIN,
    SEQ_START,
    SEQ_CLEAR,
    SEQ_SCRUB,
    SEQ_PAUSING,
    SEQ_HALT,
    SEQ_PAUSED,
    SEQ_RESUME,
    SEQ_CLOSE
  } seq_state_t;

  seq_state_t state;
  logic [2:0] settle;
  logic       settled;
  logic       all_idle;
  logic       all_done;
  logic [1:0] pass_mode;
  logic       pass_again;
  logic       load_leave;

  assign all_idle   = (lane_idle == 4'hF);
  assign all_done   = (lane_done == 4'hF);
  assign lanes_idle = all_idle;
  assign settled    = (settle == SETTLE);
  assign load_leave = (ctrl_mode != MODE_LOAD) && settled && all_idle;

  // A continuous pass that was switched to single mode is followed by one
  // more pass, after which the scrub ends
  assign pass_again = (ctrl_mode == MODE_SCRUB_LOOP) || ((ctrl_mode == MODE_SCRUB_ONCE) && (pass_mode == MODE_SCRUB_LOOP));

  // The last single pass clears MODE in the cycle that ends it, so that a
  // ring write of CTRL performed in the same cycle wins over the clear
  assign mode_clear = ((state == SEQ_SCRUB) || (state == SEQ_PAUSING)) && all_done && !pass_again
                      && (ctrl_mode == MODE_SCRUB_ONCE);

  //----------------------------------------------------------------------------
  // State machine
  //----------------------------------------------------------------------------

  // Lane status is registered in the lanes and lags the controls by a few
  // cycles, so a wait for idle or done first lets settle count to SETTLE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SEQ_INIT;
      settle      <= 3'd0;
      lane_clk_en <= 1'b0;
      bank_clk_en <= 1'b1;
      ctl_run     <= 1'b0;
      ctl_mode    <= LANE_IDLE;
      ctl_start   <= 1'b0;
      ctl_pause   <= 1'b0;
      pass_mode   <= MODE_IDLE;
      passes      <= 8'd0;
    end else begin
      ctl_start  <= 1'b0;
      if (!settled) begin
        settle <= settle + 3'd1;
      end

      case (state)
        SEQ_INIT: begin
          if (!init_done) begin
            settle <= 3'd0;
          end else if (settled) begin
            state       <= SEQ_IDLE;
            bank_clk_en <= 1'b0;
          end
        end

        SEQ_IDLE: begin
          if (ctrl_mode != MODE_IDLE) begin
            state       <= SEQ_OPEN;
            lane_clk_en <= 1'b1;
            bank_clk_en <= 1'b1;
            ctl_mode    <= (ctrl_mode == MODE_LOAD) ? LANE_LOAD : LANE_SCRUB;
            pass_mode   <= ctrl_mode;
            settle      <= 3'd0;
          end
        end

        SEQ_OPEN: begin
          ctl_run <= 1'b1;
          state   <= (ctl_mode == LANE_LOAD) ? SEQ_LOAD : SEQ_START;
        end

        // A mode write ends the load only between packets. The stream
        // stops while the lanes are seen idle, and a word that arrived just
        // before shows as a busy lane after the settle time, which returns
        // the sequencer to the load.
        SEQ_LOAD: begin
          if (ctrl_mode == MODE_LOAD) begin
            settle <= 3'd0;
          end else if (load_leave) begin
            state  <= SEQ_DRAIN;
            settle <= 3'd0;
          end
        end

        SEQ_DRAIN: begin
          if (ctrl_mode == MODE_LOAD) begin
            state  <= SEQ_LOAD;
            settle <= 3'd0;
          end else if (settled && all_idle) begin
            state   <= SEQ_CLOSE;
            ctl_run <= 1'b0;
          end else if (settled) begin
            state  <= SEQ_LOAD;
            settle <= 3'd0;
          end
        end

        SEQ_START: begin
          ctl_start <= 1'b1;
          settle    <= 3'd0;
          state     <= SEQ_CLEAR;
        end

        SEQ_CLEAR: begin
          if (settled && (lane_done == 4'd0)) begin
            state <= SEQ_SCRUB;
          end
        end

        SEQ_SCRUB, SEQ_PAUSING: begin
          if (all_done) begin
            passes    <= passes + 8'd1;
            ctl_pause <= 1'b0;
            if (pass_again) begin
              state     <= SEQ_START;
              pass_mode <= ctrl_mode;
            end else begin
              state      <= SEQ_CLOSE;
              ctl_run    <= 1'b0;
            end
          end else if (state == SEQ_SCRUB) begin
            if (ctrl_pause) begin
              state     <= SEQ_PAUSING;
              ctl_pause <= 1'b1;
              settle    <= 3'd0;
            end
          end else if (!ctrl_pause) begin
            state     <= SEQ_SCRUB;
            ctl_pause <= 1'b0;
          end else if (settled && all_idle) begin
            state   <= SEQ_HALT;
            ctl_run <= 1'b0;
          end
        end

        SEQ_HALT: begin
          state       <= SEQ_PAUSED;
          lane_clk_en <= 1'b0;
          bank_clk_en <= 1'b0;
        end

        SEQ_PAUSED: begin
          if (!ctrl_pause) begin
            state       <= SEQ_RESUME;
            lane_clk_en <= 1'b1;
            bank_clk_en <= 1'b1;
            ctl_pause   <= 1'b0;
          end
        end

        SEQ_RESUME: begin
          state   <= SEQ_SCRUB;
          ctl_run <= 1'b1;
        end

        SEQ_CLOSE: begin
          state       <= SEQ_IDLE;
          lane_clk_en <= 1'b0;
          bank_clk_en <= 1'b0;
          ctl_mode    <= LANE_IDLE;
        end

        default: begin
          state   <= SEQ_CLOSE;
          ctl_run <= 1'b0;
        end
      endcase
    end
  end

  assign status_load   = (ctl_mode == LANE_LOAD);
  assign status_scrub  = (ctl_mode == LANE_SCRUB);
  assign status_paused = (state == SEQ_PAUSED);

  //----------------------------------------------------------------------------
  // Clock edge flags
  //----------------------------------------------------------------------------

  // High in the cycle after a gated clock edge, when outputs registered
  // in that domain are new
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ticked <= 1'b0;
      bank_ticked <= 1'b0;
    end else begin
      lane_ticked <= lane_clk_en;
      bank_ticked <= bank_clk_en;
    end
  end

  //----------------------------------------------------------------------------
  // Stream ready
  //----------------------------------------------------------------------------

  // Load mode keeps the stream open until a mode write finds every lane
  // idle between packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      str_ready <= 1'b0;
    end else begin
      str_ready <= (state == SEQ_LOAD) && !load_leave && (in_room == 4'hF);
    end
  end

  //----------------------------------------------------------------------------
  // Read hold and replica injection
  //----------------------------------------------------------------------------

  assign injr_done = lane_ticked && lane_inj_done[injr_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_hold       <= 4'd0;
      ctl_inj_mask   <= '0;
      ctl_inj_bit    <= 18'd0;
      ctl_inj_frame  <= 9'd0;
      ctl_inj_word   <= 6'd0;
      ctl_inj_header <= 1'b0;
      ctl_inj_count  <= 2'd0;
    end else begin
      ctl_hold       <= hold_active ? hold_lanes : 4'd0;
      ctl_inj_bit    <= injr_bit;
      ctl_inj_frame  <= injr_frame;
      ctl_inj_word   <= injr_word;
      ctl_inj_header <= injr_header;
      ctl_inj_count  <= injr_count;
      for (int i = 0; i < 4; i++) begin
        ctl_inj_mask[i] <= (injr_arm && !injr_done && (injr_lane == i[1:0])) ? injr_mask : 3'd0;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  a_legal_state: assert property (@(posedge clk) disable iff (!rst_n)
    state inside {SEQ_INIT, SEQ_IDLE, SEQ_OPEN, SEQ_LOAD, SEQ_DRAIN, SEQ_START, SEQ_CLEAR, SEQ_SCRUB,
                  SEQ_PAUSING, SEQ_HALT, SEQ_PAUSED, SEQ_RESUME, SEQ_CLOSE});

  // Gates open a cycle before run rises and close a cycle after it falls
  a_run_in_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    ctl_run |-> lane_clk_en && bank_clk_en && $past(lane_clk_en) && $past(bank_clk_en));

  a_gate_closes_after_run: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(lane_clk_en) |-> !$past(ctl_run));

  a_bank_with_lanes: assert property (@(posedge clk) disable iff (!rst_n)
    lane_clk_en |-> bank_clk_en);

  a_ready_needs_run: assert property (@(posedge clk) disable iff (!rst_n)
    str_ready |-> ctl_run);

  a_ready_after_init: assert property (@(posedge clk) disable iff (!rst_n)
    str_ready |-> init_done && (state != SEQ_INIT));

  a_no_run_in_init: assert property (@(posedge clk) disable iff (!rst_n)
    (state == SEQ_INIT) |-> !ctl_run && !lane_clk_en);

endmodule

//==============================================================================
// cfg_ring_node.sv : register ring node, ring clock side
//==============================================================================

module cfg_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       req,
  output logic       req_write,
  output logic [7:0] req_addr,
  output logic [7:0] req_wdata,
  input  logic       ack,
  input  logic [7:0] ack_rdata,
  input  logic       ack_unmapped
);

  localparam logic [6:0] NODE_ADDRESS    = 7'h10;
  localparam int         LATENCY         = 8;
  localparam logic [2:0] DEADLINE        = 3'd4;

  localparam logic [7:0] STATUS_OK       = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_NO_REPLY = 8'h03;
  localparam logic [7:0] STATUS_UNMAPPED = 8'h04;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_WAIT,
    HS_RELEASE
  } hs_state_t;

  //----------------------------------------------------------------------------
  // Delay line
  //----------------------------------------------------------------------------

  // Stage 1 holds the input flops and stage LATENCY the output flops, so a
  // byte leaves exactly LATENCY cycles after it was sampled at the pins.
  logic [LATENCY:1] line_valid;
  logic [7:0]       line_data [LATENCY:1];
  logic [7:0]       out_byte;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
      for (int s = 1; s <= LATENCY; s++) begin
        line_data[s] <= 8'h00;
      end
    end else begin
      line_valid[1] <= ring_in_valid;
      line_data[1]  <= ring_in_data;
      for (int s = 2; s < LATENCY; s++) begin
        line_valid[s] <= line_valid[s-1];
        line_data[s]  <= line_data[s-1];
      end
      line_valid[LATENCY] <= line_valid[LATENCY-1];
      line_data[LATENCY]  <= out_byte;
    end
  end

  assign ring_out_valid = line_valid[LATENCY];
  assign ring_out_data  = line_data[LATENCY];

  //----------------------------------------------------------------------------
  // Message framing
  //----------------------------------------------------------------------------

  // Position of the stage 1 byte in its run of valid bytes, saturating at 4
  logic [2:0] position;
  logic [2:0] stage2_position;
  logic       start;

  always_comb begin
    if (!line_valid[2]) begin
      position = 3'd0;
    end else if (stage2_position == 3'd4) begin
      position = 3'd4;
    end else begin
      position = stage2_position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage2_position <= 3'd0;
    end else begin
      stage2_position <= position;
    end
  end

  // A message for this node is taken once byte 3 is in stage 1, so that a
  // run of three bytes (the tail of a message cut by a reset) starts nothing.
  // Stages 2 to 4 then hold bytes 2, 1 and 0.
  assign start = line_valid[1] && (position == 3'd3) && (line_data[4][6:0] == NODE_ADDRESS);

  //----------------------------------------------------------------------------
  // Handshake with the core
  //----------------------------------------------------------------------------

  hs_state_t  hs_state;
  logic [2:0] timer;
  logic       ack_seen;
  logic       accept;
  logic [7:0] reply_rdata;
  logic [7:0] reply_status;

  sync2 u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign accept = start && (hs_state == HS_IDLE);

  // Address, data and direction stay put while req is high. They have no
  // reset, so that a ring reset under an access that the core has taken
  // drops only req and leaves the fields that the core loads as sent.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_write <= line_data[4][7];
      req_addr  <= line_data[3];
      req_wdata <= line_data[2];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hs_state     <= HS_IDLE;
      req          <= 1'b0;
      timer        <= 3'd0;
      reply_rdata  <= 8'h00;
      reply_status <= STATUS_NO_REPLY;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (accept) begin
            hs_state <= HS_WAIT;
            req      <= 1'b1;
            timer    <= 3'd0;
          end
        end
        HS_WAIT: begin
          if (ack_seen) begin
            hs_state     <= HS_RELEASE;
            req          <= 1'b0;
            reply_rdata  <= ack_rdata;
            reply_status <= ack_unmapped ? STATUS_UNMAPPED : STATUS_OK;
          end else if (timer == DEADLINE) begin
            hs_state     <= HS_RELEASE;
            req          <= 1'b0;
            reply_status <= STATUS_NO_REPLY;
          end else begin
            timer <= timer + 3'd1;
          end
        end
        HS_RELEASE: begin
          if (!ack_seen) begin
            hs_state <= HS_IDLE;
          end
        end
        default: begin
          hs_state <= HS_RELEASE;
          req      <= 1'b0;
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Reply tags
  //----------------------------------------------------------------------------

  // Tags travel with bytes 2 and 3 of a message for this node. A fifth valid
  // byte right behind byte 3 clears them, because such a run is no message.
  logic [LATENCY-1:2] tag_data;
  logic [LATENCY-1:2] tag_status;
  logic [LATENCY-1:2] tag_busy;
  logic               cancel;

  assign cancel = line_valid[1] && (tag_status[2] || tag_busy[2]);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tag_data   <= '0;
      tag_status <= '0;
      tag_busy   <= '0;
    end else begin
      tag_data[2]   <= 1'b0;
      tag_status[2] <= accept;
      tag_busy[2]   <= start && !accept;

      tag_data[3]   <= accept;
      tag_status[3] <= tag_status[2] && !cancel;
      tag_busy[3]   <= tag_busy[2] && !cancel;

      tag_data[4]   <= tag_data[3] && !cancel;
      tag_status[4] <= tag_status[3];
      tag_busy[4]   <= tag_busy[3];

      for (int s = 5; s < LATENCY; s++) begin
        tag_data[s]   <= tag_data[s-1];
        tag_status[s] <= tag_status[s-1];
        tag_busy[s]   <= tag_busy[s-1];
      end
    end
  end

  //----------------------------------------------------------------------------
  // In-place fill of bytes 2 and 3
  //----------------------------------------------------------------------------

  // Byte 2 reaches the output flops in the deadline cycle. An acknowledge that
  // arrives in that very cycle is taken straight from the core's held data.
  logic       read_ready;
  logic [7:0] read_byte;

  always_comb begin
    if (hs_state == HS_WAIT) begin
      read_ready = ack_seen;
      read_byte  = ack_rdata;
    end else begin
      read_ready = (reply_status != STATUS_NO_REPLY);
      read_byte  = reply_rdata;
    end
  end

  always_comb begin
    out_byte = line_data[LATENCY-1];
    if (tag_data[LATENCY-1] && !req_write && read_ready) begin
      out_byte = read_byte;
    end
    if (tag_status[LATENCY-1]) begin
      out_byte = reply_status;
    end
    if (tag_busy[LATENCY-1]) begin
      out_byte = STATUS_BUSY;
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  // The reply registers belong to the message whose bytes are being filled
  a_fill_in_deadline: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    tag_data[LATENCY-1] |-> (hs_state != HS_WAIT) || (timer == DEADLINE));

  a_status_after_wait: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    tag_status[LATENCY-1] |-> (hs_state != HS_WAIT));

  a_hold_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    req && $past(req) |-> $stable(req_addr) && $stable(req_wdata) && $stable(req_write));

  a_req_from_idle: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    $rose(req) |-> $past(hs_state == HS_IDLE));

endmodule

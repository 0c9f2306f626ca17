//==============================================================================
// cfg_regs.sv : register map and core side of the ring
//==============================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [7:0]  ring_wdata,
  output logic        ring_ack,
  output logic [7:0]  ring_rdata,
  output logic        ring_unmapped,

  output logic [1:0]  ctrl_mode,
  output logic        ctrl_pause,
  input  logic        mode_clear,

  input  logic        init_done,
  input  logic        status_load,
  input  logic        status_scrub,
  input  logic        status_paused,
  input  logic        lanes_idle,
  input  logic [7:0]  passes,

  input  logic [31:0] log_head,
  input  logic        log_empty,
  input  logic        log_overflow,
  output logic        log_pop,
  output logic        log_clear_overflow,

  input  logic [3:0]  resync_event,
  input  logic [3:0]  corr_event,

  output logic        injr_arm,
  output logic [1:0]  injr_lane,
  output logic [2:0]  injr_mask,
  output logic [17:0] injr_bit,
  output logic [8:0]  injr_frame,
  output logic [5:0]  injr_word,
  output logic        injr_header,
  output logic [1:0]  injr_count,
  input  logic        injr_done,

  output logic [3:0]  hold_lanes,
  output logic        hold_active,

  output logic        injb_arm,
  output logic [1:0]  injb_lane,
  output logic [8:0]  injb_frame,
  output logic [31:0] injb_mask,
  input  logic        injb_done
);

  localparam logic [7:0] DEVICE_ID = 8'hC7;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_PASSES        = 8'h03;
  localparam logic [7:0] ADDR_LOG0          = 8'h04;
  localparam logic [7:0] ADDR_LOG1          = 8'h05;
  localparam logic [7:0] ADDR_LOG2          = 8'h06;
  localparam logic [7:0] ADDR_LOG3          = 8'h07;
  localparam logic [7:0] ADDR_LOG_CTRL      = 8'h08;
  localparam logic [7:0] ADDR_INJR_LANE     = 8'h20;
  localparam logic [7:0] ADDR_INJR_BIT0     = 8'h21;
  localparam logic [7:0] ADDR_INJR_BIT1     = 8'h22;
  localparam logic [7:0] ADDR_INJR_BIT2     = 8'h23;
  localparam logic [7:0] ADDR_INJR_FRAME_LO = 8'h24;
  localparam logic [7:0] ADDR_INJR_FRAME_HI = 8'h25;
  localparam logic [7:0] ADDR_INJR_WORD     = 8'h26;
  localparam logic [7:0] ADDR_INJR_CTRL     = 8'h27;
  localparam logic [7:0] ADDR_HOLD_LANES    = 8'h28;
  localparam logic [7:0] ADDR_HOLD_CYCLES   = 8'h29;
  localparam logic [7:0] ADDR_INJB_MASK0    = 8'h30;
  localparam logic [7:0] ADDR_INJB_MASK1    = 8'h31;
  localparam logic [7:0] ADDR_INJB_MASK2    = 8'h32;
  localparam logic [7:0] ADDR_INJB_MASK3    = 8'h33;
  localparam logic [7:0] ADDR_INJB_LANE     = 8'h34;
  localparam logic [7:0] ADDR_INJB_FRAME_LO = 8'h35;
  localparam logic [7:0] ADDR_INJB_FRAME_HI = 8'h36;
  localparam logic [7:0] ADDR_INJB_CTRL     = 8'h37;

  //----------------------------------------------------------------------------
  // Ring handshake, core side
  //----------------------------------------------------------------------------

  // The request synchronizer and its edge detector come out of reset high,
  // so a request that was already high at a core reset is not taken until
  // it has been seen low.
  logic       req_seen;
  logic       req_prev;
  logic       access_start;
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_addr;
  logic [7:0] access_wdata;
  logic       write_strobe;
  logic       read_strobe;
  logic [7:0] read_data;
  logic       mapped;

  sync2 #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_seen)
  );

  assign access_start = req_seen && !req_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prev     <= 1'b1;
      access_valid <= 1'b0;
    end else begin
      req_prev     <= req_seen;
      access_valid <= access_start;
    end
  end

  // Qualified crossing: the ring side holds these while its request is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= 8'h00;
      access_wdata <= 8'h00;
    end else if (access_start) begin
      access_write <= ring_write;
      access_addr  <= ring_addr;
      access_wdata <= ring_wdata;
    end
  end

  assign write_strobe = access_valid && access_write;
  assign read_strobe  = access_valid && !access_write;

  // Read data and status stay put while the acknowledge is high. A core reset
  // clears the acknowledge but not the data, because the ring side may already
  // have sampled the acknowledge and takes the data two ring cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ack <= 1'b0;
    end else if (access_valid) begin
      ring_ack <= 1'b1;
    end else if (!req_seen) begin
      ring_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      ring_rdata    <= access_write ? 8'h00 : read_data;
      ring_unmapped <= !mapped;
    end
  end

  //----------------------------------------------------------------------------
  // Control and injection registers
  //----------------------------------------------------------------------------

  logic [31:8] log_hold;
  logic [7:0]  hold_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_mode   <= 2'd0;
      ctrl_pause  <= 1'b0;
      injr_lane   <= 2'd0;
      injr_mask   <= 3'd0;
      injr_bit    <= 18'd0;
      injr_frame  <= 9'd0;
      injr_word   <= 6'd0;
      injr_header <= 1'b0;
      injr_count  <= 2'd0;
      injr_arm    <= 1'b0;
      hold_lanes  <= 4'd0;
      injb_mask   <= 32'd0;
      injb_lane   <= 2'd0;
      injb_frame  <= 9'd0;
      injb_arm    <= 1'b0;
    end else begin
      if (mode_clear) begin
        ctrl_mode <= 2'd0;
      end
      if (injr_done) begin
        injr_arm <= 1'b0;
      end
      if (injb_done) begin
        injb_arm <= 1'b0;
      end

      // A ring write wins over a clear in the same cycle
      if (write_strobe) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl_mode  <= access_wdata[1:0];
            ctrl_pause <= access_wdata[2];
          end
          ADDR_INJR_LANE: begin
            injr_lane <= access_wdata[1:0];
            injr_mask <= access_wdata[6:4];
          end
          ADDR_INJR_BIT0: begin
            injr_bit[5:0] <= access_wdata[5:0];
          end
          ADDR_INJR_BIT1: begin
            injr_bit[11:6] <= access_wdata[5:0];
          end
          ADDR_INJR_BIT2: begin
            injr_bit[17:12] <= access_wdata[5:0];
          end
          ADDR_INJR_FRAME_LO: begin
            injr_frame[7:0] <= access_wdata;
          end
          ADDR_INJR_FRAME_HI: begin
            injr_frame[8] <= access_wdata[0];
          end
          ADDR_INJR_WORD: begin
            injr_word <= access_wdata[5:0];
          end
          ADDR_INJR_CTRL: begin
            injr_arm    <= access_wdata[0];
            injr_header <= access_wdata[1];
            injr_count  <= access_wdata[3:2];
          end
          ADDR_HOLD_LANES: begin
            hold_lanes <= access_wdata[3:0];
          end
          ADDR_INJB_MASK0: begin
            injb_mask[7:0] <= access_wdata;
          end
          ADDR_INJB_MASK1: begin
            injb_mask[15:8] <= access_wdata;
          end
          ADDR_INJB_MASK2: begin
            injb_mask[23:16] <= access_wdata;
          end
          ADDR_INJB_MASK3: begin
            injb_mask[31:24] <= access_wdata;
          end
          ADDR_INJB_LANE: begin
            injb_lane <= access_wdata[1:0];
          end
          ADDR_INJB_FRAME_LO: begin
            injb_frame[7:0] <= access_wdata;
          end
          ADDR_INJB_FRAME_HI: begin
            injb_frame[8] <= access_wdata[0];
          end
          ADDR_INJB_CTRL: begin
            injb_arm <= access_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  //----------------------------------------------------------------------------
  // Read hold
  //----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_cycles <= 8'd0;
    end else if (write_strobe && (access_addr == ADDR_HOLD_CYCLES)) begin
      hold_cycles <= access_wdata;
    end else if (hold_cycles != 8'd0) begin
      hold_cycles <= hold_cycles - 8'd1;
    end
  end

  assign hold_active = (hold_cycles != 8'd0);

  //----------------------------------------------------------------------------
  // Error log access
  //----------------------------------------------------------------------------

  logic [31:0] log_record;

  assign log_record         = log_empty ? 32'd0 : log_head;
  assign log_pop            = read_strobe && (access_addr == ADDR_LOG0) && !log_empty;
  assign log_clear_overflow = write_strobe && (access_addr == ADDR_LOG_CTRL) && access_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_hold <= 24'd0;
    end else if (read_strobe && (access_addr == ADDR_LOG0)) begin
      log_hold <= log_record[31:8];
    end
  end

  //----------------------------------------------------------------------------
  // Event counters
  //----------------------------------------------------------------------------

  logic [15:0] resync_count [4];
  logic [15:0] corr_count   [4];
  logic [7:0]  resync_high  [4];
  logic [7:0]  corr_high    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        resync_count[i] <= 16'd0;
        corr_count[i]   <= 16'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (resync_event[i] && (resync_count[i] != 16'hFFFF)) begin
          resync_count[i] <= resync_count[i] + 16'd1;
        end
        if (corr_event[i] && (corr_count[i] != 16'hFFFF)) begin
          corr_count[i] <= corr_count[i] + 16'd1;
        end
      end
    end
  end

  // Reading a low byte latches the high byte of the same count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        resync_high[i] <= 8'd0;
        corr_high[i]   <= 8'd0;
      end
    end else if (read_strobe && (access_addr[7:4] == 4'h1)) begin
      for (int i = 0; i < 4; i++) begin
        if ((access_addr[3:2] == i[1:0]) && (access_addr[1:0] == 2'd0)) begin
          resync_high[i] <= resync_count[i][15:8];
        end
        if ((access_addr[3:2] == i[1:0]) && (access_addr[1:0] == 2'd2)) begin
          corr_high[i] <= corr_count[i][15:8];
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Read multiplexer
  //----------------------------------------------------------------------------

  always_comb begin
    read_data = 8'h00;
    mapped    = 1'b1;
    if (access_addr[7:4] == 4'h1) begin
      case (access_addr[1:0])
        2'd0: read_data = resync_count[access_addr[3:2]][7:0];
        2'd1: read_data = resync_high[access_addr[3:2]];
        2'd2: read_data = corr_count[access_addr[3:2]][7:0];
        default: read_data = corr_high[access_addr[3:2]];
      endcase
    end else begin
      case (access_addr)
        ADDR_ID:            read_data = DEVICE_ID;
        ADDR_CTRL:          read_data = {5'd0, ctrl_pause, ctrl_mode};
        ADDR_STATUS:        read_data = {1'b0, lanes_idle, log_overflow, !log_empty, status_paused, status_scrub, status_load, init_done};
        ADDR_PASSES:        read_data = passes;
        ADDR_LOG0:          read_data = log_record[7:0];
        ADDR_LOG1:          read_data = log_hold[15:8];
        ADDR_LOG2:          read_data = log_hold[23:16];
        ADDR_LOG3:          read_data = log_hold[31:24];
        ADDR_LOG_CTRL:      read_data = 8'h00;
        ADDR_INJR_LANE:     read_data = {1'b0, injr_mask, 2'd0, injr_lane};
        ADDR_INJR_BIT0:     read_data = {2'd0, injr_bit[5:0]};
        ADDR_INJR_BIT1:     read_data = {2'd0, injr_bit[11:6]};
        ADDR_INJR_BIT2:     read_data = {2'd0, injr_bit[17:12]};
        ADDR_INJR_FRAME_LO: read_data = injr_frame[7:0];
        ADDR_INJR_FRAME_HI: read_data = {7'd0, injr_frame[8]};
        ADDR_INJR_WORD:     read_data = {2'd0, injr_word};
        ADDR_INJR_CTRL:     read_data = {4'd0, injr_count, injr_header, injr_arm};
        ADDR_HOLD_LANES:    read_data = {4'd0, hold_lanes};
        ADDR_HOLD_CYCLES:   read_data = hold_cycles;
        ADDR_INJB_MASK0:    read_data = injb_mask[7:0];
        ADDR_INJB_MASK1:    read_data = injb_mask[15:8];
        ADDR_INJB_MASK2:    read_data = injb_mask[23:16];
        ADDR_INJB_MASK3:    read_data = injb_mask[31:24];
        ADDR_INJB_LANE:     read_data = {6'd0, injb_lane};
        ADDR_INJB_FRAME_LO: read_data = injb_frame[7:0];
        ADDR_INJB_FRAME_HI: read_data = {7'd0, injb_frame[8]};
        ADDR_INJB_CTRL:     read_data = {7'd0, injb_arm};
        default: begin
          read_data = 8'h00;
          mapped    = 1'b0;
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  a_ack_after_access: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(ring_ack) |-> $past(access_valid));

  a_ack_held: assert property (@(posedge clk) disable iff (!rst_n)
    ring_ack && $past(ring_ack) |-> $stable(ring_rdata) && $stable(ring_unmapped));

endmodule

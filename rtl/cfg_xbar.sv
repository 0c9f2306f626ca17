//==============================================================================
// cfg_xbar.sv : bank crossbars, SEC-DED and golden lookup pipeline
//==============================================================================

module cfg_xbar (
  input  logic             clk,
  // The assertions read rst_n in disable iff, which lint takes for a
  // synchronous use of an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [3:0]       lane_rd_req,
  input  logic [3:0][8:0]  lane_rd_frame,
  output logic [3:0][1:0]  lane_rd_bank,
  output logic [3:0]       lane_rd_valid,
  output logic [3:0][25:0] lane_rd_data,
  output logic [3:0]       lane_rd_uncorr,

  input  logic [3:0]       lane_wr_req,
  input  logic [3:0][8:0]  lane_wr_frame,
  input  logic [3:0][25:0] lane_wr_data,
  input  logic [3:0]       lane_wr_poison,
  output logic [3:0][1:0]  lane_wr_bank,

  output logic [3:0]       sram_rd_csb,
  output logic [3:0][8:0]  sram_rd_addr,
  input  logic [3:0][31:0] sram_rd_data,
  output logic [3:0]       sram_rd_clk_en,
  output logic [3:0]       sram_wr_csb,
  output logic [3:0][8:0]  sram_wr_addr,
  output logic [3:0][31:0] sram_wr_data,
  output logic [3:0]       sram_wr_clk_en,

  output logic             init_done,

  output logic [3:0]       ev_valid,
  output logic [3:0]       ev_uncorr,
  output logic [3:0][1:0]  ev_lane,
  output logic [3:0][8:0]  ev_frame,
  output logic [3:0][5:0]  ev_syndrome,

  input  logic             injb_arm,
  input  logic [1:0]       injb_lane,
  input  logic [8:0]       injb_frame,
  input  logic [31:0]      injb_mask,
  output logic             injb_done
);

  //----------------------------------------------------------------------------
  // Slot counter and initialization
  //----------------------------------------------------------------------------

  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  logic       init_busy;
  logic [8:0] init_row;

  xbar_init u_init (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (init_busy),
    .row   (init_row),
    .done  (init_done)
  );

  // Assertions are written as plain expressions, without implication,
  // because Icarus Verilog cannot parse |-> even where it skips assertions.
  a_no_request_in_init: assert property (@(posedge clk) disable iff (!rst_n)
    init_done || ((lane_rd_req == 4'd0) && (lane_wr_req == 4'd0)));

  //----------------------------------------------------------------------------
  // Bank side
  //----------------------------------------------------------------------------

  logic [3:0]       rd_corr_valid;
  logic [3:0][25:0] rd_corr_data;
  logic [3:0][1:0]  rd_corr_lane;
  logic [3:0]       inj_hit;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    // Read request, edge 1

    logic [1:0] rd_lane;
    logic       rd_pick;
    logic [8:0] rd_frame;

    assign rd_lane  = 2'(b) - slot;
    assign rd_pick  = lane_rd_req[rd_lane];
    assign rd_frame = lane_rd_frame[rd_lane];

    logic       rd_req_valid;
    logic       rd_req_csb;
    logic [8:0] rd_req_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_req_valid <= 1'b0;
        rd_req_csb   <= 1'b1;
      end else begin
        rd_req_valid <= rd_pick;
        rd_req_csb   <= !rd_pick;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_pick) begin
        rd_req_row <= {rd_lane, rd_frame[8:2]};
      end
    end

    // The root gate of clk1 latches its enable while clk is low, so clk1
    // pulses at edge 2 only for a request loaded at edge 1.
    assign sram_rd_csb[b]    = rd_req_csb;
    assign sram_rd_addr[b]   = rd_req_row;
    assign sram_rd_clk_en[b] = rd_req_valid;

    a_rd_slot_bank: assert property (@(posedge clk) disable iff (!rst_n)
      !rd_pick || (rd_frame[1:0] == 2'(b)));

    // SRAM read, edge 2

    logic       rd_sram_valid;
    logic [8:0] rd_sram_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_sram_valid <= 1'b0;
      end else begin
        rd_sram_valid <= rd_req_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_req_valid) begin
        rd_sram_row <= rd_req_row;
      end
    end

    // Read data, edge 3

    logic        rd_raw_valid;
    logic [31:0] rd_raw_word;
    logic [8:0]  rd_raw_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_raw_valid <= 1'b0;
      end else begin
        rd_raw_valid <= rd_sram_valid;
      end
    end

    // dout1 settles after the falling edge of clk1 and holds until its next
    // pulse, so it is taken only for a read done at edge 2.
    always_ff @(posedge clk) begin
      if (rd_sram_valid) begin
        rd_raw_word <= sram_rd_data[b];
        rd_raw_row  <= rd_sram_row;
      end
    end

    // Corrected data, edge 4

    logic [25:0] dec_data;
    logic [5:0]  dec_syndrome;
    logic        dec_error;
    logic        dec_uncorr;

    xbar_secded_dec u_dec (
      .word     (rd_raw_word),
      .data     (dec_data),
      .syndrome (dec_syndrome),
      .error    (dec_error),
      .uncorr   (dec_uncorr)
    );

    logic        corr_valid;
    logic        corr_event;
    logic        corr_uncorr;
    logic [25:0] corr_data;
    logic [8:0]  corr_row;
    logic [5:0]  corr_syndrome;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corr_valid  <= 1'b0;
        corr_event  <= 1'b0;
        corr_uncorr <= 1'b0;
      end else begin
        corr_valid  <= rd_raw_valid;
        corr_event  <= rd_raw_valid & dec_error;
        corr_uncorr <= rd_raw_valid & dec_uncorr;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_raw_valid) begin
        corr_data     <= dec_data;
        corr_row      <= rd_raw_row;
        corr_syndrome <= dec_syndrome;
      end
    end

    assign rd_corr_valid[b] = corr_valid;
    assign rd_corr_data[b]  = corr_data;
    assign rd_corr_lane[b]  = corr_row[8:7];

    assign ev_valid[b]    = corr_event;
    assign ev_uncorr[b]   = corr_uncorr;
    assign ev_lane[b]     = corr_row[8:7];
    assign ev_frame[b]    = {corr_row[6:0], 2'(b)};
    assign ev_syndrome[b] = corr_syndrome;

    // Write request, edge 1

    logic [1:0] wr_lane;
    logic       wr_pick;
    logic [8:0] wr_frame;

    assign wr_lane  = 2'(b) - slot;
    assign wr_pick  = lane_wr_req[wr_lane];
    assign wr_frame = lane_wr_frame[wr_lane];

    logic        wr_req_valid;
    logic [8:0]  wr_req_row;
    logic [25:0] wr_req_data;
    logic        wr_req_poison;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_req_valid <= 1'b0;
      end else begin
        wr_req_valid <= wr_pick;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_pick) begin
        wr_req_row    <= {wr_lane, wr_frame[8:2]};
        wr_req_data   <= lane_wr_data[wr_lane];
        wr_req_poison <= lane_wr_poison[wr_lane];
      end
    end

    a_wr_slot_bank: assert property (@(posedge clk) disable iff (!rst_n)
      !wr_pick || (wr_frame[1:0] == 2'(b)));

    // Encode, poison and injection

    logic [5:0]  enc_check;
    logic [31:0] wr_code;
    logic [31:0] wr_word;

    xbar_secded_enc u_enc (
      .data  (wr_req_data),
      .check (enc_check)
    );

    // Poison inverts check bits 0 and 1, which reads back as syndrome 0x03.
    // The register map clears the arm on injb_done, long before the same
    // entry can be written again, so only the first write is injected.
    assign wr_code    = {enc_check ^ {4'b0000, {2{wr_req_poison}}}, wr_req_data};
    assign inj_hit[b] = wr_req_valid
                        & injb_arm
                        & (injb_frame[1:0] == 2'(b))
                        & (wr_req_row == {injb_lane, injb_frame[8:2]});
    assign wr_word    = inj_hit[b] ? wr_code ^ injb_mask : wr_code;

    // Write port register, edge 2

    logic        wr_port_en;
    logic        wr_port_csb;
    logic [8:0]  wr_port_addr;
    logic [31:0] wr_port_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_port_en  <= 1'b0;
        wr_port_csb <= 1'b1;
      end else begin
        wr_port_en  <= wr_req_valid | init_busy;
        wr_port_csb <= !(wr_req_valid | init_busy);
      end
    end

    // The all-zero word is the code word of a frame that is not loaded
    always_ff @(posedge clk) begin
      if (init_busy) begin
        wr_port_addr <= init_row;
        wr_port_word <= 32'd0;
      end else if (wr_req_valid) begin
        wr_port_addr <= wr_req_row;
        wr_port_word <= wr_word;
      end
    end

    assign sram_wr_csb[b]    = wr_port_csb;
    assign sram_wr_addr[b]   = wr_port_addr;
    assign sram_wr_data[b]   = wr_port_word;
    assign sram_wr_clk_en[b] = wr_port_en;

    // Both ports capture these registers at the next edge
    a_rd_wr_row: assert property (@(posedge clk) disable iff (!rst_n)
      !(rd_req_valid && wr_port_en && (rd_req_row == wr_port_addr)));

    // A core reset in test mode lasts as few as 4 edges, so $past would
    // reach a read from before it. The history is kept in registers that the
    // reset clears. Synthesis leaves them out, since even unloaded they
    // changed the mapped netlist.
`ifndef SYNTHESIS
    logic [3:0]      lookup_history;
    logic [3:0][1:0] lookup_lane_history;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_history      <= '0;
        lookup_lane_history <= '0;
      end else begin
        lookup_history      <= {lookup_history[2:0], sram_rd_clk_en[b]};
        lookup_lane_history <= {lookup_lane_history[2:0], sram_rd_addr[b][8:7]};
      end
    end

    // The assertion reads the reset only to switch itself off.
    /* verilator lint_off SYNCASYNCNET */
    a_lookup_bank: assert property (@(posedge clk) disable iff (!rst_n)
      !lookup_history[3] || lane_rd_valid[lookup_lane_history[3]]);
    /* verilator lint_on SYNCASYNCNET */
`endif

  end

  // The arm is cleared in the cycle of the injected write, so that a ring
  // write of INJB_CTRL performed in the same cycle wins over the clear
  assign injb_done = |inj_hit;

  //----------------------------------------------------------------------------
  // Lane side
  //----------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_lane

    // A request that the lane registers at the end of cycle n is sampled by
    // the top at the end of cycle n + 1 with that cycle's slot. So lane i is
    // shown (i + slot + 1) mod 4, a lead of exactly one cycle on the slot,
    // and the registers load (i + slot + 2) mod 4.
    logic [1:0] rd_bank;
    logic [1:0] wr_bank;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_bank <= 2'(i + 1);
        wr_bank <= 2'(i + 1);
      end else begin
        rd_bank <= 2'(i) + slot + 2'd2;
        wr_bank <= 2'(i) + slot + 2'd2;
      end
    end

    assign lane_rd_bank[i] = rd_bank;
    assign lane_wr_bank[i] = wr_bank;

    a_bank_lead: assert property (@(posedge clk) disable iff (!rst_n)
      (rd_bank == 2'(i) + slot + 2'd1) && (wr_bank == rd_bank));

    // Return, edge 5. Four cycles after edge 1 the slot is back where it
    // was, so lane i takes the bank that it addressed.
    logic [1:0]  ret_bank;
    logic        ret_valid;
    logic        ret_uncorr;
    logic [25:0] ret_data;

    assign ret_bank = 2'(i) + slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ret_valid  <= 1'b0;
        ret_uncorr <= 1'b0;
      end else begin
        ret_valid  <= rd_corr_valid[ret_bank];
        ret_uncorr <= ev_uncorr[ret_bank];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_corr_valid[ret_bank]) begin
        ret_data <= rd_corr_data[ret_bank];
      end
    end

    assign lane_rd_valid[i]  = ret_valid;
    assign lane_rd_uncorr[i] = ret_uncorr;
    assign lane_rd_data[i]   = ret_data;

    // Request history, cleared by the reset as lookup_history above
`ifndef SYNTHESIS
    logic [4:0] request_history;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_history <= '0;
      end else begin
        request_history <= {request_history[3:0], lane_rd_req[i]};
      end
    end

    /* verilator lint_off SYNCASYNCNET */
    a_lookup_cycles: assert property (@(posedge clk) disable iff (!rst_n)
      ret_valid == request_history[4]);
    /* verilator lint_on SYNCASYNCNET */
`endif

    a_return_lane: assert property (@(posedge clk) disable iff (!rst_n)
      !rd_corr_valid[ret_bank] || (rd_corr_lane[ret_bank] == 2'(i)));

  end

endmodule

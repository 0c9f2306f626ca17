//==============================================================================
// xbar_init.sv : bank row sweep after core reset
//==============================================================================

module xbar_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       busy,
  output logic [8:0] row,
  output logic       done
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      row  <= 9'd0;
    end else if (busy) begin
      row  <= row + 9'd1;
      busy <= row != 9'd511;
    end
  end

  // Done rises at the edge at which the banks capture row 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= !busy;
    end
  end

endmodule

//==============================================================================
// cfg_bank.sv : bank wrapper around one 512x32 SRAM macro
//==============================================================================

module cfg_bank (
  input  logic        rd_clk,
  input  logic        rd_csb,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_clk,
  input  logic        wr_csb,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // Port 0 only writes whole words, so dout0 is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (wr_clk),
    .csb0   (wr_csb),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (rd_csb),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

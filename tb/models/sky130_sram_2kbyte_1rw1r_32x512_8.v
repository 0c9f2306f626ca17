// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v : behavioural 512x32 1RW+1R SRAM
// ============================================================================
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  // --------------------------------------------------------------------------
  // Array, filled at random by default (+sram_init_x fills it with X)
  // --------------------------------------------------------------------------
  reg [31:0] memory [0:511];
  reg        fill_x;
  integer    row;

  initial begin
    fill_x = $test$plusargs("sram_init_x");
    for (row = 0; row < 512; row = row + 1)
      memory[row] = fill_x ? 32'bx : $urandom;
    dout0 = 32'b0;
    dout1 = 32'b0;
  end

  // Read data is X in four-state simulation and random in two-state simulation.
  function [31:0] unknown_word;
    input dummy;
    begin
      unknown_word = fill_x ? 32'bx : $urandom;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port 0 (RW): inputs registered at the rising edge
  // --------------------------------------------------------------------------
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  realtime   write_time;
  reg [8:0]  write_row;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  realtime   read_time;
  reg [8:0]  read_row;

  initial begin
    csb0_q = 1'b1;
    web0_q = 1'b1;
    write_time = -1.0;
    write_row = 9'd0;
    csb1_q = 1'b1;
    read_time = -1.0;
    read_row = 9'd0;
  end

  always @(posedge clk0) begin
    csb0_q = csb0;
    web0_q = web0;
    wmask0_q = wmask0;
    addr0_q = addr0;
    din0_q = din0;
    if (!csb0 && !web0) begin
      write_time = $realtime;
      write_row = addr0;
      if (read_time == $realtime && read_row == addr0)
        $error("write and read of row %0d in one cycle", addr0);
    end
    if (!csb0 && web0)
      dout0 <= #1 unknown_word(1'b0);
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) memory[addr0_q][7:0]   = din0_q[7:0];
      if (wmask0_q[1]) memory[addr0_q][15:8]  = din0_q[15:8];
      if (wmask0_q[2]) memory[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) memory[addr0_q][31:24] = din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= #3 memory[addr0_q];
  end

  // --------------------------------------------------------------------------
  // Port 1 (R): inputs registered at the rising edge
  // --------------------------------------------------------------------------
  always @(posedge clk1) begin
    csb1_q = csb1;
    addr1_q = addr1;
    if (!csb1) begin
      read_time = $realtime;
      read_row = addr1;
      if (write_time == $realtime && write_row == addr1)
        $error("write and read of row %0d in one cycle", addr1);
      dout1 <= #1 unknown_word(1'b0);
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #3 memory[addr1_q];
  end

endmodule

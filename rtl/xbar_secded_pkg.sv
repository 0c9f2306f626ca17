//==============================================================================
// xbar_secded_pkg.sv : Hsiao SEC-DED code of the bank entries
//==============================================================================

package xbar_secded_pkg;

  // Listed from data bit 25 down to bit 0. Bits 0 to 19 take the weight-3
  // values and bits 20 to 25 the weight-5 values, ascending with the bit.
  localparam logic [155:0] HSIAO_COLUMNS = {
    6'h3E, 6'h3D, 6'h3B, 6'h37, 6'h2F, 6'h1F,
    6'h38, 6'h34, 6'h32, 6'h31, 6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23,
    6'h1C, 6'h1A, 6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  function automatic logic [5:0] hsiao_column(input int j);
    return HSIAO_COLUMNS[6 * j +: 6];
  endfunction

  // Data bits covered by check bit k
  function automatic logic [25:0] check_mask(input logic [2:0] k);
    logic [25:0] mask;
    logic [5:0]  column;
    for (int j = 0; j < 26; j++) begin
      column  = hsiao_column(j);
      mask[j] = column[k];
    end
    return mask;
  endfunction

endpackage

//==============================================================================
// xbar_secded_enc.sv : SEC-DED check bit encoder
//==============================================================================

module xbar_secded_enc
  import xbar_secded_pkg::*;
(
  input  logic [25:0] data,
  output logic [5:0]  check
);

  for (genvar k = 0; k < 6; k++) begin : g_check
    localparam logic [25:0] MASK = check_mask(k);
    assign check[k] = ^(data & MASK);
  end

endmodule

//==============================================================================
// xbar_secded_dec.sv : SEC-DED syndrome and single-bit correction
//==============================================================================

module xbar_secded_dec
  import xbar_secded_pkg::*;
(
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic [5:0]  syndrome,
  output logic        error,
  output logic        uncorr
);

  logic [5:0]  check;
  logic [25:0] flip;

  xbar_secded_enc u_enc (
    .data  (word[25:0]),
    .check (check)
  );

  assign syndrome = check ^ word[31:26];

  // Every odd syndrome is either a data column or a single check bit, so an
  // odd syndrome that matches no column leaves the data as it is.
  for (genvar j = 0; j < 26; j++) begin : g_flip
    assign flip[j] = syndrome == hsiao_column(j);
  end

  assign data   = word[25:0] ^ flip;
  assign error  = |syndrome;
  assign uncorr = error & ~(^syndrome);

endmodule

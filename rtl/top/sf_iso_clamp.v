// ----------------------------------------------------------------------
// sf_iso_clamp.v  Isolation clamps on one bank's outputs
// ----------------------------------------------------------------------

module sf_iso_clamp #(
  parameter WIDTH = 88
) (
  input  wire             iso_on,
  input  wire             test_mode,
  input  wire [WIDTH-1:0] bank_out,
  output wire [WIDTH-1:0] clamped
);

  wire open_clamp;

  // Test mode holds the clamps open so the bank chains shift through
  assign open_clamp = ~iso_on | test_mode;

  // One AND gate per partition output, placed at the pin
  assign clamped = bank_out & {WIDTH{open_clamp}};

endmodule

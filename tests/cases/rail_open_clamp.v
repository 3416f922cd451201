// ----------------------------------------------------------------------
// rail_open_clamp.v  Faulty clamp that never isolates, for the rail check
// ----------------------------------------------------------------------

module sf_iso_clamp #(
  parameter WIDTH = 88
) (
  input  wire             iso_on,
  input  wire             test_mode,
  input  wire [WIDTH-1:0] bank_out,
  output wire [WIDTH-1:0] clamped
);

  assign clamped = bank_out;

endmodule

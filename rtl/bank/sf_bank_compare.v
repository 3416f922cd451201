// ----------------------------------------------------------------------
// sf_bank_compare.v  Line and region tag compares over a set
// ----------------------------------------------------------------------

module sf_bank_compare #(
  parameter WAYS = 8
) (
  input  [WAYS*64-1:0]           precise_data,
  input  [67:0]                  coarse_data,
  input  [23:0]                  region,
  input  [3:0]                   line,
  output [WAYS-1:0]              line_hit,
  output [WAYS-1:0]              region_hit,
  output [1:0]                   coarse_hit,
  output [WAYS*(WAYS-1)/2-1:0]   region_pairs
);

  genvar w;
  genvar v;

  // ------------------------------------------------------------------
  // Precise ways
  // ------------------------------------------------------------------

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : precise
      wire [63:0] data  = precise_data[64*w +: 64];
      wire        valid = |data[3:2];

      assign region_hit[w] = valid & (data[63:40] == region);
      assign line_hit[w]   = region_hit[w] & (data[39:36] == line);
    end
  endgenerate

  // ------------------------------------------------------------------
  // Coarse ways
  // ------------------------------------------------------------------

  generate
    for (w = 0; w < 2; w = w + 1) begin : coarse
      wire [33:0] data = coarse_data[34*w +: 34];

      assign coarse_hit[w] = data[1] & (data[33:10] == region);
    end
  endgenerate

  // ------------------------------------------------------------------
  // Region equality between precise ways
  // ------------------------------------------------------------------

  // Pair (w, v) with w < v sits at w*WAYS - w*(w+1)/2 + v - w - 1.
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : row
      for (v = w + 1; v < WAYS; v = v + 1) begin : column
        assign region_pairs[w*WAYS - w*(w+1)/2 + v - w - 1] = precise_data[64*w+40 +: 24] == precise_data[64*v+40 +: 24];
      end
    end
  endgenerate

endmodule

// ----------------------------------------------------------------------
// fakeram_256x128_gated.v  256x128 SRAM model for a gated macro clock
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output wire [127:0]  rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [127:0]  wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [127:0]  mem [0:255];
  reg [127:0]  read_word;

  integer index;

  // Access
  // A write stores the word as given and reads out the old one.
  // An unknown address or write enable spoils the whole array, and read
  // data is unknown after an edge without ce, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          mem[index] <= {128{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
    end else begin
      read_word <= {128{1'bx}};
    end
  end

  // Clock period
  // The gate passes only the edges of accesses, and the interval between
  // two of them is a whole number of clock periods. The shortest one seen
  // is taken as the period.
  realtime last_edge = 0.0;
  realtime period    = 0.0;
  realtime deadline  = 0.0;
  integer  edges     = 0;
  event    armed;

  always @(posedge clk) begin
    if ((edges > 0) && ($realtime > last_edge) && ((period == 0.0) || ($realtime - last_edge < period))) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    edges     = edges + 1;
    if (period > 0.0) begin
      deadline = $realtime + 1.25 * period;
      -> armed;
    end
  end

  // Read data hold
  // Read data are valid for one clock cycle after the access. A quarter
  // period after the first clock edge that the gate stops, they are
  // spoiled, so that logic which samples them one edge late fails.
  // Before two accesses on consecutive edges the period is not known,
  // and nothing is spoiled.
  integer spoiled_edge = -1;

  always begin
    @(armed);
    while ($realtime < deadline - period / 8.0) begin
      #(deadline - $realtime);
    end
    spoiled_edge = edges;
  end

  // Spoiled value
  // Unknown in a four-state simulator. Where an unknown bit becomes a
  // value, the word is inverted instead, because zeros could pass.
  reg probe;
  reg unknown;

  initial begin
    probe   = 1'bx;
    unknown = ((probe === 1'b0) || (probe === 1'b1)) ? 1'b1 : 1'bx;
  end

  // The workload run, whose activity gives sign-off's power, passes
  // +macro_hold, so that the read data hold as the macro's own do.
  reg hold_data;

  initial begin
    hold_data = $test$plusargs("macro_hold");
  end

  assign rd_out = (!hold_data && (spoiled_edge == edges)) ? read_word ^ {128{unknown}} : read_word;

endmodule

// ----------------------------------------------------------------------
// fakeram7_256x34.v  Behavioural model of the 256x34 single-port SRAM
// ----------------------------------------------------------------------

module fakeram7_256x34 (
  output reg  [33:0]   rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [33:0]   wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [33:0]   mem [0:255];

  integer index;

  // A write stores the word as given and reads out the old one.
  // An unknown address or write enable spoils the whole array, and read
  // data is unknown after an edge without ce, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          mem[index] <= {34{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule

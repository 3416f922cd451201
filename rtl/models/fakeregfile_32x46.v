// ----------------------------------------------------------------------
// fakeregfile_32x46.v  Behavioural model of the 32x46 two-port register file
// ----------------------------------------------------------------------

module fakeregfile_32x46 (
  output reg  [45:0]  rdata_out,
  input  wire [4:0]   raddr_in,
  input  wire         ren_in,
  input  wire [45:0]  wdata_in,
  input  wire [4:0]   waddr_in,
  input  wire         wen_in,
  input  wire [45:0]  wmask_in,
  input  wire         rclk,
  input  wire         wclk
);

  reg [45:0]  mem [0:31];

  integer index;

  // Write port: a mask bit of 1 writes that bit.
  // An unknown address or write enable spoils the whole array.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (index = 0; index < 32; index = index + 1) begin
        mem[index] <= {46{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port: a read of the word being written returns the old word.
  // Read data is unknown after an edge without ren.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_bank_init.v  Clearing of all bank sets
// ----------------------------------------------------------------------

module sf_bank_init (
  input            clk,
  input            rst_n,
  input            start,
  output reg       busy,
  output reg [7:0] address
);

  // Every clear runs to set 255, so the address has wrapped to zero
  // whenever the next one starts.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b1;
      address <= 8'd0;
    end
    else if (busy) begin
      busy    <= address != 8'd255;
      address <= address + 8'd1;
    end
    else begin
      busy    <= start;
    end
  end

endmodule

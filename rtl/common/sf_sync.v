// ----------------------------------------------------------------------
// sf_sync.v  Two-flop synchronizer for one bit
// ----------------------------------------------------------------------

module sf_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  // No reset on either stage. Scan must not end a chain on sync_stage1_q.
  (* async_reg = "true" *) reg sync_stage1_q;
  (* async_reg = "true" *) reg sync_stage2_q;

  always @(posedge clk) begin
    sync_stage1_q <= d;
    sync_stage2_q <= sync_stage1_q;
  end

  assign q = sync_stage2_q;

endmodule

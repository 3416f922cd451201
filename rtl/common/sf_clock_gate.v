// ----------------------------------------------------------------------
// sf_clock_gate.v  Integrated clock gate with test enable
// ----------------------------------------------------------------------

module sf_clock_gate (
  input  wire clk_in,
  input  wire enable,
  input  wire test_enable,
  output wire clk_out
);

  // Drive x4: the gate feeds the first buffers of a tree of up to 2,000 flops
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule

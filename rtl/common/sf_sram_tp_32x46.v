// ----------------------------------------------------------------------
// sf_sram_tp_32x46.v  Two-port 32x46 register file with BIST multiplexer
// ----------------------------------------------------------------------

module sf_sram_tp_32x46 (
  input  wire        clk,
  input  wire        wr_en,
  input  wire [4:0]  wr_addr,
  input  wire [45:0] wr_data,
  input  wire        rd_en,
  input  wire [4:0]  rd_addr,
  output wire [45:0] rd_data,
  input  wire        bist_en,
  input  wire        bist_wr_en,
  input  wire [4:0]  bist_wr_addr,
  input  wire [45:0] bist_wr_data,
  input  wire        bist_rd_en,
  input  wire [4:0]  bist_rd_addr
);

  wire        macro_wr_en;
  wire [4:0]  macro_wr_addr;
  wire [45:0] macro_wr_data;
  wire        macro_rd_en;
  wire [4:0]  macro_rd_addr;

  // BIST multiplexer
  assign macro_wr_en   = bist_en ? bist_wr_en   : wr_en;
  assign macro_wr_addr = bist_en ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_en ? bist_wr_data : wr_data;
  assign macro_rd_en   = bist_en ? bist_rd_en   : rd_en;
  assign macro_rd_addr = bist_en ? bist_rd_addr : rd_addr;

  // Whole-word writes only, so the bit mask is tied high
  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (rd_data)
  );

endmodule

// ----------------------------------------------------------------------
// sf_sram_sp_256x128.v  Single-port 256x128 SRAM with BIST multiplexer
// ----------------------------------------------------------------------

module sf_sram_sp_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata,
  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire [127:0] bist_wdata
);

  wire         macro_ce;
  wire         macro_we;
  wire [7:0]   macro_addr;
  wire [127:0] macro_wdata;

  // BIST multiplexer
  assign macro_ce    = bist_en ? bist_ce    : ce;
  assign macro_we    = bist_en ? bist_we    : we;
  assign macro_addr  = bist_en ? bist_addr  : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule

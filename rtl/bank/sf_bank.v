// ----------------------------------------------------------------------
// sf_bank.v  Snoop filter bank partition
// ----------------------------------------------------------------------

module sf_bank #(
  parameter PRECISE_WAYS = 8
) (
  input         clk,
  input         rst_n,

  input         acc_valid,
  input  [2:0]  acc_op,
  input  [4:0]  acc_agent,
  input  [23:0] acc_tag,
  input  [7:0]  acc_set,
  input  [3:0]  acc_line,

  output        res_valid,
  output        res_snoop_kind,
  output [31:0] res_snoop_agents,
  output [7:0]  res_snoop_groups,
  output        res_merge,
  output        res_evict_valid,
  output [23:0] res_evict_tag,
  output [7:0]  res_evict_groups,

  output        init_busy,
  input         bist_start,
  output        bist_busy,
  output [5:0]  bist_fail,

  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  // Way w sits in precise macro w/2. Four macros hold at most eight
  // ways, and with fewer the top of the last word is left unused.
  localparam WAY_BITS = PRECISE_WAYS * 64;

  genvar m;

  // ------------------------------------------------------------------
  // Access pipeline
  // ------------------------------------------------------------------

  wire                 mem_read;
  wire                 mem_write;
  wire [7:0]           mem_address;
  wire [WAY_BITS-1:0]  mem_write_precise;
  wire [67:0]          mem_write_coarse;
  wire [511:0]         precise_write;
  wire [511:0]         precise_read;
  wire [67:0]          coarse_read;

  sf_bank_lookup #(
    .WAYS               (PRECISE_WAYS)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .acc_valid          (acc_valid),
    .acc_op             (acc_op),
    .acc_agent          (acc_agent),
    .acc_tag            (acc_tag),
    .acc_set            (acc_set),
    .acc_line           (acc_line),
    .mem_read           (mem_read),
    .mem_write          (mem_write),
    .mem_address        (mem_address),
    .mem_write_precise  (mem_write_precise),
    .mem_write_coarse   (mem_write_coarse),
    .mem_read_precise   (precise_read[WAY_BITS-1:0]),
    .mem_read_coarse    (coarse_read),
    .res_valid          (res_valid),
    .res_snoop_kind     (res_snoop_kind),
    .res_snoop_agents   (res_snoop_agents),
    .res_snoop_groups   (res_snoop_groups),
    .res_merge          (res_merge),
    .res_evict_valid    (res_evict_valid),
    .res_evict_tag      (res_evict_tag),
    .res_evict_groups   (res_evict_groups)
  );

  generate
    if (PRECISE_WAYS < 8) begin : spare
      assign precise_write = {{(512-WAY_BITS){1'b0}}, mem_write_precise};
    end
    else begin : full
      assign precise_write = mem_write_precise;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Clear and memory test
  // ------------------------------------------------------------------

  wire        clear_start;
  wire [7:0]  clear_address;
  wire        test_select;
  wire [5:0]  test_enable;
  wire [5:0]  test_write;
  wire [47:0] test_address;
  wire [5:0]  test_data;

  sf_bank_init u_init (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (clear_start),
    .busy          (init_busy),
    .address       (clear_address)
  );

  sf_bank_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .clear_busy    (init_busy),
    .clear_address (clear_address),
    .precise_data  (precise_read),
    .coarse_data   (coarse_read),
    .busy          (bist_busy),
    .fail          (bist_fail),
    .clear_start   (clear_start),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_data     (test_data)
  );

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  generate
    for (m = 0; m < 4; m = m + 1) begin : precise
      sf_sram_sp_256x128 u_sram (
        .clk         (clk),
        .ce          (mem_read | mem_write),
        .we          (mem_write),
        .addr        (mem_address),
        .wdata       (precise_write[128*m +: 128]),
        .rdata       (precise_read[128*m +: 128]),
        .bist_en     (test_select),
        .bist_ce     (test_enable[m]),
        .bist_we     (test_write[m]),
        .bist_addr   (test_address[8*m +: 8]),
        .bist_wdata  ({128{test_data[m]}})
      );
    end

    for (m = 0; m < 2; m = m + 1) begin : coarse
      sf_sram_sp_256x34 u_sram (
        .clk         (clk),
        .ce          (mem_read | mem_write),
        .we          (mem_write),
        .addr        (mem_address),
        .wdata       (mem_write_coarse[34*m +: 34]),
        .rdata       (coarse_read[34*m +: 34]),
        .bist_en     (test_select),
        .bist_ce     (test_enable[4+m]),
        .bist_we     (test_write[4+m]),
        .bist_addr   (test_address[8*(4+m) +: 8]),
        .bist_wdata  ({34{test_data[4+m]}})
      );
    end
  endgenerate

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Chains are stitched after the floorplan
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Access rules
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && acc_valid) begin
      assert (!init_busy && !bist_busy);
    end
  end

endmodule

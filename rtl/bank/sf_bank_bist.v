// ----------------------------------------------------------------------
// sf_bank_bist.v  Memory test of the six bank macros
// ----------------------------------------------------------------------

module sf_bank_bist (
  input              clk,
  input              rst_n,
  input              start,
  input              clear_busy,
  input      [7:0]   clear_address,
  input      [511:0] precise_data,
  input      [67:0]  coarse_data,
  output reg         busy,
  output     [5:0]   fail,
  output             clear_start,
  output             test_select,
  output     [5:0]   test_enable,
  output     [5:0]   test_write,
  output     [47:0]  test_address,
  output     [5:0]   test_data
);

  genvar m;

  // ------------------------------------------------------------------
  // March engines
  // ------------------------------------------------------------------

  wire [5:0]  engine_busy;
  wire [5:0]  engine_enable;
  wire [5:0]  engine_write;
  wire [47:0] engine_address;
  wire [5:0]  engine_data;

  generate
    for (m = 0; m < 6; m = m + 1) begin : engine
      localparam WIDTH = (m < 4) ? 128 : 34;

      wire [WIDTH-1:0] read_data;
      wire [WIDTH-1:0] write_data;

      if (m < 4) begin : precise
        assign read_data = precise_data[128*m +: 128];
      end
      else begin : coarse
        assign read_data = coarse_data[34*(m-4) +: 34];
      end

      sf_bist_march #(
        .ADDR_WIDTH    (8),
        .DATA_WIDTH    (WIDTH),
        .TWO_PORT      (0)
      ) u_march (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .busy          (engine_busy[m]),
        .done          (),
        .fail          (fail[m]),
        .bist_ce       (engine_enable[m]),
        .bist_we       (engine_write[m]),
        .bist_addr     (engine_address[8*m +: 8]),
        .bist_wdata    (write_data),
        .bist_wr_en    (),
        .bist_wr_addr  (),
        .bist_wr_data  (),
        .bist_rd_en    (),
        .bist_rd_addr  (),
        .rdata         (read_data)
      );

      assign engine_data[m] = write_data[0];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  // The test stays busy through the clear that follows the march, so
  // the bank is ready for accesses when both busy flags are low.
  reg clearing;

  assign clear_start = busy & ~clearing & ~|engine_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      clearing <= 1'b0;
    end
    else if (clearing) begin
      busy     <= clear_busy;
      clearing <= clear_busy;
    end
    else begin
      busy     <= busy | start;
      clearing <= clear_start;
    end
  end

  // ------------------------------------------------------------------
  // Macro test port, shared with the clear
  // ------------------------------------------------------------------

  assign test_select = busy | clear_busy;

  generate
    for (m = 0; m < 6; m = m + 1) begin : port
      assign test_enable[m]          = clear_busy | engine_enable[m];
      assign test_write[m]           = clear_busy | engine_write[m];
      assign test_address[8*m +: 8]  = clear_busy ? clear_address : engine_address[8*m +: 8];
      assign test_data[m]            = ~clear_busy & engine_data[m];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Access rules
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && start) begin
      assert (!busy && !clear_busy);
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_bist_ctrl.v  Memory test control for top and banks
// ----------------------------------------------------------------------

module sf_bist_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  // Accepted starts
  input  wire        start_top,
  input  wire        start_banks,

  // Status
  output wire        test_busy,
  output wire        bank_test_busy,
  output wire        test_done,
  output wire [26:0] test_fail,

  // Banks
  output wire        bank_bist_start,
  input  wire [3:0]  bank_bist_busy,
  input  wire [23:0] bank_bist_fail,

  // Top macros
  output wire        top_bist_en,
  output wire        attr0_bist_wr_en,
  output wire [4:0]  attr0_bist_wr_addr,
  output wire [45:0] attr0_bist_wr_data,
  output wire        attr0_bist_rd_en,
  output wire [4:0]  attr0_bist_rd_addr,
  input  wire [45:0] attr0_rd_data,
  output wire        attr1_bist_wr_en,
  output wire [4:0]  attr1_bist_wr_addr,
  output wire [45:0] attr1_bist_wr_data,
  output wire        attr1_bist_rd_en,
  output wire [4:0]  attr1_bist_rd_addr,
  input  wire [45:0] attr1_rd_data,
  output wire        sq_bist_wr_en,
  output wire [5:0]  sq_bist_wr_addr,
  output wire [63:0] sq_bist_wr_data,
  output wire        sq_bist_rd_en,
  output wire [5:0]  sq_bist_rd_addr,
  input  wire [63:0] sq_rd_data
);

  localparam [1:0] BANK_IDLE   = 2'd0;
  localparam [1:0] BANK_LAUNCH = 2'd1;
  localparam [1:0] BANK_RUN    = 2'd2;
  localparam [1:0] BANK_CLEAR  = 2'd3;

  // The start pulse leaves 3 cycles after bank_clk_force rises, so that the
  // bank clock gates are open when it arrives. Bank busy is read only after
  // the start has had 16 cycles to travel there and back through the port
  // registers. The sets are cleared in 256 cycles after the test.
  localparam [8:0] LAUNCH_DELAY = 9'd3;
  localparam [8:0] BUSY_DELAY   = 9'd16;
  localparam [8:0] CLEAR_END    = 9'd259;

  reg        top_running_q;
  reg        top_start_q;
  reg [1:0]  top_count_q;
  reg [1:0]  bank_phase_q;
  reg [8:0]  bank_count_q;
  reg        bank_start_q;
  reg        done_q;
  reg [26:0] fail_q;

  wire [2:0] engine_busy;
  wire [2:0] engine_fail;
  wire       top_finish;
  wire       bank_finish;

  // ======================================================================
  // Top macros
  // ======================================================================

  // Engine busy rises on the edge after the start, so it is read from the
  // third cycle of the test on
  assign top_finish = top_running_q & (top_count_q == 2'd2) & ~|engine_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_running_q <= 1'b0;
      top_start_q   <= 1'b0;
      top_count_q   <= 2'd0;
    end else begin
      top_start_q <= start_top;
      if (start_top) begin
        top_running_q <= 1'b1;
        top_count_q   <= 2'd0;
      end else if (top_finish) begin
        top_running_q <= 1'b0;
      end else if (top_running_q & (top_count_q != 2'd2)) begin
        top_count_q <= top_count_q + 2'd1;
      end
    end
  end

  sf_bist_march #(
    .ADDR_WIDTH (5),
    .DATA_WIDTH (46),
    .TWO_PORT   (1)
  ) u_bist_attr0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (top_start_q),
    .busy         (engine_busy[0]),
    .done         (),
    .fail         (engine_fail[0]),
    .bist_ce      (),
    .bist_we      (),
    .bist_addr    (),
    .bist_wdata   (),
    .bist_wr_en   (attr0_bist_wr_en),
    .bist_wr_addr (attr0_bist_wr_addr),
    .bist_wr_data (attr0_bist_wr_data),
    .bist_rd_en   (attr0_bist_rd_en),
    .bist_rd_addr (attr0_bist_rd_addr),
    .rdata        (attr0_rd_data)
  );

  sf_bist_march #(
    .ADDR_WIDTH (5),
    .DATA_WIDTH (46),
    .TWO_PORT   (1)
  ) u_bist_attr1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (top_start_q),
    .busy         (engine_busy[1]),
    .done         (),
    .fail         (engine_fail[1]),
    .bist_ce      (),
    .bist_we      (),
    .bist_addr    (),
    .bist_wdata   (),
    .bist_wr_en   (attr1_bist_wr_en),
    .bist_wr_addr (attr1_bist_wr_addr),
    .bist_wr_data (attr1_bist_wr_data),
    .bist_rd_en   (attr1_bist_rd_en),
    .bist_rd_addr (attr1_bist_rd_addr),
    .rdata        (attr1_rd_data)
  );

  sf_bist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .TWO_PORT   (1)
  ) u_bist_sq (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (top_start_q),
    .busy         (engine_busy[2]),
    .done         (),
    .fail         (engine_fail[2]),
    .bist_ce      (),
    .bist_we      (),
    .bist_addr    (),
    .bist_wdata   (),
    .bist_wr_en   (sq_bist_wr_en),
    .bist_wr_addr (sq_bist_wr_addr),
    .bist_wr_data (sq_bist_wr_data),
    .bist_rd_en   (sq_bist_rd_en),
    .bist_rd_addr (sq_bist_rd_addr),
    .rdata        (sq_rd_data)
  );

  // ======================================================================
  // Banks
  // ======================================================================

  assign bank_finish = (bank_phase_q == BANK_CLEAR) & (bank_count_q == CLEAR_END);

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_phase_q <= BANK_IDLE;
      bank_count_q <= 9'd0;
      bank_start_q <= 1'b0;
    end else begin
      bank_start_q <= (bank_phase_q == BANK_LAUNCH) & (bank_count_q == LAUNCH_DELAY);
      case (bank_phase_q)
        BANK_IDLE: begin
          if (start_banks) begin
            bank_phase_q <= BANK_LAUNCH;
            bank_count_q <= 9'd0;
          end
        end
        BANK_LAUNCH: begin
          if (bank_count_q == LAUNCH_DELAY) begin
            bank_phase_q <= BANK_RUN;
            bank_count_q <= 9'd0;
          end else begin
            bank_count_q <= bank_count_q + 9'd1;
          end
        end
        BANK_RUN: begin
          if (bank_count_q != BUSY_DELAY) begin
            bank_count_q <= bank_count_q + 9'd1;
          end else if (~|bank_bist_busy) begin
            bank_phase_q <= BANK_CLEAR;
            bank_count_q <= 9'd0;
          end
        end
        default: begin
          if (bank_finish) begin
            bank_phase_q <= BANK_IDLE;
          end else begin
            bank_count_q <= bank_count_q + 9'd1;
          end
        end
      endcase
    end
  end

  // ======================================================================
  // Result
  // ======================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 27'd0;
    end else begin
      done_q <= done_q | top_finish | bank_finish;
      if (start_top | start_banks) begin
        fail_q <= 27'd0;
      end else begin
        if (top_finish) begin
          fail_q[2:0] <= engine_fail;
        end
        if ((bank_phase_q == BANK_RUN) & (bank_count_q == BUSY_DELAY) & ~|bank_bist_busy) begin
          fail_q[26:3] <= bank_bist_fail;
        end
      end
    end
  end

  assign test_busy       = top_running_q | (bank_phase_q != BANK_IDLE);
  assign bank_test_busy  = bank_phase_q != BANK_IDLE;
  assign test_done       = done_q;
  assign test_fail       = fail_q;
  assign bank_bist_start = bank_start_q;
  assign top_bist_en     = top_running_q;

endmodule

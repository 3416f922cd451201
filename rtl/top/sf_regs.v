// ----------------------------------------------------------------------
// sf_regs.v  Control and status registers in the clk domain
// ----------------------------------------------------------------------

module sf_regs (
  input  wire        clk,
  input  wire        rst_n,

  // Request from the hclk domain
  input  wire        access_req,
  input  wire [3:0]  access_index,
  input  wire        access_write,
  input  wire [15:0] access_wdata,

  // Answer to the hclk domain
  output wire        access_ack,
  output wire        core_ready,
  output wire [31:0] access_rdata,
  output wire        access_error,

  // Status
  input  wire        link_active,
  input  wire        trk_empty,
  input  wire        banks_idle,
  input  wire        proto_err,
  input  wire [9:0]  proto_err_info,
  input  wire        lookup_pulse,
  input  wire        merge_pulse,
  input  wire        evict_pulse,

  // Power sequencer
  input  wire        pwr_good,
  input  wire [2:0]  power_state,
  input  wire        armed,
  input  wire        power_lost,
  input  wire        power_abort,
  output wire        link_en,
  output wire [15:0] off_time,
  output wire        cmd_arm,
  output wire        cmd_off,
  output wire        cmd_wake,

  // Memory test
  input  wire        test_busy,
  input  wire        test_done,
  input  wire [26:0] test_fail,
  output wire        cmd_test_top,
  output wire        cmd_test_banks
);

  localparam [2:0] STATE_ON = 3'd0;

  localparam [3:0] ADDR_CTRL         = 4'd1;
  localparam [3:0] ADDR_STATUS       = 4'd2;
  localparam [3:0] ADDR_PWR_CMD      = 4'd3;
  localparam [3:0] ADDR_PWR_STATUS   = 4'd4;
  localparam [3:0] ADDR_PWR_OFF_TIME = 4'd5;
  localparam [3:0] ADDR_ERR_STATUS   = 4'd6;
  localparam [3:0] ADDR_ERR_INFO     = 4'd7;
  localparam [3:0] ADDR_BIST_CTRL    = 4'd8;
  localparam [3:0] ADDR_BIST_STATUS  = 4'd9;
  localparam [3:0] ADDR_BIST_FAIL    = 4'd10;
  localparam [3:0] ADDR_LOOKUPS      = 4'd12;
  localparam [3:0] ADDR_MERGES       = 4'd13;
  localparam [3:0] ADDR_EVICTIONS    = 4'd14;

  reg [3:0]  settle_q;
  reg        ready_q;
  reg        pending_q;
  reg        ack_q;
  reg [3:0]  index_q;
  reg        write_q;
  reg [15:0] wdata_q;
  reg [31:0] rdata_q;
  reg        error_q;
  reg [31:0] read_value;

  reg        link_en_q;
  reg [15:0] off_time_q;
  reg        link_low_q;
  reg        err_lost_q;
  reg        err_protocol_q;
  reg        err_abort_q;
  reg [9:0]  err_info_q;
  reg [31:0] lookups_q;
  reg [31:0] merges_q;
  reg [31:0] evictions_q;

  wire       req_sync;
  wire       capture;
  wire       write;
  wire       quiesced;
  wire       off_refused;
  wire       test_refused;
  wire       refused;
  wire       write_pwr_cmd;
  wire       write_bist_ctrl;
  wire [2:0] clear_errors;
  wire       first_error;

  sf_sync u_sync_req (
    .clk (clk),
    .d   (access_req),
    .q   (req_sync)
  );

  // ======================================================================
  // Handshake
  // ======================================================================

  // After a reset the domain stays not ready for 12 cycles and until the
  // request is seen low. A request raised in hclk before it saw the reset
  // then finds the domain not ready and ends in an error there, and a
  // request served before the reset is not served again. The 12 cycles
  // cover the hclk side as long as its period is below 3 clk periods, and
  // with the reset and ready synchronizers they end the hold-off at the AHB
  // port within 16 cycles of the release.
  localparam [3:0] SETTLE_LAST = 4'd11;

  assign capture = ready_q & req_sync & ~ack_q & ~pending_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle_q  <= 4'd0;
      ready_q   <= 1'b0;
      pending_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (settle_q != SETTLE_LAST) begin
        settle_q <= settle_q + 4'd1;
      end
      ready_q   <= ready_q | (~req_sync & (settle_q == SETTLE_LAST));
      pending_q <= capture;
      ack_q     <= pending_q | (ack_q & req_sync);
    end
  end

  // Local copy of the held request
  always @(posedge clk) begin
    if (capture) begin
      index_q <= access_index;
      write_q <= access_write;
      wdata_q <= access_wdata;
    end
  end

  // Answer, held while the acknowledge is high. No reset, because the hclk
  // domain may sample it while this domain enters reset.
  always @(posedge clk) begin
    if (pending_q) begin
      rdata_q <= read_value;
      error_q <= refused;
    end
  end

  assign access_ack   = ack_q;
  assign core_ready   = ready_q;
  assign access_rdata = rdata_q;
  assign access_error = error_q;

  // ======================================================================
  // Write decode and command checks
  // ======================================================================

  assign write           = pending_q & write_q;
  assign write_pwr_cmd   = write & (index_q == ADDR_PWR_CMD);
  assign write_bist_ctrl = write & (index_q == ADDR_BIST_CTRL);

  assign quiesced     = ~link_active & link_low_q & trk_empty & banks_idle;
  assign off_refused  = wdata_q[1] & (~armed | test_busy);
  assign test_refused = (wdata_q[0] | wdata_q[1]) & (~quiesced | (power_state != STATE_ON) | test_busy);
  assign refused      = (write_pwr_cmd & off_refused) | (write_bist_ctrl & test_refused);

  assign cmd_arm        = write_pwr_cmd & wdata_q[0] & ~off_refused;
  assign cmd_off        = write_pwr_cmd & wdata_q[1] & ~off_refused;
  assign cmd_wake       = write_pwr_cmd & wdata_q[2] & ~off_refused;
  assign cmd_test_top   = write_bist_ctrl & wdata_q[0] & ~test_refused;
  assign cmd_test_banks = write_bist_ctrl & wdata_q[1] & ~test_refused;

  // ======================================================================
  // Registers
  // ======================================================================

  // Configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      link_en_q  <= 1'b1;
      off_time_q <= 16'd256;
    end else begin
      if (write & (index_q == ADDR_CTRL)) begin
        link_en_q <= wdata_q[0];
      end
      if (write & (index_q == ADDR_PWR_OFF_TIME)) begin
        off_time_q <= wdata_q[15:0];
      end
    end
  end

  // Link low history for QUIESCED
  always @(posedge clk) begin
    if (!rst_n) begin
      link_low_q <= 1'b0;
    end else begin
      link_low_q <= ~link_active;
    end
  end

  // Error bits, a new event wins over a clear in the same cycle
  assign clear_errors = {3{write & (index_q == ADDR_ERR_STATUS)}} & wdata_q[2:0];
  assign first_error  = proto_err & (~err_protocol_q | clear_errors[1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      err_lost_q     <= 1'b0;
      err_protocol_q <= 1'b0;
      err_abort_q    <= 1'b0;
      err_info_q     <= 10'd0;
    end else begin
      err_lost_q     <= power_lost | (err_lost_q & ~clear_errors[0]);
      err_protocol_q <= proto_err | (err_protocol_q & ~clear_errors[1]);
      err_abort_q    <= power_abort | (err_abort_q & ~clear_errors[2]);
      if (first_error) begin
        err_info_q <= proto_err_info;
      end
    end
  end

  // Event counters
  always @(posedge clk) begin
    if (!rst_n) begin
      lookups_q   <= 32'd0;
      merges_q    <= 32'd0;
      evictions_q <= 32'd0;
    end else begin
      if (lookup_pulse) begin
        lookups_q <= lookups_q + 32'd1;
      end
      if (merge_pulse) begin
        merges_q <= merges_q + 32'd1;
      end
      if (evict_pulse) begin
        evictions_q <= evictions_q + 32'd1;
      end
    end
  end

  // Read multiplexer
  always @* begin
    read_value = 32'd0;
    case (index_q)
      ADDR_CTRL:         read_value[0]    = link_en_q;
      ADDR_STATUS:       read_value[3:0]  = {quiesced, banks_idle, trk_empty, link_active};
      ADDR_PWR_STATUS:   read_value[4:0]  = {pwr_good, armed, power_state};
      ADDR_PWR_OFF_TIME: read_value[15:0] = off_time_q;
      ADDR_ERR_STATUS:   read_value[2:0]  = {err_abort_q, err_protocol_q, err_lost_q};
      ADDR_ERR_INFO:     read_value[9:0]  = err_info_q;
      ADDR_BIST_STATUS:  read_value[2:0]  = {|test_fail, test_done, test_busy};
      ADDR_BIST_FAIL:    read_value[26:0] = test_fail;
      ADDR_LOOKUPS:      read_value       = lookups_q;
      ADDR_MERGES:       read_value       = merges_q;
      ADDR_EVICTIONS:    read_value       = evictions_q;
      default:           read_value       = 32'd0;
    endcase
  end

  assign link_en  = link_en_q;
  assign off_time = off_time_q;

endmodule

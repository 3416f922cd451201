// ----------------------------------------------------------------------
// sf_pwr_seq.v  Bank power sequencer
// ----------------------------------------------------------------------

module sf_pwr_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_port_n,

  // Commands and conditions
  input  wire        pwr_good,
  input  wire        cmd_arm,
  input  wire        cmd_off,
  input  wire        cmd_wake,
  input  wire        caching_accepted,
  input  wire        caching_waiting,
  input  wire        banks_idle,
  input  wire [15:0] off_time,
  input  wire        test_start,
  input  wire        test_busy,
  input  wire        bank_test_busy,

  // Status
  output wire [2:0]  state,
  output wire        armed,
  output wire        power_lost,
  output wire        power_abort,

  // Controls
  output wire        pwr_sf_en,
  output wire        iso_on,
  output wire        bank_rst_n,
  output wire        bank_clk_allow,
  output wire        bank_clk_force,
  output wire        issue_stop,
  output wire        banks_off_path,
  output wire        fail_hold
);

  localparam [2:0] ON         = 3'd0;
  localparam [2:0] STOPPING   = 3'd1;
  localparam [2:0] OFF_WAIT   = 3'd2;
  localparam [2:0] OFF        = 3'd3;
  localparam [2:0] WAKE_WAIT  = 3'd4;
  localparam [2:0] WAKE_CLEAR = 3'd5;
  localparam [2:0] FAILED     = 3'd6;

  // Wake timing in cycles from the clock start: the bank reset is held for
  // 4 cycles, and the bank then clears its 256 sets, with 4 cycles of margin
  // for its port registers.
  localparam [15:0] RESET_RELEASE = 16'd4;
  localparam [15:0] CLEAR_END     = 16'd264;

  // Cycles in STOPPING before banks_idle is trusted, to cover an access
  // issued on the edge that raised issue_stop
  localparam [15:0] STOP_SETTLE   = 16'd3;

  reg [2:0]  state_q;
  reg [15:0] count_q;
  reg        rail_seen_q;
  reg        armed_q;
  reg        pwr_sf_en_q;
  reg        iso_on_q;
  reg        bank_reset_q;
  reg        bank_clk_allow_q;
  reg        bank_clk_force_q;
  reg        issue_stop_q;
  reg        banks_off_path_q;
  reg        fail_hold_q;

  reg [2:0]  state_next;
  reg [15:0] count_next;
  reg        rail_seen_next;
  reg        armed_next;
  reg        lost;
  reg        aborted;

  wire       powered_next;
  wire       clearing_next;

  // ======================================================================
  // State machine
  // ======================================================================

  // rail_seen is set once pwr_good is seen high with the rail requested, and
  // cleared once it is seen low in OFF_WAIT. A fall of pwr_good counts as a
  // loss only while it is set.
  always @* begin
    state_next     = state_q;
    count_next     = count_q;
    rail_seen_next = rail_seen_q;
    armed_next     = armed_q;
    lost           = 1'b0;
    aborted        = 1'b0;

    case (state_q)
      ON: begin
        if (!pwr_good) begin
          state_next = FAILED;
          armed_next = 1'b0;
          lost       = 1'b1;
        end else if (caching_accepted & armed_q) begin
          armed_next = 1'b0;
          aborted    = 1'b1;
        end else if (cmd_off & armed_q) begin
          state_next = STOPPING;
          count_next = 16'd0;
        end else if (cmd_arm) begin
          armed_next = 1'b1;
        end
      end

      STOPPING: begin
        if (!pwr_good) begin
          state_next = FAILED;
          armed_next = 1'b0;
          lost       = 1'b1;
        end else if (caching_accepted) begin
          state_next = ON;
          armed_next = 1'b0;
          aborted    = 1'b1;
        end else if (banks_idle & (count_q == STOP_SETTLE)) begin
          state_next = OFF_WAIT;
          armed_next = 1'b0;
          count_next = 16'd0;
        end else if (count_q != STOP_SETTLE) begin
          count_next = count_q + 16'd1;
        end
      end

      // Off time counts from the cycle after pwr_sf_en fell
      OFF_WAIT: begin
        if (!pwr_good) begin
          rail_seen_next = 1'b0;
        end
        if (~pwr_sf_en_q & ~rail_seen_q & (count_q >= off_time)) begin
          state_next = OFF;
        end else if (~pwr_sf_en_q & (count_q < off_time)) begin
          count_next = count_q + 16'd1;
        end
      end

      OFF: begin
        if (caching_waiting | cmd_wake) begin
          state_next = WAKE_WAIT;
        end
      end

      WAKE_WAIT: begin
        if (pwr_good) begin
          state_next     = WAKE_CLEAR;
          rail_seen_next = 1'b1;
          count_next     = 16'd0;
        end
      end

      // After a reset of the clk domain the state starts here with rail_seen
      // low, and goes to WAKE_WAIT if the rail is not up yet
      WAKE_CLEAR: begin
        if (!rail_seen_q) begin
          if (pwr_good) begin
            rail_seen_next = 1'b1;
            count_next     = 16'd0;
          end else begin
            state_next = WAKE_WAIT;
          end
        end else if (!pwr_good) begin
          state_next = FAILED;
          lost       = 1'b1;
        end else if (count_q == CLEAR_END) begin
          state_next = ON;
        end else begin
          count_next = count_q + 16'd1;
        end
      end

      // FAILED holds until the clk domain is reset
      default: begin
        state_next = FAILED;
      end
    endcase
  end

  // ======================================================================
  // Registers and controls
  // ======================================================================

  assign powered_next  = (state_next == ON) | (state_next == STOPPING);
  assign clearing_next = (state_next == WAKE_CLEAR) & rail_seen_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= WAKE_CLEAR;
      count_q          <= 16'd0;
      rail_seen_q      <= 1'b0;
      armed_q          <= 1'b0;
      pwr_sf_en_q      <= 1'b1;
      iso_on_q         <= 1'b1;
      bank_reset_q     <= 1'b1;
      bank_clk_allow_q <= 1'b0;
      bank_clk_force_q <= 1'b0;
      issue_stop_q     <= 1'b1;
      banks_off_path_q <= 1'b0;
      fail_hold_q      <= 1'b0;
    end else begin
      state_q          <= state_next;
      count_q          <= count_next;
      rail_seen_q      <= rail_seen_next;
      armed_q          <= armed_next;
      pwr_sf_en_q      <= (state_q != OFF_WAIT) & (state_q != OFF);
      iso_on_q         <= ~powered_next & ~(clearing_next & (count_next >= CLEAR_END));
      bank_reset_q     <= ~(powered_next | (clearing_next & (count_next >= RESET_RELEASE)));
      bank_clk_allow_q <= powered_next | clearing_next;
      bank_clk_force_q <= clearing_next | bank_test_busy;
      issue_stop_q     <= (state_next != ON) | test_start | test_busy;
      banks_off_path_q <= (state_next == OFF_WAIT) | (state_next == OFF);
      fail_hold_q      <= state_next == FAILED;
    end
  end

  // Isolation is released only over banks that are powered, clocked and
  // out of reset. Checks run only with the reset port released too,
  // because after a start from any state the synchronized reset arrives
  // two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n) begin
      assert (iso_on_q | (pwr_sf_en_q & ~bank_reset_q & bank_clk_allow_q));
    end
  end

  assign state          = state_q;
  assign armed          = armed_q;
  assign power_lost     = lost;
  assign power_abort    = aborted;

  assign pwr_sf_en      = pwr_sf_en_q;
  assign iso_on         = iso_on_q;
  // The reset port also drives the bank reset directly, so that the
  // partitions are in reset from the first edge with rst_n low, whatever
  // state this register starts in. The release stays with the register.
  assign bank_rst_n     = reset_port_n & ~bank_reset_q;
  assign bank_clk_allow = bank_clk_allow_q;
  assign bank_clk_force = bank_clk_force_q;
  assign issue_stop     = issue_stop_q;
  assign banks_off_path = banks_off_path_q;
  assign fail_hold      = fail_hold_q;

endmodule

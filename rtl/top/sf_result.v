// ----------------------------------------------------------------------
// sf_result.v  Bank result and status registers after the clamps
// ----------------------------------------------------------------------

module sf_result (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           reset_port_n,
  input  wire           test_mode,

  // Clamped bank outputs
  input  wire [4*76-1:0] bank_result,
  input  wire [4*8-1:0]  bank_status,

  // Pipeline copy
  input  wire           s6_valid,
  input  wire [4:0]     s6_entry,
  input  wire [1:0]     s6_bank,
  input  wire [9:0]     s6_setbank,
  input  wire           fail_hold,

  // Registered result, edge 7
  output wire           result_valid,
  output wire           result_pending,
  output wire           result_evict,
  output wire [4:0]     result_entry,
  output wire [9:0]     result_setbank,
  output wire           result_kind,
  output wire [31:0]    result_agents,
  output wire [7:0]     result_groups,
  output wire           result_region,
  output wire [23:0]    result_evict_tag,
  output wire [7:0]     result_evict_groups,
  output wire           result_snoops,
  output wire           merge_pulse,
  output wire           evict_pulse,

  // Registered bank status
  output reg  [3:0]     init_busy,
  output reg  [3:0]     bist_busy,
  output reg  [23:0]    bist_fail
);

  genvar b;
  integer k;

  // ------------------------------------------------------------------
  // Result registers, one per bank
  // ------------------------------------------------------------------

  // Result bits: {evict_groups[75:68], evict_tag[67:44], evict_valid[43],
  // merge[42], groups[41:34], agents[33:2], kind[1], valid[0]}
  wire [4*76-1:0] result_q;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg  [75:0] bits_q;
      wire        clk_result;

      // Loaded only on the edge where this bank's result is due, and read
      // only in the cycle after, so it needs no reset
      sf_clock_gate u_gate_result (
        .clk_in      (clk),
        .enable      (s6_valid & (s6_bank == b)),
        .test_enable (test_mode),
        .clk_out     (clk_result)
      );

      always @(posedge clk_result) begin
        bits_q <= bank_result[76*b +: 76];
      end

      assign result_q[76*b +: 76] = bits_q;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Stage 7 of the pipeline copy
  // ------------------------------------------------------------------

  reg        expected_q;
  reg  [3:0] select_q;
  reg  [4:0] entry_q;
  reg  [9:0] setbank_q;
  wire       clk_stage;

  sf_clock_gate u_gate_stage (
    .clk_in      (clk),
    .enable      (~rst_n | s6_valid | expected_q),
    .test_enable (test_mode),
    .clk_out     (clk_stage)
  );

  always @(posedge clk_stage) begin
    if (!rst_n) begin
      expected_q <= 1'b0;
      select_q   <= 4'd0;
      entry_q    <= 5'd0;
      setbank_q  <= 10'd0;
    end else begin
      expected_q <= s6_valid;
      select_q   <= {4{s6_valid}} & (4'd1 << s6_bank);
      entry_q    <= s6_entry;
      setbank_q  <= s6_setbank;
    end
  end

  // ------------------------------------------------------------------
  // Result of the bank due now
  // ------------------------------------------------------------------

  reg  [75:0] chosen;
  wire        evict_valid;
  wire        merge;

  always @(*) begin
    chosen = 76'd0;
    for (k = 0; k < 4; k = k + 1) begin
      chosen = chosen | (result_q[76*k +: 76] & {76{select_q[k]}});
    end
  end

  // Results returning after the rail was lost are discarded
  assign result_valid        = chosen[0] & ~fail_hold;
  assign result_pending      = expected_q;
  assign result_entry        = entry_q;
  assign result_setbank      = setbank_q;
  assign result_kind         = chosen[1];
  assign result_agents       = chosen[33:2];
  assign result_groups       = chosen[41:34];
  assign merge               = chosen[42];
  assign evict_valid         = chosen[43];
  assign result_evict_tag    = chosen[67:44];
  assign result_evict_groups = chosen[75:68];

  assign result_evict  = evict_valid;
  assign result_region = result_valid & evict_valid & (|result_evict_groups);
  assign result_snoops = result_valid & ((|result_agents) | (|result_groups) | result_region);
  assign merge_pulse   = result_valid & merge;
  assign evict_pulse   = result_valid & evict_valid;

  // ------------------------------------------------------------------
  // Bank status
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 4'd0;
      bist_busy <= 4'd0;
      bist_fail <= 24'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        init_busy[k]        <= bank_status[8*k];
        bist_busy[k]        <= bank_status[8*k + 1];
        bist_fail[6*k +: 6] <= bank_status[8*k + 2 +: 6];
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks run only with the reset port released too, because after a
  // start from any state the synchronized reset arrives two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n && expected_q && !fail_hold) begin
      assert (chosen[0]);
    end
  end

endmodule

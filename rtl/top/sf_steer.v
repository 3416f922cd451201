// ----------------------------------------------------------------------
// sf_steer.v  Bank steering, set-busy check and issue registers
// ----------------------------------------------------------------------

module sf_steer (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             reset_port_n,
  input  wire             test_mode,

  // Tracker
  input  wire [32*46-1:0] entry_fields,
  input  wire [31:0]      entry_valid,
  input  wire [31:0]      wait_ready,
  input  wire [31:0]      alloc_onehot,
  input  wire [9:0]       alloc_setbank,
  output wire [31:0]      issue_onehot,
  output wire [31:0]      busy_tail,

  // Start conditions
  input  wire             issue_stop,
  input  wire [3:0]       init_busy,
  input  wire [3:0]       bist_busy,
  input  wire             result_evict,
  input  wire [3:0]       queue_count,
  input  wire             result_pending,
  input  wire             slot_request,

  // Bank access ports
  output reg  [3:0]       acc_valid,
  output wire [4*3-1:0]   acc_op,
  output wire [4*5-1:0]   acc_agent,
  output wire [4*24-1:0]  acc_tag,
  output wire [4*8-1:0]   acc_set,
  output wire [4*4-1:0]   acc_line,

  // Pipeline copy beside the banks
  output wire             s6_valid,
  output wire [4:0]       s6_entry,
  output wire [1:0]       s6_bank,
  output wire [9:0]       s6_setbank,
  output wire [3:0]       bank_active,
  output wire             banks_idle,
  output wire             lookup_pulse
);

  genvar i;
  integer k;
  integer s;

  // ------------------------------------------------------------------
  // Bit functions
  // ------------------------------------------------------------------

  function [31:0] lowest32;
    input [31:0] bits;
    reg   [31:0] prefix;
    begin
      prefix   = bits;
      prefix   = prefix | (prefix << 1);
      prefix   = prefix | (prefix << 2);
      prefix   = prefix | (prefix << 4);
      prefix   = prefix | (prefix << 8);
      prefix   = prefix | (prefix << 16);
      lowest32 = bits & ~(prefix << 1);
    end
  endfunction

  function [31:0] above32;
    input [31:0] onehot;
    reg   [31:0] prefix;
    begin
      prefix  = onehot << 1;
      prefix  = prefix | (prefix << 1);
      prefix  = prefix | (prefix << 2);
      prefix  = prefix | (prefix << 4);
      prefix  = prefix | (prefix << 8);
      prefix  = prefix | (prefix << 16);
      above32 = prefix;
    end
  endfunction

  function [4:0] encode32;
    input [31:0] onehot;
    integer n;
    integer b;
    begin
      encode32 = 5'd0;
      for (n = 0; n < 32; n = n + 1) begin
        for (b = 0; b < 5; b = b + 1) begin
          if (((n >> b) & 1) == 1) begin
            encode32[b] = encode32[b] | onehot[n];
          end
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Pipeline copy, stages 2 (issue register) to 6 (bank output)
  // ------------------------------------------------------------------

  reg  [6:2]      stage_valid_q;
  reg  [5*5-1:0]  stage_entry_q;
  reg  [5*10-1:0] stage_setbank_q;
  reg  [19:0]     stage_bank;
  wire            clk_steer;
  wire            active;

  assign active = ~rst_n | (|entry_valid) | (|stage_valid_q);

  sf_clock_gate u_gate_steer (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (test_mode),
    .clk_out     (clk_steer)
  );

  // ------------------------------------------------------------------
  // Set-busy counters
  // ------------------------------------------------------------------

  // An access keeps its set busy for issue on the five edges after its
  // issue edge. The counter is loaded one edge late, and the start
  // spacing rule covers that first edge. The sixth edge stays busy only
  // when the result evicted a coarse region (busy tail).
  reg  [32*3-1:0] busy_count_q;
  reg  [31:0]     busy_any_q;
  reg  [31:0]     busy_tail_q;
  reg  [2:0]      arrival_count;
  reg             arrival_tail;
  wire [31:0]     busy;

  // A new entry takes the count that older entries of its set hold now
  always @(*) begin
    arrival_count = 3'd0;
    if (stage_valid_q[2] && (stage_setbank_q[0 +: 10] == alloc_setbank)) begin
      arrival_count = 3'd4;
    end
    if (stage_valid_q[3] && (stage_setbank_q[10 +: 10] == alloc_setbank)) begin
      arrival_count = 3'd3;
    end
    if (stage_valid_q[4] && (stage_setbank_q[20 +: 10] == alloc_setbank)) begin
      arrival_count = 3'd2;
    end
    if (stage_valid_q[5] && (stage_setbank_q[30 +: 10] == alloc_setbank)) begin
      arrival_count = 3'd1;
    end
    arrival_tail = stage_valid_q[6] & (stage_setbank_q[40 +: 10] == alloc_setbank);
  end

  always @(posedge clk_steer) begin
    if (!rst_n) begin
      busy_count_q <= {32*3{1'b0}};
      busy_any_q   <= 32'd0;
      busy_tail_q  <= 32'd0;
    end else begin
      for (k = 0; k < 32; k = k + 1) begin
        if (alloc_onehot[k]) begin
          busy_count_q[3*k +: 3] <= arrival_count;
          busy_any_q[k]          <= arrival_count != 3'd0;
          busy_tail_q[k]         <= arrival_tail;
        end else if (stage_valid_q[2] && entry_valid[k] && (entry_fields[46*k + 4 +: 10] == stage_setbank_q[0 +: 10])) begin
          busy_count_q[3*k +: 3] <= 3'd4;
          busy_any_q[k]          <= 1'b1;
          busy_tail_q[k]         <= 1'b0;
        end else begin
          busy_count_q[3*k +: 3] <= busy_count_q[3*k +: 3] - {2'd0, busy_any_q[k]};
          busy_any_q[k]          <= busy_count_q[3*k +: 3] > 3'd1;
          busy_tail_q[k]         <= busy_count_q[3*k +: 3] == 3'd1;
        end
      end
    end
  end

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_busy
      assign busy[i] = busy_any_q[i] | (busy_tail_q[i] & result_evict);
    end
  endgenerate

  assign busy_tail = busy_tail_q;

  // ------------------------------------------------------------------
  // Start rule
  // ------------------------------------------------------------------

  reg  [3:0]  bank_ready;
  reg  [3:0]  result_count;
  wire        room;
  wire        start_allowed;

  // A setbank field is {set, bank}, with the bank in bits [1:0]
  always @(*) begin
    for (s = 2; s <= 6; s = s + 1) begin
      stage_bank[4*(s-2) +: 4] = {4{stage_valid_q[s]}} & (4'd1 << stage_setbank_q[10*(s-2) +: 2]);
    end
  end

  // No start one or three edges after a start in the same bank
  always @(*) begin
    bank_ready = ~init_busy & ~bist_busy & ~stage_bank[0 +: 4] & ~stage_bank[8 +: 4];
  end

  // The snoop engine holds eight results, so every access in flight
  // must find room there
  always @(*) begin
    result_count = {3'd0, result_pending};
    for (s = 2; s <= 6; s = s + 1) begin
      result_count = result_count + {3'd0, stage_valid_q[s]};
    end
  end

  assign room = (queue_count + result_count) < 4'd8;

  // A late completion waiting for a free attribute read gets one bubble
  assign start_allowed = ~issue_stop & room & ~(slot_request & (&stage_valid_q[5:2]));

  // ------------------------------------------------------------------
  // Selection, round robin over the entries
  // ------------------------------------------------------------------

  reg  [31:0] eligible;
  reg  [31:0] upper_mask_q;
  wire [31:0] upper;
  wire [31:0] upper_first;
  wire [31:0] any_first;
  wire [31:0] select;
  wire        select_valid;
  wire [4:0]  select_entry;
  reg  [45:0] select_fields;
  wire [1:0]  select_bank;

  always @(*) begin
    for (k = 0; k < 32; k = k + 1) begin
      eligible[k] = wait_ready[k] & ~busy[k] & bank_ready[entry_fields[46*k + 4 +: 2]];
    end
  end

  // Both candidates are found in parallel, the one at or above the
  // pointer wins
  assign upper        = eligible & upper_mask_q;
  assign upper_first  = lowest32(upper);
  assign any_first    = lowest32(eligible);
  assign select       = {32{start_allowed}} & ((|upper) ? upper_first : any_first);
  assign select_valid = |select;
  assign select_entry = encode32(select);
  assign select_bank  = select_fields[5:4];
  assign issue_onehot = select;

  always @(*) begin
    select_fields = 46'd0;
    for (k = 0; k < 32; k = k + 1) begin
      select_fields = select_fields | (entry_fields[46*k +: 46] & {46{select[k]}});
    end
  end

  // An entry that waits and is held back only by its own bank's spacing
  // stops the pointer, so that starts in its bank can't pass it for ever
  reg  [31:0] held;
  wire [31:0] below_select;
  wire [31:0] passed_upper;
  wire [31:0] passed_lower;
  wire [31:0] park;

  always @(*) begin
    for (k = 0; k < 32; k = k + 1) begin
      held[k] = wait_ready[k] & ~busy[k] & ~eligible[k];
    end
  end

  assign below_select = ~(select | above32(select));
  assign passed_upper = held & upper_mask_q & ((|upper) ? below_select : {32{1'b1}});
  assign passed_lower = (|upper) ? 32'd0 : (held & ~upper_mask_q & below_select);
  assign park         = (|passed_upper) ? lowest32(passed_upper) : lowest32(passed_lower);

  // The round-robin pointer is kept as the mask of entries at which the
  // next search starts
  always @(posedge clk_steer) begin
    if (!rst_n) begin
      upper_mask_q <= {32{1'b1}};
    end else if (select_valid) begin
      upper_mask_q <= (|park) ? (park | above32(park)) : above32(select);
    end
  end

  // ------------------------------------------------------------------
  // Issue registers, one per bank
  // ------------------------------------------------------------------

  wire [3:0] select_onehot;

  assign select_onehot = {4{select_valid}} & (4'd1 << select_bank);

  always @(posedge clk_steer) begin
    if (!rst_n) begin
      acc_valid <= 4'd0;
    end else begin
      acc_valid <= select_onehot;
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_issue
      reg  [2:0]  op_q;
      reg  [4:0]  agent_q;
      reg  [23:0] tag_q;
      reg  [7:0]  set_q;
      reg  [3:0]  line_q;
      wire        clk_issue;

      // Fields: {opcode[45:43], agent[42:38], tag[37:14], set[13:6], bank[5:4], line[3:0]}.
      // The bank reads them only with acc_valid, so they have no reset.
      sf_clock_gate u_gate_issue (
        .clk_in      (clk_steer),
        .enable      (select_onehot[i]),
        .test_enable (test_mode),
        .clk_out     (clk_issue)
      );

      always @(posedge clk_issue) begin
        op_q    <= select_fields[45:43];
        agent_q <= select_fields[42:38];
        tag_q   <= select_fields[37:14];
        set_q   <= select_fields[13:6];
        line_q  <= select_fields[3:0];
      end

      assign acc_op[3*i +: 3]     = op_q;
      assign acc_agent[5*i +: 5]  = agent_q;
      assign acc_tag[24*i +: 24]  = tag_q;
      assign acc_set[8*i +: 8]    = set_q;
      assign acc_line[4*i +: 4]   = line_q;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Pipeline copy
  // ------------------------------------------------------------------

  always @(posedge clk_steer) begin
    if (!rst_n) begin
      stage_valid_q   <= 5'd0;
      stage_entry_q   <= {5*5{1'b0}};
      stage_setbank_q <= {5*10{1'b0}};
    end else begin
      stage_valid_q   <= {stage_valid_q[5:2], select_valid};
      stage_entry_q   <= {stage_entry_q[0 +: 20], select_entry};
      stage_setbank_q <= {stage_setbank_q[0 +: 40], select_fields[13:6], select_bank};
    end
  end

  assign s6_valid   = stage_valid_q[6];
  assign s6_entry   = stage_entry_q[20 +: 5];
  assign s6_bank    = stage_setbank_q[40 +: 2];
  assign s6_setbank = stage_setbank_q[40 +: 10];

  // ------------------------------------------------------------------
  // Bank activity for the root clock gates
  // ------------------------------------------------------------------

  reg [3:0] in_flight;

  // From the selection cycle to the write edge B4
  always @(*) begin
    in_flight = select_onehot;
    for (s = 2; s <= 6; s = s + 1) begin
      in_flight = in_flight | stage_bank[4*(s-2) +: 4];
    end
  end

  assign bank_active  = in_flight;
  assign banks_idle   = ~(|stage_valid_q);
  assign lookup_pulse = stage_valid_q[2];

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks run only with the reset port released too, because after a
  // start from any state the synchronized reset arrives two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n && select_valid) begin
      assert (bank_ready[select_bank]);
      assert ((select & (select - 32'd1)) == 32'd0);
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_complete.v  Completion build and completion channel arbitration
// ----------------------------------------------------------------------

module sf_complete (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_port_n,
  input  wire        test_mode,

  // Registered result, edge 7
  input  wire        result_valid,
  input  wire        result_snoops,
  input  wire [4:0]  result_entry,

  // Attribute macro 0
  input  wire        s6_valid,
  input  wire [45:0] attr0_rd_data,
  output wire        late_read_valid,
  output wire [4:0]  late_read_entry,

  // Tracker
  input  wire [31:0] cmp_ready,
  output wire        defer_valid,
  output wire        free_valid,
  output wire [4:0]  free_entry,
  output wire        slot_request,

  // Completion channel
  input  wire        link_active,
  input  wire        cmp_credit,
  output reg         cmp_valid,
  output reg  [47:0] cmp_data
);

  localparam [2:0] COMP_SHARED = 3'd0;
  localparam [2:0] COMP_UNIQUE = 3'd1;
  localparam [2:0] COMP_ACK    = 3'd2;
  localparam [2:0] COMP_ERROR  = 3'd3;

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
  // Completion credits
  // ------------------------------------------------------------------

  reg  [3:0] credit_q;
  reg        credit_in_q;
  wire       now_take;
  wire       late_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q    <= 4'd0;
    end else begin
      credit_in_q <= cmp_credit;
      if (!link_active) begin
        credit_q <= 4'd0;
      end else begin
        credit_q <= credit_q + {3'd0, credit_in_q} - {3'd0, now_take} - {3'd0, late_take};
      end
    end
  end

  // ------------------------------------------------------------------
  // Completion from the result, edge 8
  // ------------------------------------------------------------------

  wire now_want;

  // Without a credit the entry waits for a late completion
  assign now_want    = result_valid & ~result_snoops;
  assign now_take    = now_want & (credit_q != 4'd0);
  assign defer_valid = now_want & ~now_take;

  // ------------------------------------------------------------------
  // Late completions, read on an edge without a result
  // ------------------------------------------------------------------

  reg         reading_q;
  reg  [4:0]  reading_entry_q;
  reg  [31:0] upper_mask_q;
  reg  [1:0]  starve_q;
  wire [31:0] candidates;
  wire [31:0] upper;
  wire [31:0] pick;
  wire        late_want;
  wire        late_credit;
  wire        clk_late;

  assign candidates  = cmp_ready & ~({32{reading_q}} & (32'd1 << reading_entry_q));
  assign upper       = candidates & upper_mask_q;
  assign pick        = (|upper) ? lowest32(upper) : lowest32(candidates);
  assign late_want   = |candidates;
  assign late_credit = (credit_q > {3'd0, now_take});
  assign late_take   = late_want & late_credit & ~s6_valid;

  assign late_read_valid = late_take;
  assign late_read_entry = encode32(pick);

  // A completion kept from the read port asks steering for one bubble
  assign slot_request = starve_q == 2'd3;

  sf_clock_gate u_gate_late (
    .clk_in      (clk),
    .enable      (~rst_n | late_want | reading_q | now_want | cmp_valid),
    .test_enable (test_mode),
    .clk_out     (clk_late)
  );

  always @(posedge clk_late) begin
    if (!rst_n) begin
      reading_q       <= 1'b0;
      reading_entry_q <= 5'd0;
      upper_mask_q    <= {32{1'b1}};
      starve_q        <= 2'd0;
      cmp_valid       <= 1'b0;
    end else begin
      reading_q       <= late_take;
      reading_entry_q <= late_read_entry;
      cmp_valid       <= now_take | reading_q;
      if (late_take) begin
        upper_mask_q <= above32(pick);
      end
      if (late_take || !late_want) begin
        starve_q <= 2'd0;
      end else if (late_credit && (starve_q != 2'd3)) begin
        starve_q <= starve_q + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Completion message
  // ------------------------------------------------------------------

  wire [2:0]  opcode;
  reg  [2:0]  kind;
  wire        clk_data;

  // Attribute word: {spare, opcode[44:42], agent[41:37], txn[36:25], node[24:18], user[17:0]}
  assign opcode = attr0_rd_data[44:42];

  always @(*) begin
    case (opcode)
      3'd0:    kind = COMP_SHARED;
      3'd1:    kind = COMP_UNIQUE;
      3'd6:    kind = COMP_ERROR;
      3'd7:    kind = COMP_ERROR;
      default: kind = COMP_ACK;
    endcase
  end

  sf_clock_gate u_gate_data (
    .clk_in      (clk_late),
    .enable      (~rst_n | now_take | reading_q),
    .test_enable (test_mode),
    .clk_out     (clk_data)
  );

  always @(posedge clk_data) begin
    if (!rst_n) begin
      cmp_data <= 48'd0;
    end else begin
      cmp_data <= {kind, attr0_rd_data[41:0], opcode};
    end
  end

  // The entry is freed when its completion is sent
  assign free_valid = now_take | reading_q;
  assign free_entry = now_take ? result_entry : reading_entry_q;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks run only with the reset port released too, because after a
  // start from any state the synchronized reset arrives two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n) begin
      assert (!(now_take && reading_q));
      assert (!(credit_in_q && link_active && (credit_q == 4'd15) && !(now_take || late_take)));
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_snoop.v  Snoop expansion, snoop queue and response counting
// ----------------------------------------------------------------------

module sf_snoop (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_port_n,
  input  wire        test_mode,

  // Registered result, edge 7
  input  wire        result_valid,
  input  wire        result_snoops,
  input  wire [4:0]  result_entry,
  input  wire        result_kind,
  input  wire [31:0] result_agents,
  input  wire [7:0]  result_groups,
  input  wire        result_region,
  input  wire [23:0] result_evict_tag,
  input  wire [7:0]  result_evict_groups,
  input  wire [45:0] attr1_rd_data,

  // Region snoop order
  input  wire        s7_hold,
  input  wire        head_hold,
  output wire [4:0]  head_entry,

  // Responses
  input  wire        resp_valid,
  input  wire [4:0]  resp_entry,
  output wire [31:0] resp_waiting,
  output wire        done_valid,
  output wire [4:0]  done_entry,

  // Snoop channel
  input  wire        link_active,
  input  wire        snp_credit,
  output reg         snp_valid,
  output reg  [63:0] snp_data,

  // Results held for expansion
  output wire [3:0]  queue_count,

  // Snoop queue memory test
  input  wire        top_bist_en,
  input  wire        sq_bist_wr_en,
  input  wire [5:0]  sq_bist_wr_addr,
  input  wire [63:0] sq_bist_wr_data,
  input  wire        sq_bist_rd_en,
  input  wire [5:0]  sq_bist_rd_addr,
  output wire [63:0] sq_rd_data
);

  genvar i;
  integer k;

  localparam [1:0] SNP_REGION = 2'd2;

  // ------------------------------------------------------------------
  // Bit functions
  // ------------------------------------------------------------------

  function [47:0] lowest48;
    input [47:0] bits;
    reg   [47:0] prefix;
    begin
      prefix   = bits;
      prefix   = prefix | (prefix << 1);
      prefix   = prefix | (prefix << 2);
      prefix   = prefix | (prefix << 4);
      prefix   = prefix | (prefix << 8);
      prefix   = prefix | (prefix << 16);
      prefix   = prefix | (prefix << 32);
      lowest48 = bits & ~(prefix << 1);
    end
  endfunction

  function [47:0] above_lowest48;
    input [47:0] bits;
    reg   [47:0] prefix;
    begin
      prefix         = bits;
      prefix         = prefix | (prefix << 1);
      prefix         = prefix | (prefix << 2);
      prefix         = prefix | (prefix << 4);
      prefix         = prefix | (prefix << 8);
      prefix         = prefix | (prefix << 16);
      prefix         = prefix | (prefix << 32);
      above_lowest48 = bits & (prefix << 1);
    end
  endfunction

  function [5:0] encode48;
    input [47:0] onehot;
    integer n;
    integer b;
    begin
      encode48 = 6'd0;
      for (n = 0; n < 48; n = n + 1) begin
        for (b = 0; b < 6; b = b + 1) begin
          if (((n >> b) & 1) == 1) begin
            encode48[b] = encode48[b] | onehot[n];
          end
        end
      end
    end
  endfunction

  function [5:0] count32;
    input [31:0] bits;
    integer n;
    begin
      count32 = 6'd0;
      for (n = 0; n < 32; n = n + 1) begin
        count32 = count32 + {5'd0, bits[n]};
      end
    end
  endfunction

  function [3:0] count8;
    input [7:0] bits;
    integer n;
    begin
      count8 = 4'd0;
      for (n = 0; n < 8; n = n + 1) begin
        count8 = count8 + {3'd0, bits[n]};
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Response counters
  // ------------------------------------------------------------------

  reg  [32*7-1:0] count_q;
  wire [7:0]      region_groups;
  wire [6:0]      expected;
  wire [6:0]      resp_count;
  wire            clk_count;

  // A group snoop brings four responses
  assign region_groups = result_region ? result_evict_groups : 8'd0;
  assign expected      = {1'b0, count32(result_agents)} +
                         {1'b0, count8(result_groups) + count8(region_groups), 2'b00};

  sf_clock_gate u_gate_count (
    .clk_in      (clk),
    .enable      (~rst_n | result_snoops | resp_valid),
    .test_enable (test_mode),
    .clk_out     (clk_count)
  );

  wire [31:0] load_onehot;
  wire [31:0] resp_onehot;

  assign load_onehot = {32{result_snoops}} & (32'd1 << result_entry);
  assign resp_onehot = {32{resp_valid}} & (32'd1 << resp_entry);

  always @(posedge clk_count) begin
    if (!rst_n) begin
      count_q <= {32*7{1'b0}};
    end else begin
      for (k = 0; k < 32; k = k + 1) begin
        if (load_onehot[k]) begin
          count_q[7*k +: 7] <= expected;
        end else if (resp_onehot[k]) begin
          count_q[7*k +: 7] <= count_q[7*k +: 7] - 7'd1;
        end
      end
    end
  end

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_waiting
      assign resp_waiting[i] = count_q[7*i +: 7] != 7'd0;
    end
  endgenerate

  assign resp_count = count_q[7*resp_entry +: 7];
  assign done_valid = resp_valid & (resp_count == 7'd1);
  assign done_entry = resp_entry;

  // ------------------------------------------------------------------
  // Results waiting for expansion
  // ------------------------------------------------------------------

  // Descriptor: {evict_tag[115:92], line[91:54], region[53:46],
  // groups[45:38], agents[37:6], kind[5], entry[4:0]}
  reg  [3:0]      fifo_count_q;
  reg             fifo_empty_q;
  reg  [2:0]      fifo_read_q;
  reg  [2:0]      fifo_write_q;
  reg  [47:0]     mask_q;
  wire [8*116-1:0] slot;
  wire [115:0]    result_descriptor;
  wire [115:0]    head_descriptor;
  wire            push;
  wire            pop;
  wire            clk_engine;
  wire            engine_busy;

  assign result_descriptor = {result_evict_tag, attr1_rd_data[43:6], region_groups, result_groups,
                              result_agents, result_kind, result_entry};

  sf_clock_gate u_gate_engine (
    .clk_in      (clk),
    .enable      (engine_busy),
    .test_enable (test_mode),
    .clk_out     (clk_engine)
  );

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_slot
      reg  [115:0] descriptor_q;
      wire         clk_slot;

      // A slot is read only between its push and its pop, so it has no reset
      sf_clock_gate u_gate_slot (
        .clk_in      (clk_engine),
        .enable      (push & (fifo_write_q == i)),
        .test_enable (test_mode),
        .clk_out     (clk_slot)
      );

      always @(posedge clk_slot) begin
        descriptor_q <= result_descriptor;
      end

      assign slot[116*i +: 116] = descriptor_q;
    end
  endgenerate

  assign head_descriptor = slot[116*fifo_read_q +: 116];
  assign head_entry      = head_descriptor[4:0];
  assign queue_count     = fifo_count_q;

  // ------------------------------------------------------------------
  // Expansion, one snoop per cycle
  // ------------------------------------------------------------------

  wire         from_result;
  wire [115:0] source;
  wire         source_valid;
  wire [47:0]  targets;
  wire         line_any;
  wire         region_any;
  wire         hold;
  wire [47:0]  line_pick;
  wire [47:0]  region_pick;
  wire [47:0]  pick;
  wire         can_emit;
  wire [5:0]   line_index;
  wire [5:0]   region_index;
  wire [63:0]  line_message;
  wire [63:0]  region_message;
  wire [63:0]  message;
  wire         last;
  wire         emit;

  // With nothing held, the new result is expanded at once
  assign from_result  = fifo_empty_q;
  assign source       = from_result ? result_descriptor : head_descriptor;
  assign source_valid = from_result ? result_snoops : 1'b1;
  assign targets      = source[53:6] & ~(from_result ? 48'd0 : mask_q);
  assign line_any     = |targets[39:0];
  assign region_any   = |targets[47:40];
  assign hold         = from_result ? s7_hold : head_hold;

  // Line snoops first, then region snoops once no older completion is due
  assign line_pick   = lowest48({8'd0, targets[39:0]});
  assign region_pick = lowest48({targets[47:40], 40'd0});
  assign pick        = line_any ? line_pick : (hold ? 48'd0 : region_pick);
  assign can_emit    = source_valid & (line_any | (region_any & ~hold));

  assign line_index   = encode48(line_pick);
  assign region_index = encode48(region_pick);

  assign line_message   = {1'b0, source[5], line_index[5],
                           line_index[5] ? {2'b00, line_index[2:0]} : line_index[4:0],
                           source[4:0], 7'd0, source[91:54], 6'd0};
  assign region_message = {SNP_REGION, 1'b1, 2'b00, region_index[2:0],
                           source[4:0], 7'd0, source[115:92], source[67:58], 10'd0};
  assign message        = line_any ? line_message : region_message;

  // The snoop sent is the descriptor's last when it has a single target
  assign last = ~(|above_lowest48(targets));

  // ------------------------------------------------------------------
  // Snoop queue and channel
  // ------------------------------------------------------------------

  reg  [6:0]  queue_used_q;
  reg  [5:0]  queue_write_q;
  reg  [5:0]  queue_read_q;
  reg         read_pending_q;
  reg  [3:0]  credit_q;
  reg         credit_in_q;
  wire        queue_busy;
  wire        bypass_ok;
  wire        bypass;
  wire        queue_write;
  wire        queue_read;
  wire        clk_data;

  // The queue is bypassed when it is empty and a credit is held
  assign queue_busy  = (queue_used_q != 7'd0) | read_pending_q;
  assign bypass_ok   = ~queue_busy & (credit_q != 4'd0);
  assign emit        = can_emit & (bypass_ok | (queue_used_q != 7'd64));
  assign bypass      = emit & bypass_ok;
  assign queue_write = emit & ~bypass_ok;
  assign queue_read  = (queue_used_q != 7'd0) & (credit_q != 4'd0);

  assign engine_busy = ~rst_n | result_snoops | ~fifo_empty_q | queue_busy | snp_valid;

  sf_sram_tp_64x64 u_queue (
    .clk          (clk),
    .wr_en        (queue_write),
    .wr_addr      (queue_write_q),
    .wr_data      (message),
    .rd_en        (queue_read),
    .rd_addr      (queue_read_q),
    .rd_data      (sq_rd_data),
    .bist_en      (top_bist_en),
    .bist_wr_en   (sq_bist_wr_en),
    .bist_wr_addr (sq_bist_wr_addr),
    .bist_wr_data (sq_bist_wr_data),
    .bist_rd_en   (sq_bist_rd_en),
    .bist_rd_addr (sq_bist_rd_addr)
  );

  // Credits, cleared while the link is down
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q    <= 4'd0;
    end else begin
      credit_in_q <= snp_credit;
      if (!link_active) begin
        credit_q <= 4'd0;
      end else begin
        credit_q <= credit_q + {3'd0, credit_in_q} - {3'd0, bypass | queue_read};
      end
    end
  end

  assign push = result_snoops & ~(from_result & emit & last);
  assign pop  = ~from_result & emit & last;

  always @(posedge clk_engine) begin
    if (!rst_n) begin
      fifo_count_q   <= 4'd0;
      fifo_empty_q   <= 1'b1;
      fifo_read_q    <= 3'd0;
      fifo_write_q   <= 3'd0;
      mask_q         <= 48'd0;
      queue_used_q   <= 7'd0;
      queue_write_q  <= 6'd0;
      queue_read_q   <= 6'd0;
      read_pending_q <= 1'b0;
      snp_valid      <= 1'b0;
    end else begin
      fifo_count_q   <= fifo_count_q + {3'd0, push} - {3'd0, pop};
      fifo_empty_q   <= (fifo_count_q == {3'd0, pop}) & ~push;
      fifo_read_q    <= fifo_read_q + {2'd0, pop};
      fifo_write_q   <= fifo_write_q + {2'd0, push};
      queue_used_q   <= queue_used_q + {6'd0, queue_write} - {6'd0, queue_read};
      queue_write_q  <= queue_write_q + {5'd0, queue_write};
      queue_read_q   <= queue_read_q + {5'd0, queue_read};
      read_pending_q <= queue_read;
      snp_valid      <= bypass | read_pending_q;
      if (from_result) begin
        mask_q <= (push & emit) ? pick : 48'd0;
      end else if (pop) begin
        mask_q <= 48'd0;
      end else if (emit) begin
        mask_q <= mask_q | pick;
      end
    end
  end

  sf_clock_gate u_gate_data (
    .clk_in      (clk_engine),
    .enable      (~rst_n | bypass | read_pending_q),
    .test_enable (test_mode),
    .clk_out     (clk_data)
  );

  always @(posedge clk_data) begin
    if (!rst_n) begin
      snp_data <= 64'd0;
    end else begin
      snp_data <= read_pending_q ? sq_rd_data : message;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks run only with the reset port released too, because after a
  // start from any state the synchronized reset arrives two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n) begin
      assert (!(push && !pop && (fifo_count_q == 4'd8)));
      assert (!(result_snoops && !result_valid));
      assert (!(credit_in_q && link_active && (credit_q == 4'd15) && !(bypass || queue_read)));
    end
  end

endmodule

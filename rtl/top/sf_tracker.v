// ----------------------------------------------------------------------
// sf_tracker.v  Request tracker, line and region match, attributes
// ----------------------------------------------------------------------

module sf_tracker (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           reset_port_n,
  input  wire           test_mode,

  // Allocation
  input  wire           alloc_valid,
  input  wire [2:0]     msg_opcode,
  input  wire [4:0]     msg_agent,
  input  wire [11:0]    msg_txn,
  input  wire [6:0]     msg_node,
  input  wire [17:0]    msg_user,
  input  wire [43:0]    msg_addr,
  output wire [31:0]    alloc_onehot,

  // Issue and result
  input  wire [31:0]    issue_onehot,
  input  wire [31:0]    busy_tail,
  input  wire           s6_valid,
  input  wire [4:0]     s6_entry,
  input  wire           result_valid,
  input  wire [4:0]     result_entry,
  input  wire           result_region,
  input  wire [23:0]    result_evict_tag,
  input  wire [9:0]     result_setbank,

  // Snoop and completion events
  input  wire           done_valid,
  input  wire [4:0]     done_entry,
  input  wire           defer_valid,
  input  wire           free_valid,
  input  wire [4:0]     free_entry,
  input  wire           late_read_valid,
  input  wire [4:0]     late_read_entry,
  input  wire [4:0]     head_entry,
  output wire           s7_hold,
  output wire           head_hold,

  // Power states
  input  wire           banks_off_path,

  // Entry state
  output wire [31:0]    entry_valid,
  output wire [31:0]    wait_ready,
  output wire [31:0]    cmp_ready,
  output wire [32*46-1:0] entry_fields,
  output wire           entries_empty,
  output wire           caching_waiting,

  // Attribute macros
  output wire [45:0]    attr0_rd_data,
  output wire [45:0]    attr1_rd_data,
  input  wire           top_bist_en,
  input  wire           attr0_bist_wr_en,
  input  wire [4:0]     attr0_bist_wr_addr,
  input  wire [45:0]    attr0_bist_wr_data,
  input  wire           attr0_bist_rd_en,
  input  wire [4:0]     attr0_bist_rd_addr,
  input  wire           attr1_bist_wr_en,
  input  wire [4:0]     attr1_bist_wr_addr,
  input  wire [45:0]    attr1_bist_wr_data,
  input  wire           attr1_bist_rd_en,
  input  wire [4:0]     attr1_bist_rd_addr
);

  genvar i;
  integer k;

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

  function [31:0] decode32;
    input [4:0] index;
    begin
      decode32 = 32'd1 << index;
    end
  endfunction

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  reg  [31:0]     valid_q;
  reg  [31:0]     issued_q;
  reg  [31:0]     resulted_q;
  reg  [31:0]     ready_q;
  reg  [31:0]     tail_q;
  reg  [31:0]     prior_valid_q;
  reg  [32*5-1:0] prior_q;
  reg  [31:0]     region_valid_q;
  reg  [32*5-1:0] region_q;
  reg  [31:0]     evicting_q;
  reg             freed_q;
  reg  [4:0]      freed_entry_q;

  wire [32*38-1:0] line;
  wire [32*24-1:0] evict_tag;
  wire [31:0]      caching;
  wire [31:0]      io_kind;
  wire             clk_track;

  // Dynamic state runs only while the tracker holds a request. A stale
  // registered free left by the last free can only reach free entries.
  sf_clock_gate u_gate_track (
    .clk_in      (clk),
    .enable      (~rst_n | alloc_valid | (|valid_q)),
    .test_enable (test_mode),
    .clk_out     (clk_track)
  );

  // ------------------------------------------------------------------
  // Entry attributes in flops
  // ------------------------------------------------------------------

  wire [37:0] msg_line;
  wire        evict_load_any;

  assign msg_line       = msg_addr[43:6];
  assign evict_load_any = result_valid & result_region;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_entry
      reg  [37:0] line_q;
      reg  [2:0]  opcode_q;
      reg  [4:0]  agent_q;
      reg  [23:0] evict_tag_q;
      wire        clk_fields;
      wire        clk_evict;

      // Loaded at allocation only. Without reset, since every use is
      // qualified by the entry's valid bit.
      sf_clock_gate u_gate_fields (
        .clk_in      (clk_track),
        .enable      (alloc_onehot[i]),
        .test_enable (test_mode),
        .clk_out     (clk_fields)
      );

      always @(posedge clk_fields) begin
        line_q   <= msg_line;
        opcode_q <= msg_opcode;
        agent_q  <= msg_agent;
      end

      // Loaded when this entry's result evicts a coarse region, read only
      // while the entry's evicting bit is set
      sf_clock_gate u_gate_evict (
        .clk_in      (clk_track),
        .enable      (evict_load_any & (result_entry == i)),
        .test_enable (test_mode),
        .clk_out     (clk_evict)
      );

      always @(posedge clk_evict) begin
        evict_tag_q <= result_evict_tag;
      end

      assign line[38*i +: 38]         = line_q;
      assign evict_tag[24*i +: 24]    = evict_tag_q;
      assign entry_fields[46*i +: 46] = {opcode_q, agent_q, line_q};
      assign caching[i]               = opcode_q[2:1] == 2'b00;
      assign io_kind[i]               = (opcode_q >= 3'd2) & (opcode_q <= 3'd4);
    end
  endgenerate

  // ------------------------------------------------------------------
  // Allocation and arrival match
  // ------------------------------------------------------------------

  wire [4:0]  alloc_index;
  wire        msg_lookup;
  wire        msg_error;
  wire [31:0] free_onehot;
  wire        release_valid;
  wire [31:0] release_onehot;
  reg  [31:0] line_hit;
  reg  [31:0] evict_hit;
  wire        bypass_hit;
  wire        new_prior_valid;
  wire [4:0]  new_prior;
  wire        new_region_valid;
  wire [4:0]  new_region;

  assign alloc_onehot = alloc_valid ? lowest32(~valid_q) : 32'd0;
  assign alloc_index  = encode32(alloc_onehot);
  assign msg_lookup   = msg_opcode < 3'd5;
  assign msg_error    = msg_opcode >= 3'd6;

  assign free_onehot    = free_valid ? decode32(free_entry) : 32'd0;
  assign release_valid  = done_valid & evicting_q[done_entry];
  assign release_onehot = release_valid ? decode32(done_entry) : 32'd0;

  // Rule 1: the youngest entry of a line is its tail, and requests without
  // lookup neither take nor match it. A tail freed in this cycle may still
  // become the prior entry, and the registered free clears that link one
  // cycle later. A release comes only with a response, never with a
  // request, so the region match needs no mask for it.
  always @(*) begin
    for (k = 0; k < 32; k = k + 1) begin
      line_hit[k]  = msg_lookup & valid_q[k] & tail_q[k] & (line[38*k +: 38] == msg_line);
      evict_hit[k] = valid_q[k] & evicting_q[k] &
                     (line[38*k + 4 +: 10] == msg_line[13:4]) &
                     (evict_tag[24*k +: 24] == msg_line[37:14]);
    end
  end

  // Rule 2: an eviction registered this cycle is not yet in the entries
  assign bypass_hit = evict_load_any & (result_setbank == msg_line[13:4]) & (result_evict_tag == msg_line[37:14]);

  assign new_prior_valid  = |line_hit;
  assign new_prior        = encode32(line_hit);
  assign new_region_valid = msg_lookup & ((|evict_hit) | bypass_hit);
  assign new_region       = bypass_hit ? result_entry : encode32(evict_hit);

  // ------------------------------------------------------------------
  // Region blocking after an eviction
  // ------------------------------------------------------------------

  wire [31:0] result_onehot;
  reg  [31:0] region_hit;
  reg  [31:0] head_waits;

  assign result_onehot = result_valid ? decode32(result_entry) : 32'd0;

  // Entries of the evicted region share the set of the evicting access,
  // and exactly those carry the busy tail of that access in this cycle.
  always @(*) begin
    for (k = 0; k < 32; k = k + 1) begin
      region_hit[k] = evict_load_any & valid_q[k] & busy_tail[k] & ~result_onehot[k] &
                      (line[38*k + 14 +: 24] == result_evict_tag);
      head_waits[k] = valid_q[k] & resulted_q[k] & region_valid_q[k] & (region_q[5*k +: 5] == head_entry);
    end
  end

  // Region snoops wait for completions of entries whose results returned.
  // Before the blocking is registered, any such entry in the set holds them.
  assign s7_hold   = |(valid_q & resulted_q & busy_tail & ~result_onehot);
  assign head_hold = |head_waits;

  // ------------------------------------------------------------------
  // Entry state update
  // ------------------------------------------------------------------

  wire [31:0] done_onehot;
  wire [31:0] defer_onehot;
  wire [31:0] waiting;
  wire [31:0] blocked;
  wire [31:0] off_done;

  assign done_onehot  = done_valid ? decode32(done_entry) : 32'd0;
  assign defer_onehot = defer_valid ? decode32(result_entry) : 32'd0;
  assign blocked      = prior_valid_q | region_valid_q;
  assign waiting      = valid_q & ~issued_q & ~ready_q;

  // Banks off: I/O and evict entries complete without lookup
  assign off_done = {32{banks_off_path}} & waiting & io_kind & ~blocked;

  always @(posedge clk_track) begin
    if (!rst_n) begin
      valid_q        <= 32'd0;
      issued_q       <= 32'd0;
      resulted_q     <= 32'd0;
      ready_q        <= 32'd0;
      tail_q         <= 32'd0;
      prior_valid_q  <= 32'd0;
      prior_q        <= {32*5{1'b0}};
      region_valid_q <= 32'd0;
      region_q       <= {32*5{1'b0}};
      evicting_q     <= 32'd0;
      freed_q        <= 1'b0;
      freed_entry_q  <= 5'd0;
    end else begin
      freed_q       <= free_valid;
      freed_entry_q <= free_entry;
      for (k = 0; k < 32; k = k + 1) begin
        if (alloc_onehot[k]) begin
          valid_q[k]          <= 1'b1;
          issued_q[k]         <= 1'b0;
          resulted_q[k]       <= 1'b0;
          ready_q[k]          <= msg_error;
          tail_q[k]           <= msg_lookup;
          prior_valid_q[k]    <= new_prior_valid;
          prior_q[5*k +: 5]   <= new_prior;
          region_valid_q[k]   <= new_region_valid;
          region_q[5*k +: 5]  <= new_region;
          evicting_q[k]       <= 1'b0;
        end else begin
          if (free_onehot[k]) begin
            valid_q[k] <= 1'b0;
          end
          if (issue_onehot[k]) begin
            issued_q[k] <= 1'b1;
          end
          if (result_onehot[k]) begin
            resulted_q[k] <= 1'b1;
            evicting_q[k] <= result_region;
          end else if (release_onehot[k]) begin
            evicting_q[k] <= 1'b0;
          end
          if (done_onehot[k] | defer_onehot[k] | off_done[k]) begin
            ready_q[k] <= 1'b1;
          end
          if (alloc_valid & line_hit[k]) begin
            tail_q[k] <= 1'b0;
          end
          if (freed_q & (prior_q[5*k +: 5] == freed_entry_q)) begin
            prior_valid_q[k] <= 1'b0;
          end
          if (region_hit[k]) begin
            region_valid_q[k]  <= 1'b1;
            region_q[5*k +: 5] <= result_entry;
          end else if (release_valid & (region_q[5*k +: 5] == done_entry)) begin
            region_valid_q[k]  <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs to steering and completion
  // ------------------------------------------------------------------

  assign entry_valid     = valid_q;
  assign wait_ready      = waiting & ~blocked;
  assign cmp_ready       = valid_q & ready_q;
  assign entries_empty   = ~(|valid_q);
  assign caching_waiting = |(waiting & caching);

  // ------------------------------------------------------------------
  // Attribute macros
  // ------------------------------------------------------------------

  // Completion attributes, read for the result or for a late completion
  sf_sram_tp_32x46 u_attr0 (
    .clk          (clk),
    .wr_en        (alloc_valid),
    .wr_addr      (alloc_index),
    .wr_data      ({1'b0, msg_opcode, msg_agent, msg_txn, msg_node, msg_user}),
    .rd_en        (s6_valid | late_read_valid),
    .rd_addr      (s6_valid ? s6_entry : late_read_entry),
    .rd_data      (attr0_rd_data),
    .bist_en      (top_bist_en),
    .bist_wr_en   (attr0_bist_wr_en),
    .bist_wr_addr (attr0_bist_wr_addr),
    .bist_wr_data (attr0_bist_wr_data),
    .bist_rd_en   (attr0_bist_rd_en),
    .bist_rd_addr (attr0_bist_rd_addr)
  );

  // Request address for the snoop engine
  sf_sram_tp_32x46 u_attr1 (
    .clk          (clk),
    .wr_en        (alloc_valid),
    .wr_addr      (alloc_index),
    .wr_data      ({2'b00, msg_addr}),
    .rd_en        (s6_valid),
    .rd_addr      (s6_entry),
    .rd_data      (attr1_rd_data),
    .bist_en      (top_bist_en),
    .bist_wr_en   (attr1_bist_wr_en),
    .bist_wr_addr (attr1_bist_wr_addr),
    .bist_wr_data (attr1_bist_wr_data),
    .bist_rd_en   (attr1_bist_rd_en),
    .bist_rd_addr (attr1_bist_rd_addr)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Checks run only with the reset port released too, because after a
  // start from any state the synchronized reset arrives two cycles late.
  always @(posedge clk) begin
    if (rst_n && reset_port_n) begin
      assert (!(alloc_valid && (&valid_q)));
      assert (!(s6_valid && late_read_valid));
      assert ((issue_onehot & ~wait_ready) == 32'd0);
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_bank_lookup.v  Bank access pipeline, stages B0 to B4
// ----------------------------------------------------------------------

module sf_bank_lookup #(
  parameter WAYS = 8
) (
  input                      clk,
  input                      rst_n,

  input                      acc_valid,
  input      [2:0]           acc_op,
  input      [4:0]           acc_agent,
  input      [23:0]          acc_tag,
  input      [7:0]           acc_set,
  input      [3:0]           acc_line,

  output                     mem_read,
  output                     mem_write,
  output     [7:0]           mem_address,
  output     [WAYS*64-1:0]   mem_write_precise,
  output     [67:0]          mem_write_coarse,
  input      [WAYS*64-1:0]   mem_read_precise,
  input      [67:0]          mem_read_coarse,

  output reg                 res_valid,
  output reg                 res_snoop_kind,
  output reg [31:0]          res_snoop_agents,
  output reg [7:0]           res_snoop_groups,
  output reg                 res_merge,
  output reg                 res_evict_valid,
  output reg [23:0]          res_evict_tag,
  output reg [7:0]           res_evict_groups
);

  localparam PAIRS = WAYS * (WAYS - 1) / 2;

  // ------------------------------------------------------------------
  // B0 access register
  // ------------------------------------------------------------------

  reg        b0_valid;
  reg [2:0]  b0_op;
  reg [4:0]  b0_agent;
  reg [23:0] b0_tag;
  reg [7:0]  b0_set;
  reg [3:0]  b0_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end
    else begin
      b0_valid <= acc_valid;
    end
  end

  always @(posedge clk) begin
    b0_op    <= acc_op;
    b0_agent <= acc_agent;
    b0_tag   <= acc_tag;
    b0_set   <= acc_set;
    b0_line  <= acc_line;
  end

  // ------------------------------------------------------------------
  // B1 macro read
  // ------------------------------------------------------------------

  reg        b1_valid;
  reg [2:0]  b1_op;
  reg [4:0]  b1_agent;
  reg [23:0] b1_tag;
  reg [7:0]  b1_set;
  reg [3:0]  b1_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end
    else begin
      b1_valid <= b0_valid;
    end
  end

  always @(posedge clk) begin
    b1_op    <= b0_op;
    b1_agent <= b0_agent;
    b1_tag   <= b0_tag;
    b1_set   <= b0_set;
    b1_line  <= b0_line;
  end

  // ------------------------------------------------------------------
  // B2 read data and compares
  // ------------------------------------------------------------------

  wire [WAYS-1:0]   line_hit;
  wire [WAYS-1:0]   region_hit;
  wire [1:0]        coarse_hit;
  wire [PAIRS-1:0]  region_pairs;

  sf_bank_compare #(
    .WAYS          (WAYS)
  ) u_compare (
    .precise_data  (mem_read_precise),
    .coarse_data   (mem_read_coarse),
    .region        (b1_tag),
    .line          (b1_line),
    .line_hit      (line_hit),
    .region_hit    (region_hit),
    .coarse_hit    (coarse_hit),
    .region_pairs  (region_pairs)
  );

  reg                b2_valid;
  reg [2:0]          b2_op;
  reg [4:0]          b2_agent;
  reg [23:0]         b2_tag;
  reg [7:0]          b2_set;
  reg [3:0]          b2_line;
  reg [WAYS*64-1:0]  b2_precise;
  reg [67:0]         b2_coarse;
  reg [WAYS-1:0]     b2_line_hit;
  reg [WAYS-1:0]     b2_region_hit;
  reg [1:0]          b2_coarse_hit;
  reg [PAIRS-1:0]    b2_region_pairs;

  always @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end
    else begin
      b2_valid <= b1_valid;
    end
  end

  always @(posedge clk) begin
    b2_op           <= b1_op;
    b2_agent        <= b1_agent;
    b2_tag          <= b1_tag;
    b2_set          <= b1_set;
    b2_line         <= b1_line;
    b2_precise      <= mem_read_precise;
    b2_coarse       <= mem_read_coarse;
    b2_line_hit     <= line_hit;
    b2_region_hit   <= region_hit;
    b2_coarse_hit   <= coarse_hit;
    b2_region_pairs <= region_pairs;
  end

  // ------------------------------------------------------------------
  // B3 decision
  // ------------------------------------------------------------------

  wire [WAYS*64-1:0] precise_next;
  wire [67:0]        coarse_next;
  wire [1:0]         hit;
  wire               snoop_kind;
  wire [31:0]        snoop_agents;
  wire [7:0]         snoop_groups;
  wire               merge;
  wire               evict_valid;
  wire [23:0]        evict_tag;
  wire [7:0]         evict_groups;

  sf_bank_update #(
    .WAYS          (WAYS)
  ) u_update (
    .op            (b2_op),
    .agent         (b2_agent),
    .region        (b2_tag),
    .line          (b2_line),
    .precise_data  (b2_precise),
    .coarse_data   (b2_coarse),
    .line_hit      (b2_line_hit),
    .region_hit    (b2_region_hit),
    .coarse_hit    (b2_coarse_hit),
    .region_pairs  (b2_region_pairs),
    .precise_next  (precise_next),
    .coarse_next   (coarse_next),
    .hit           (hit),
    .snoop_kind    (snoop_kind),
    .snoop_agents  (snoop_agents),
    .snoop_groups  (snoop_groups),
    .merge         (merge),
    .evict_valid   (evict_valid),
    .evict_tag     (evict_tag),
    .evict_groups  (evict_groups)
  );

  reg [7:0]          b3_set;
  reg [WAYS*64-1:0]  b3_precise;
  reg [67:0]         b3_coarse;

  always @(posedge clk) begin
    b3_set     <= b2_set;
    b3_precise <= precise_next;
    b3_coarse  <= coarse_next;
  end

  // Result fields are zero outside the result cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid        <= 1'b0;
      res_snoop_kind   <= 1'b0;
      res_snoop_agents <= 32'd0;
      res_snoop_groups <= 8'd0;
      res_merge        <= 1'b0;
      res_evict_valid  <= 1'b0;
      res_evict_tag    <= 24'd0;
      res_evict_groups <= 8'd0;
    end
    else begin
      res_valid        <= b2_valid;
      res_snoop_kind   <= b2_valid & snoop_kind;
      res_snoop_agents <= {32{b2_valid}} & snoop_agents;
      res_snoop_groups <= {8{b2_valid}} & snoop_groups;
      res_merge        <= b2_valid & merge;
      res_evict_valid  <= b2_valid & evict_valid;
      res_evict_tag    <= {24{b2_valid}} & evict_tag;
      res_evict_groups <= {8{b2_valid}} & evict_groups;
    end
  end

  // ------------------------------------------------------------------
  // B4 set write
  // ------------------------------------------------------------------

  assign mem_read          = b0_valid;
  assign mem_write         = res_valid;
  assign mem_address       = res_valid ? b3_set : b0_set;
  assign mem_write_precise = b3_precise;
  assign mem_write_coarse  = b3_coarse;

  // ------------------------------------------------------------------
  // Access rules
  // ------------------------------------------------------------------

  // Starts are at least two edges apart and never three, because that
  // read would meet the earlier write on the single-port macros. A set
  // started two edges ago has not been written back yet.
  always @(posedge clk) begin
    if (rst_n && acc_valid) begin
      assert (!b0_valid);
      assert (!b2_valid);
      assert (!(b1_valid && (b1_set == acc_set)));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(mem_read && mem_write));
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_bank_update.v  Lookup decision and new set of the bank
// ----------------------------------------------------------------------

module sf_bank_update #(
  parameter WAYS = 8
) (
  input  [2:0]                   op,
  input  [4:0]                   agent,
  input  [23:0]                  region,
  input  [3:0]                   line,
  input  [WAYS*64-1:0]           precise_data,
  input  [67:0]                  coarse_data,
  input  [WAYS-1:0]              line_hit,
  input  [WAYS-1:0]              region_hit,
  input  [1:0]                   coarse_hit,
  input  [WAYS*(WAYS-1)/2-1:0]   region_pairs,
  output [WAYS*64-1:0]           precise_next,
  output [67:0]                  coarse_next,
  output [1:0]                   hit,
  output                         snoop_kind,
  output [31:0]                  snoop_agents,
  output [7:0]                   snoop_groups,
  output                         merge,
  output                         evict_valid,
  output [23:0]                  evict_tag,
  output [7:0]                   evict_groups
);

  localparam [2:0] RD_SHARED = 3'd0;
  localparam [2:0] RD_UNIQUE = 3'd1;
  localparam [2:0] EVICT     = 3'd2;
  localparam [2:0] IO_READ   = 3'd3;
  localparam [2:0] IO_WRITE  = 3'd4;

  localparam [1:0] SHARED    = 2'd1;
  localparam [1:0] UNIQUE    = 2'd2;

  genvar w;
  genvar v;

  // ------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------

  wire        read_shared = op == RD_SHARED;
  wire        read_unique = op == RD_UNIQUE;
  wire        evict       = op == EVICT;
  wire        io_read     = op == IO_READ;
  wire        io_write    = op == IO_WRITE;
  wire        caching     = read_shared | read_unique;

  wire [31:0] agent_bit   = 32'd1 << agent;
  wire [7:0]  group_bit   = 8'd1 << agent[4:2];

  // ------------------------------------------------------------------
  // Way fields
  // ------------------------------------------------------------------

  wire [WAYS-1:0] way_valid;
  wire [WAYS-1:0] way_unique;
  wire [WAYS-1:0] age_3;
  wire [WAYS-1:0] age_2;
  wire [WAYS-1:0] age_1;
  wire [WAYS-1:0] age_0;
  wire [31:0]     way_sharers [0:WAYS-1];
  wire [7:0]      way_groups  [0:WAYS-1];
  wire [23:0]     way_region  [0:WAYS-1];
  wire [1:0]      way_age     [0:WAYS-1];

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : field
      assign way_region[w]  = precise_data[64*w+40 +: 24];
      assign way_sharers[w] = precise_data[64*w+4 +: 32];
      assign way_age[w]     = precise_data[64*w +: 2];
      assign way_valid[w]   = |precise_data[64*w+2 +: 2];
      assign way_unique[w]  = precise_data[64*w+3];
      assign age_3[w]       = way_age[w] == 2'd3;
      assign age_2[w]       = way_age[w] == 2'd2;
      assign age_1[w]       = way_age[w] == 2'd1;
      assign age_0[w]       = way_age[w] == 2'd0;

      for (v = 0; v < 8; v = v + 1) begin : group
        assign way_groups[w][v] = |way_sharers[w][4*v +: 4];
      end
    end
  endgenerate

  wire [23:0] coarse_region [0:1];
  wire [7:0]  coarse_groups [0:1];
  wire [1:0]  coarse_valid;
  wire [1:0]  coarse_age;

  generate
    for (w = 0; w < 2; w = w + 1) begin : coarse_field
      assign coarse_region[w] = coarse_data[34*w+10 +: 24];
      assign coarse_groups[w] = coarse_data[34*w+2 +: 8];
      assign coarse_valid[w]  = coarse_data[34*w+1];
      assign coarse_age[w]    = coarse_data[34*w];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Hit kind
  // ------------------------------------------------------------------

  reg  [31:0] hit_sharers;

  always @* begin : hit_select
    integer i;

    hit_sharers = 32'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      hit_sharers = hit_sharers | ({32{line_hit[i]}} & way_sharers[i]);
    end
  end

  wire        precise_hit = |line_hit;
  wire        hit_unique  = |(line_hit & way_unique);
  wire        coarse_any  = |coarse_hit;
  wire [7:0]  hit_groups  = ({8{coarse_hit[0]}} & coarse_groups[0]) | ({8{coarse_hit[1]}} & coarse_groups[1]);

  assign hit[0] = precise_hit;
  assign hit[1] = coarse_any;

  // ------------------------------------------------------------------
  // Snoops
  // ------------------------------------------------------------------

  wire        snoop_others = read_unique | (read_shared & hit_unique);
  wire        snoop_all    = io_write | (io_read & hit_unique);
  wire [31:0] other_agents = hit_sharers & ~agent_bit;

  assign snoop_agents = ({32{snoop_others}} & other_agents) | ({32{snoop_all}} & hit_sharers);
  assign snoop_groups = {8{~evict}} & hit_groups;
  assign snoop_kind   = read_unique | io_write;

  // ------------------------------------------------------------------
  // Merge victim
  // ------------------------------------------------------------------

  // The oldest way of another region picks the region to merge. The
  // lowest way of every way's region is found alongside that choice, so
  // the way freed for the request is known one step after it.
  wire            set_full    = &way_valid;
  wire            own_all     = &region_hit;
  wire            need_way    = caching & ~precise_hit & ~coarse_any;
  wire [WAYS-1:0] other       = ~region_hit;
  wire [WAYS-1:0] older_3     = other & age_3;
  wire [WAYS-1:0] older_2     = other & age_2;
  wire [WAYS-1:0] older_1     = other & age_1;
  wire [WAYS-1:0] older_0     = other & age_0;
  wire [WAYS-1:0] oldest_age  = (|older_3) ? older_3 : (|older_2) ? older_2 : (|older_1) ? older_1 : older_0;

  wire [WAYS-1:0]      oldest;
  wire [WAYS*WAYS-1:0] same_region;
  wire [WAYS*WAYS-1:0] region_first;

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : victim
      localparam [WAYS-1:0] LOWER = (1 << w) - 1;

      assign oldest[w] = oldest_age[w] & ~|(oldest_age & LOWER);

      for (v = 0; v < WAYS; v = v + 1) begin : pair
        if (v == w) begin : self
          assign same_region[w*WAYS+v] = 1'b1;
        end
        else if (w < v) begin : upper
          assign same_region[w*WAYS+v] = region_pairs[w*WAYS - w*(w+1)/2 + v - w - 1];
        end
        else begin : lower
          assign same_region[w*WAYS+v] = region_pairs[v*WAYS - v*(v+1)/2 + w - v - 1];
        end
      end
    end

    for (w = 0; w < WAYS; w = w + 1) begin : first
      for (v = 0; v < WAYS; v = v + 1) begin : way
        localparam [WAYS-1:0] LOWER = (1 << v) - 1;

        assign region_first[w*WAYS+v] = same_region[w*WAYS+v] & ~|(same_region[w*WAYS +: WAYS] & LOWER);
      end
    end
  endgenerate

  reg  [WAYS-1:0] merge_first;
  reg  [WAYS-1:0] merge_other;
  reg  [23:0]     merge_region_other;

  always @* begin : merge_select
    integer i;

    merge_first        = {WAYS{1'b0}};
    merge_other        = {WAYS{1'b0}};
    merge_region_other = 24'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      merge_first        = merge_first | ({WAYS{oldest[i]}} & region_first[i*WAYS +: WAYS]);
      merge_other        = merge_other | ({WAYS{oldest[i]}} & same_region[i*WAYS +: WAYS]);
      merge_region_other = merge_region_other | ({24{oldest[i]}} & way_region[i]);
    end
  end

  wire [WAYS-1:0] merge_ways = merge_other | {WAYS{own_all}};

  reg  [7:0] merge_groups_other;

  always @* begin : merge_fold
    integer i;

    merge_groups_other = 8'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      merge_groups_other = merge_groups_other | ({8{merge_ways[i]}} & way_groups[i]);
    end
  end

  assign merge = need_way & set_full;

  wire [23:0] merge_region = own_all ? region : merge_region_other;
  wire [7:0]  merge_groups = merge_groups_other | ({8{own_all}} & group_bit);

  // ------------------------------------------------------------------
  // Way allocation
  // ------------------------------------------------------------------

  wire [WAYS-1:0] free = ~way_valid;
  wire [WAYS-1:0] free_first;

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : lowest_free
      localparam [WAYS-1:0] LOWER = (1 << w) - 1;

      assign free_first[w] = free[w] & ~|(free & LOWER);
    end
  endgenerate

  wire            allocate  = need_way & ~own_all;
  wire [WAYS-1:0] new_way   = {WAYS{allocate}} & (set_full ? merge_first : free_first);
  wire [WAYS-1:0] freed     = {WAYS{merge}} & merge_ways;
  wire [1:0]      new_state = read_unique ? UNIQUE : SHARED;
  wire [63:0]     new_entry = {region, line, agent_bit, new_state, 2'd0};

  // ------------------------------------------------------------------
  // New precise ways
  // ------------------------------------------------------------------

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : next_way
      wire [63:0] data       = precise_data[64*w +: 64];
      wire [31:0] kept       = way_sharers[w] & ~agent_bit;
      wire [1:0]  older      = (way_age[w] == 2'd3) ? 2'd3 : way_age[w] + 2'd1;
      wire        drop       = io_write | (evict & ~|kept);
      wire [31:0] sharers    = read_unique ? agent_bit : evict ? kept : read_shared ? (way_sharers[w] | agent_bit) : way_sharers[w];
      wire [1:0]  state      = read_unique ? UNIQUE : evict ? data[3:2] : SHARED;
      wire [63:0] hit_entry  = drop ? 64'd0 : {data[63:36], sharers, state, data[1:0]};
      wire [63:0] aged_entry = {data[63:2], (allocate & way_valid[w]) ? older : data[1:0]};

      assign precise_next[64*w +: 64] = new_way[w] ? new_entry : freed[w] ? 64'd0 : line_hit[w] ? hit_entry : aged_entry;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Coarse ways and eviction
  // ------------------------------------------------------------------

  // The merged region takes the lowest free coarse way. With both ways
  // valid, the way of age 1 is replaced and returned as evicted.
  wire        target_0     = ~coarse_valid[0] | (coarse_valid[1] & coarse_age[0]);
  wire [1:0]  target       = {~target_0, target_0};
  wire [33:0] merge_entry  = {merge_region, merge_groups, 1'b1, 1'b0};

  assign evict_valid  = merge & (&coarse_valid);
  assign evict_tag    = ({24{evict_valid & target_0}} & coarse_region[0]) | ({24{evict_valid & ~target_0}} & coarse_region[1]);
  assign evict_groups = ({8{evict_valid & target_0}} & coarse_groups[0]) | ({8{evict_valid & ~target_0}} & coarse_groups[1]);

  generate
    for (w = 0; w < 2; w = w + 1) begin : next_coarse
      wire [33:0] data       = coarse_data[34*w +: 34];
      wire [33:0] joined     = {data[33:10], data[9:2] | group_bit, data[1:0]};
      wire [33:0] demoted    = {data[33:1], 1'b1};
      wire [33:0] hit_entry  = caching & coarse_hit[w] ? joined : data;

      assign coarse_next[34*w +: 34] = ~merge ? hit_entry : target[w] ? merge_entry : demoted;
    end
  endgenerate

endmodule

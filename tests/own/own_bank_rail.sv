// ----------------------------------------------------------------------
// own_bank_rail.sv  Bank partition on the switched VDD_SF rail
// ----------------------------------------------------------------------

// Stands in for sf_bank in the top's netlist. While the rail is off, or
// requested off, every output is unknown. After the rail returns the
// outputs stay unknown until the bank has seen its reset at a clock edge.
// Otherwise the bank RTL (renamed own_bank_core) runs. Its state is kept
// while the rail is off, so a filter that is not cleared on wake shows
// its old lines.
module sf_bank (
  input         clk,
  input         rst_n,
  input         acc_valid,
  input  [2:0]  acc_op,
  input  [4:0]  acc_agent,
  input  [23:0] acc_tag,
  input  [7:0]  acc_set,
  input  [3:0]  acc_line,
  output        res_valid,
  output        res_snoop_kind,
  output [31:0] res_snoop_agents,
  output [7:0]  res_snoop_groups,
  output        res_merge,
  output        res_evict_valid,
  output [23:0] res_evict_tag,
  output [7:0]  res_evict_groups,
  output        init_busy,
  input         bist_start,
  output        bist_busy,
  output [5:0]  bist_fail,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  wire  off;
  logic stale = 1;
  wire  core_clk;

  assign off = !own_rail_pkg::rail_up || !own_rail_pkg::rail_requested;

  always @(posedge clk or posedge off) begin
    if (off)
      stale <= 1;
    else if (rst_n === 1'b0)
      stale <= 0;
  end

  assign core_clk = clk & !off;

  wire [85:0] core_out;

  own_bank_core u_core (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .acc_valid        (acc_valid),
    .acc_op           (acc_op),
    .acc_agent        (acc_agent),
    .acc_tag          (acc_tag),
    .acc_set          (acc_set),
    .acc_line         (acc_line),
    .res_valid        (core_out[0]),
    .res_snoop_kind   (core_out[1]),
    .res_snoop_agents (core_out[33:2]),
    .res_snoop_groups (core_out[41:34]),
    .res_merge        (core_out[42]),
    .res_evict_valid  (core_out[43]),
    .res_evict_tag    (core_out[67:44]),
    .res_evict_groups (core_out[75:68]),
    .init_busy        (core_out[76]),
    .bist_start       (bist_start),
    .bist_busy        (core_out[77]),
    .bist_fail        (core_out[83:78]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (core_out[85:84])
  );

  wire [85:0] pins = (off || stale) ? {86{1'bx}} : core_out;

  assign res_valid        = pins[0];
  assign res_snoop_kind   = pins[1];
  assign res_snoop_agents = pins[33:2];
  assign res_snoop_groups = pins[41:34];
  assign res_merge        = pins[42];
  assign res_evict_valid  = pins[43];
  assign res_evict_tag    = pins[67:44];
  assign res_evict_groups = pins[75:68];
  assign init_busy        = pins[76];
  assign bist_busy        = pins[77];
  assign bist_fail        = pins[83:78];
  assign scan_out         = pins[85:84];

endmodule

// ----------------------------------------------------------------------
// scan_inverted_link.v  Bank netlist whose second chain has an inverter
// ----------------------------------------------------------------------

// Three scan flops on each chain. On chain 1 an inverter stands between
// two flops, so the chain does not invert as its count says.
module sf_bank (clk, rst_n, acc_valid, acc_op, acc_agent, acc_tag, acc_set, acc_line,
    res_valid, res_snoop_kind, res_snoop_agents, res_snoop_groups, res_merge,
    res_evict_valid, res_evict_tag, res_evict_groups, init_busy, bist_start, bist_busy,
    bist_fail, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input acc_valid;
  input [2:0] acc_op;
  input [4:0] acc_agent;
  input [23:0] acc_tag;
  input [7:0] acc_set;
  input [3:0] acc_line;
  output res_valid;
  output res_snoop_kind;
  output [31:0] res_snoop_agents;
  output [7:0] res_snoop_groups;
  output res_merge;
  output res_evict_valid;
  output [23:0] res_evict_tag;
  output [7:0] res_evict_groups;
  output init_busy;
  input bist_start;
  output bist_busy;
  output [5:0] bist_fail;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1, b0, b1, b1_inverted;

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R chain0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
  INVx1_ASAP7_75t_R  chain1_fault (.A(b1), .Y(b1_inverted));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b1_inverted), .QN(scan_out[1]));

  assign res_valid = 1'b0;
  assign res_snoop_kind = 1'b0;
  assign res_snoop_agents = 32'd0;
  assign res_snoop_groups = 8'd0;
  assign res_merge = 1'b0;
  assign res_evict_valid = 1'b0;
  assign res_evict_tag = 24'd0;
  assign res_evict_groups = 8'd0;
  assign init_busy = 1'b0;
  assign bist_busy = 1'b0;
  assign bist_fail = 6'd0;

endmodule

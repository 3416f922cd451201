// ----------------------------------------------------------------------
// own_scan_tb.sv  Scan shift through every chain of one level
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_scan_tb;

`ifdef LEVEL_TOP
  localparam int    CHAINS = 11;
  localparam string LEVEL  = "iapetus_sf";
`else
  localparam int    CHAINS = 2;
  localparam string LEVEL  = "sf_bank";
`endif

  // ----------------------------------------------------------------------
  // Tester
  // ----------------------------------------------------------------------

  // Both clocks at 100 MHz and in phase, as the tester drives them
  logic clk  = 0;
  logic hclk = 0;
  always #5.0 clk = ~clk;
  always #5.0 hclk = ~hclk;

  logic              scan_en   = 1;
  logic              test_mode = 1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pwr_sf_en;

`ifdef LEVEL_TOP
  iapetus_sf dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .req_valid       (1'b0),
    .req_data        (96'd0),
    .req_credit      (),
    .req_link_active (),
    .snp_valid       (),
    .snp_data        (),
    .snp_credit      (1'b0),
    .cmp_valid       (),
    .cmp_data        (),
    .cmp_credit      (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .pwr_sf_en       (pwr_sf_en),
    .pwr_good        (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  assign pwr_sf_en = 1'b1;

  sf_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .acc_valid        (1'b0),
    .acc_op           (3'd0),
    .acc_agent        (5'd0),
    .acc_tag          (24'd0),
    .acc_set          (8'd0),
    .acc_line         (4'd0),
    .res_valid        (),
    .res_snoop_kind   (),
    .res_snoop_agents (),
    .res_snoop_groups (),
    .res_merge        (),
    .res_evict_valid  (),
    .res_evict_tag    (),
    .res_evict_groups (),
    .init_busy        (),
    .bist_start       (1'b0),
    .bist_busy        (),
    .bist_fail        (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Expected counts
  // ----------------------------------------------------------------------

  // flops: scan flops in this level's own netlist, shared by its own chains.
  // bank_flops: scan flops of one bank, shared by its two chains.
  int own_flops  = -1;
  int bank_flops = -1;
  int limit;

  function automatic bit own_chain(int chain);
`ifdef LEVEL_TOP
    return chain < 3;
`else
    return 1;
`endif
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Phases: zeros until every chain is flushed, one walking 1, then zeros
  // until it has left every chain, then 0101... through every chain twice.
  logic [CHAINS-1:0] driven  [$];
  logic [CHAINS-1:0] sampled [$];
  int                rail_drops = 0;
  int                errors = 0;
  string             first_error = "";

  function automatic void fail(string text);
    $display("ERROR %s", text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  task automatic shift(logic [CHAINS-1:0] bits);
    @(negedge clk);
    sampled.push_back(scan_out);
    if (pwr_sf_en !== 1'b1)
      rail_drops++;
    scan_in = bits;
    driven.push_back(bits);
  endtask

  int length [CHAINS];
  bit invert [CHAINS];

  initial begin
    int walk_start;
    int alternate_start;
    int longest;
    int checked;

    checked = 0;
    if (!$value$plusargs("flops=%d", own_flops))
      fail("no +flops= given");
`ifdef LEVEL_TOP
    if (!$value$plusargs("bank_flops=%d", bank_flops))
      fail("no +bank_flops= given");
`endif
    limit = (own_flops > bank_flops ? own_flops : bank_flops) + 8;

    repeat (limit)
      shift('0);

    // Walking one
    walk_start = driven.size();
    for (int c = 0; c < CHAINS; c++)
      length[c] = -1;
    shift('1);
    for (int t = 1; t <= limit; t++) begin
      bit open;
      open = 0;
      shift('0);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && sampled[walk_start + t][c] !== sampled[walk_start][c])
          length[c] = t;
        if (length[c] < 0)
          open = 1;
      end
      if (!open)
        break;
    end

    // Alternating pattern, long enough to fill and empty the longest chain
    longest = 1;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > longest)
        longest = length[c];
    alternate_start = driven.size();
    for (int t = 0; t < 2 * longest + 4; t++)
      shift(t % 2 ? '1 : '0);
    shift('0);

    // Per chain: length, polarity by count, pattern intact
    for (int c = 0; c < CHAINS; c++) begin
      logic level;
      int   bad;
      int   seen;
      level = sampled[walk_start][c];
      bad = 0;
      seen = 0;
      if (level === 1'bx || level === 1'bz) begin
        fail($sformatf("chain %0d still unknown after %0d shifts of zeros", c, limit));
        continue;
      end
      if (length[c] < 0) begin
        fail($sformatf("chain %0d: the walking one never left the chain", c));
        continue;
      end
      invert[c] = level;
      if (invert[c] != length[c] % 2)
        fail($sformatf("chain %0d: %0d flops but %0s, so a stage other than a QN output inverts",
                       c, length[c], invert[c] ? "inverting" : "not inverting"));
      for (int t = length[c]; t < sampled.size(); t++) begin
        logic wanted;
        if (t - length[c] < walk_start)
          continue;
        wanted = driven[t - length[c]][c] ^ invert[c];
        seen++;
        if (sampled[t][c] !== wanted) begin
          if (bad == 0)
            fail($sformatf("chain %0d: shift %0d gives %b, expected %b", c, t, sampled[t][c], wanted));
          bad++;
        end
      end
      checked += seen;
      $display("chain %0d: %0d flops, %0s, %0d bits out of %0d intact", c, length[c],
               invert[c] ? "inverting" : "not inverting", seen - bad, seen);
      $display("FIGURE %s_scan_chain%0d_flops %0d", LEVEL, c, length[c]);
    end

    // Every scan flop lies on exactly one chain
    begin
      int own_sum;
      own_sum = 0;
      for (int c = 0; c < CHAINS; c++)
        if (own_chain(c))
          own_sum += length[c];
      if (own_sum != own_flops)
        fail($sformatf("own chains hold %0d flops, the netlist has %0d scan flops", own_sum, own_flops));
`ifdef LEVEL_TOP
      for (int k = 0; k < 4; k++)
        if (length[3 + 2 * k] + length[4 + 2 * k] != bank_flops)
          fail($sformatf("bank %0d chains hold %0d flops through the top, the bank netlist has %0d",
                         k, length[3 + 2 * k] + length[4 + 2 * k], bank_flops));
`endif
    end

    // Test mode keeps the rail request high while the sequencer shifts
    if (rail_drops != 0)
      fail($sformatf("pwr_sf_en was not 1 in %0d of %0d shifts", rail_drops, sampled.size()));

    $display("FIGURE %s_scan_shifts %0d", LEVEL, sampled.size());
    $display("FIGURE %s_scan_bits_checked %0d", LEVEL, checked);
`ifdef LEVEL_TOP
    $display("FIGURE %s_shift_rail_drops %0d", LEVEL, rail_drops);
`endif
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

endmodule

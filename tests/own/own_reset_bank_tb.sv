// ----------------------------------------------------------------------
// own_reset_bank_tb.sv  Bank control outputs known after reset from X
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_reset_bank_tb;

  real  period_ns = 1.176;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        acc_valid = 0;
  logic [2:0]  acc_op = 0;
  logic [4:0]  acc_agent = 0;
  logic [23:0] acc_tag = 0;
  logic [7:0]  acc_set = 0;
  logic [3:0]  acc_line = 0;
  logic        bist_start = 0;
  logic        res_valid;
  logic        init_busy;
  logic        bist_busy;
  logic [5:0]  bist_fail;

  sf_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .acc_valid        (acc_valid),
    .acc_op           (acc_op),
    .acc_agent        (acc_agent),
    .acc_tag          (acc_tag),
    .acc_set          (acc_set),
    .acc_line         (acc_line),
    .res_valid        (res_valid),
    .res_snoop_kind   (),
    .res_snoop_agents (),
    .res_snoop_groups (),
    .res_merge        (),
    .res_evict_valid  (),
    .res_evict_tag    (),
    .res_evict_groups (),
    .init_busy        (init_busy),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_fail        (bist_fail),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         ()
  );

  // ----------------------------------------------------------------------
  // Control outputs, from the release of the reset on
  // ----------------------------------------------------------------------

  bit     watching = 0;
  longint cycle = 0;
  int     unknown_cycles = 0;
  int     results = 0;
  int     errors = 0;
  string  first_error = "";

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  // The run starts from unknown state, which shows before the first edge
  bit unknown_at_start = 0;

  initial #0.1 unknown_at_start = $isunknown({res_valid, init_busy, bist_busy});

  always @(negedge clk) begin
    cycle++;
    if (watching && $isunknown({res_valid, init_busy, bist_busy})) begin
      if (unknown_cycles == 0)
        fail($sformatf("unknown control output: res_valid %b init_busy %b bist_busy %b", res_valid, init_busy, bist_busy));
      unknown_cycles++;
    end
    if (res_valid === 1'b1)
      results++;
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while ((init_busy !== 1'b0 || bist_busy !== 1'b0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (init_busy !== 1'b0 || bist_busy !== 1'b0)
      fail($sformatf("%s: bank still busy after %0d cycles", what, limit));
  endtask

  // One access every four cycles, each to a set of its own
  task automatic accesses(int count, int first_set);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      acc_valid = 1;
      acc_op = 3'(i % 5);
      acc_agent = 5'(i);
      acc_tag = 24'(i / 3);
      acc_set = 8'(first_set + i);
      acc_line = 4'(i);
      @(negedge clk);
      acc_valid = 0;
      repeat (2) @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    int so_far;
    repeat (12) @(negedge clk);
    rst_n = 1;
    watching = 1;
    wait_idle(400, "clearing after reset");

    so_far = results;
    accesses(24, 10);
    if (results - so_far != 24)
      fail($sformatf("%0d results for 24 accesses", results - so_far));

    // Memory test, which ends with another clearing
    @(negedge clk);
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    repeat (4) @(negedge clk);
    if (bist_busy !== 1'b1)
      fail("bist_busy did not rise");
    wait_idle(20000, "memory test");
    if (bist_fail !== 6'd0)
      fail($sformatf("memory test reports macros %b", bist_fail));

    // Reset again in mid-traffic
    fork
      accesses(8, 100);
    join_none
    repeat (9) @(negedge clk);
    disable fork;
    acc_valid = 0;
    rst_n = 0;
    repeat (6) @(negedge clk);
    rst_n = 1;
    wait_idle(400, "clearing after the second reset");
    accesses(8, 200);

    if (!unknown_at_start)
      fail("control outputs known before the reset, so the run did not start from X");
    $display("FIGURE sf_bank_reset_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE sf_bank_reset_results %0d", results);
    $display("FIGURE sf_bank_reset_cycles %0d", cycle);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  initial begin
    #100000;
    $display("SIM FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

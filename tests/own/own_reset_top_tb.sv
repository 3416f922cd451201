// ----------------------------------------------------------------------
// own_reset_top_tb.sv  Top control outputs known after reset from X
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_reset_top_tb;

  `include "own_top_env.svh"

  // ----------------------------------------------------------------------
  // Control outputs, each from the release of its domain's reset on
  // ----------------------------------------------------------------------

  bit watch_clk = 0;
  bit watch_hclk = 0;
  bit unknown_at_start = 0;
  int unknown_clk_cycles = 0;
  int unknown_hclk_cycles = 0;

  initial #0.1 unknown_at_start = $isunknown({req_credit, req_link_active, snp_valid, cmp_valid, pwr_sf_en,
                                               ahb_hreadyout, ahb_hresp});

  always @(negedge clk) begin
    if (watch_clk && $isunknown({req_credit, req_link_active, snp_valid, cmp_valid, pwr_sf_en})) begin
      if (unknown_clk_cycles == 0)
        fail($sformatf("unknown clk control output: req_credit %b req_link_active %b snp_valid %b cmp_valid %b pwr_sf_en %b",
                       req_credit, req_link_active, snp_valid, cmp_valid, pwr_sf_en));
      unknown_clk_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (watch_hclk && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknown_hclk_cycles == 0)
        fail($sformatf("unknown hclk control output: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      unknown_hclk_cycles++;
    end
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  task automatic traffic(int region, string when);
    bit [11:0] txn;
    for (int b = 0; b < 4; b++) begin
      txn = request(RD_UNIQUE, 4 + b, line(region, 30 + b, b, 1));
      wait_done(txn, COMP_UNIQUE, 400, $sformatf("RD_UNIQUE in bank %0d %s", b, when));
      txn = request(RD_SHARED, 9 + b, line(region, 30 + b, b, 1));
      wait_done(txn, COMP_SHARED, 400, $sformatf("RD_SHARED in bank %0d %s", b, when));
      txn = request(IO_WRITE, 0, line(region, 30 + b, b, 1));
      wait_done(txn, COMP_ACK, 400, $sformatf("IO_WRITE in bank %0d %s", b, when));
    end
  endtask

  initial begin
    bit [31:0] data;

    cycles(20);
    @(negedge hclk);
    hresetn = 1;
    watch_hclk = 1;
    @(negedge clk);
    rst_n = 1;
    watch_clk = 1;
    repeat (3) @(negedge hclk);
    wait_power(PWR_ON, 3000);
    reg_read(12'h000, data);
    check(data == 32'h5346_0100, $sformatf("ID reads %h", data));
    traffic(600, "after reset");

    // The bus domain alone
    @(negedge hclk);
    hresetn = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    repeat (3) @(negedge hclk);
    reg_read(REG_PWR_STATUS, data);
    traffic(601, "after the hclk reset");

    // The clk domain alone
    @(negedge clk);
    rst_n = 0;
    cycles(8);
    @(negedge clk);
    rst_n = 1;
    cycles(3);
    wait_power(PWR_ON, 3000);
    traffic(602, "after the clk reset");
    cycles(50);

    check(unknown_at_start, "control outputs known before the resets, so the run did not start from X");
    check(mesh.faults == 0, $sformatf("mesh protocol: %s", mesh.first_fault));
    $display("FIGURE iapetus_sf_reset_unknown_clk_cycles %0d", unknown_clk_cycles);
    $display("FIGURE iapetus_sf_reset_unknown_hclk_cycles %0d", unknown_hclk_cycles);
    $display("FIGURE iapetus_sf_reset_completions %0d", mesh.completions.size());
    $display("FIGURE iapetus_sf_reset_snoops %0d", mesh.snoops.size());
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  initial begin
    #100000;
    $display("SIM FAIL watchdog at cycle %0d", mesh.cycle);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// own_idle_tb.sv  Clocks running, reset done, no requests
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_idle_tb;

  `include "own_top_env.svh"

  // The activity window opens at a fixed time, given to the simulator
  real idle_from_ns = 5000.0;
  int  idle_cycles  = 2000;

  initial begin
    int snoops;
    int completions;

    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    cycles(20);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge hclk);
    wait_power(PWR_ON, 3000);
    check(req_link_active === 1'b1, "link not active before the idle window");
    check($realtime < idle_from_ns, $sformatf("start-up ran past %0.1f ns", idle_from_ns));

    #(idle_from_ns - $realtime);
    snoops = mesh.snoops.size();
    completions = mesh.completions.size();
    cycles(idle_cycles);
    check(mesh.snoops.size() == snoops && mesh.completions.size() == completions, "traffic in the idle window");
    check(req_link_active === 1'b1, "link dropped in the idle window");

    $display("FIGURE idle_window_ns %0.1f", idle_cycles * period_ns);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  initial begin
    #1;
    #(idle_from_ns + 2.0 * idle_cycles * period_ns + 1000.0);
    $display("SIM FAIL watchdog at cycle %0d", mesh.cycle);
    $finish;
  end

endmodule

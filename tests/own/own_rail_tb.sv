// ----------------------------------------------------------------------
// own_rail_tb.sv  Top netlist with the banks' rail switched off
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_rail_tb;

  `include "own_top_env.svh"

  localparam int OFF_TIME = 40;

  // Every flop of the top's netlist; the RTL has no such list, and its
  // run checks the outputs alone
`ifndef RTL_TOP
  own_registers registers (.bits());
`endif

  // ----------------------------------------------------------------------
  // Unknowns at the outputs and in the registers
  // ----------------------------------------------------------------------

  // Registers are watched from the first reset on, except between a loss
  // of the rail and the reset that follows it, where they are counted.
  bit     watching = 0;
  bit     drop_window = 0;
  int     output_faults = 0;
  int     register_faults = 0;
  int     drop_registers = 0;
  longint off_cycles = 0;
  longint bank_unknown_cycles = 0;

  // A combinational path from a bank (its scan output through the clamp)
  // shows a loss of the rail until isolation is asserted, which takes the
  // pwr_good synchronizer and the sequencer's two registers.
  localparam int ISOLATION_CYCLES = 4;

  longint drop_cycle = -1;
  int     drop_outputs = 0;

  // Registers without a reset may still hold what they caught before the
  // reset acted. Only a register that held a known value and then turns
  // unknown counts.
  bit known_once [];
  bit all_known = 0;
  int reset_leftovers = 0;

`ifndef RTL_TOP
  initial known_once = new[$bits(registers.bits)];
`endif

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({req_credit, req_link_active, snp_valid, snp_data, cmp_valid, cmp_data, pwr_sf_en})) begin
        if (output_faults == 0)
          fail($sformatf("unknown on a mesh output: credit %b link %b snp %b cmp %b pwr_sf_en %b",
                         req_credit, req_link_active, snp_valid, cmp_valid, pwr_sf_en));
        output_faults++;
      end
      if ($isunknown(scan_out)) begin
        if (drop_window && mesh.cycle - drop_cycle <= ISOLATION_CYCLES)
          drop_outputs++;
        else begin
          if (output_faults == 0)
            fail($sformatf("unknown on scan_out: %b", scan_out));
          output_faults++;
        end
      end
`ifndef RTL_TOP
      if ($isunknown(registers.bits)) begin
        int count;
        int first;
        count = 0;
        first = -1;
        foreach (registers.bits[i])
          if ($isunknown(registers.bits[i])) begin
            if (known_once[i]) begin
              count++;
              if (first < 0)
                first = i;
            end
          end else
            known_once[i] = 1;
        if (drop_window) begin
          if (count > drop_registers)
            drop_registers = count;
        end else if (count != 0) begin
          if (register_faults == 0)
            fail($sformatf("%0d top registers turned unknown, first %s (pwr_sf_en %b, pwr_good %b)",
                           count, registers.name(first), pwr_sf_en, pwr_good));
          register_faults++;
        end
      end else if (!all_known) begin
        foreach (known_once[i])
          known_once[i] = 1;
        all_known = 1;
      end
`endif
      if (!pwr_good && !pwr_sf_en)
        off_cycles++;
      if (dut.u_bank0.off || dut.u_bank0.stale)
        bank_unknown_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp})) begin
      if (output_faults == 0)
        fail($sformatf("unknown on an hclk output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      output_faults++;
    end
  end

  // The rail is asked for again only after pwr_good was seen low
  bit enable_seen = 0;
  bit good_low_since_fall = 1;
  int early_rises = 0;

  always @(posedge clk) begin
    if (watching) begin
      if (enable_seen && pwr_sf_en === 1'b0)
        good_low_since_fall = 0;
      if (!enable_seen && pwr_sf_en === 1'b1 && !good_low_since_fall) begin
        fail("pwr_sf_en rises again before pwr_good was seen low");
        early_rises++;
      end
      if (pwr_good === 1'b0)
        good_low_since_fall = 1;
    end
    enable_seen = pwr_sf_en === 1'b1;
  end

  task automatic arm_and_off();
    bit [31:0] data = 0;
    longint    deadline;
    reg_write(REG_PWR_CMD, 32'd1);
    deadline = mesh.cycle + 2000;
    while (!data[3] && mesh.cycle < deadline)
      reg_read(REG_PWR_STATUS, data);
    check(data[3], "PWR_STATUS.ARMED never set");
    reg_write(REG_PWR_CMD, 32'd2);
  endtask

  task automatic start();
    rst_n = 0;
    hresetn = 0;
    cycles(20);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    watching = 1;
`ifndef RTL_TOP
    foreach (registers.bits[i])
      if ($isunknown(registers.bits[i]))
        reset_leftovers++;
`endif
    repeat (3) @(negedge hclk);
    wait_power(PWR_ON, 3000);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  int io_off_done = 0;
  int held_snoops_after_wake = 0;

  initial begin
    bit [11:0] txn;
    bit [11:0] stream [$];
    bit [31:0] data;
    longint    wake_cycle;

    start();
    reg_write(REG_PWR_OFF_TIME, OFF_TIME);

    // One line held in each bank, seen by a snoop before banks off
    for (int b = 0; b < 4; b++) begin
      txn = request(RD_UNIQUE, 5 + b, line(300 + b, 17, b, 3));
      wait_done(txn, COMP_UNIQUE, 400, $sformatf("RD_UNIQUE in bank %0d", b));
      txn = request(IO_READ, 0, line(300 + b, 17, b, 3));
      wait_done(txn, COMP_ACK, 400, $sformatf("IO_READ of the held line in bank %0d", b));
      check(mesh.snoops_to(line(300 + b, 17, b, 3), 0) == 1, $sformatf("held line in bank %0d not snooped before banks off", b));
    end

    // Banks off with I/O requests around isolation, and more while off
    fork
      for (int i = 0; i < 16; i++) begin
        stream.push_back(request(i % 3 == 0 ? IO_WRITE : i % 3 == 1 ? IO_READ : EVICT, 20 + i % 8, line(400, 40 + i, i % 4, i % 16)));
        cycles(3);
      end
    join_none
    arm_and_off();
    wait_power(PWR_OFF, 4000);
    for (int i = 0; i < 12; i++)
      stream.push_back(request(i % 2 ? IO_WRITE : IO_READ, i % 8, line(401, 60 + i, i % 4, i % 16)));
    foreach (stream[i])
      wait_done(stream[i], COMP_ACK, 2000, $sformatf("I/O request %0d around banks off", i));
    io_off_done = stream.size();
    reg_read(REG_PWR_STATUS, data);
    check(data[2:0] == PWR_OFF, $sformatf("I/O requests woke the banks (state %0d)", data[2:0]));

    // A caching request wakes the banks, which come back empty
    wake_cycle = mesh.cycle;
    txn = request(RD_SHARED, 1, line(500, 90, 2, 0));
    wait_done(txn, COMP_SHARED, 6000, "waking RD_SHARED");
    wait_power(PWR_ON, 2000);
    for (int b = 0; b < 4; b++) begin
      txn = request(IO_READ, 0, line(300 + b, 17, b, 3));
      wait_done(txn, COMP_ACK, 400, $sformatf("IO_READ after wake in bank %0d", b));
      held_snoops_after_wake += mesh.snoops_to(line(300 + b, 17, b, 3), wake_cycle);
    end
    check(held_snoops_after_wake == 0, $sformatf("%0d snoops for lines held before banks off", held_snoops_after_wake));

    // Early wake: a caching request while the rail is slow to fall
    regulator.fall_ns = 400.0;
    arm_and_off();
    while (pwr_sf_en !== 1'b0)
      @(posedge clk);
    txn = request(RD_SHARED, 9, line(501, 91, 1, 0));
    wait_done(txn, COMP_SHARED, 8000, "RD_SHARED in early wake");
    wait_power(PWR_ON, 2000);
    regulator.fall_ns = 30.0;

    // Late pwr_good: the rail is up, its report is not
    regulator.good_lag_ns = 600.0;
    arm_and_off();
    wait_power(PWR_OFF, 4000);
    txn = request(RD_UNIQUE, 11, line(502, 92, 3, 0));
    cycles(150);
    reg_read(REG_PWR_STATUS, data);
    check(data[2:0] == PWR_WAKE_WAIT, $sformatf("state %0d while pwr_good is late, expected WAKE_WAIT", data[2:0]));
    wait_done(txn, COMP_UNIQUE, 8000, "RD_UNIQUE with a late pwr_good");
    wait_power(PWR_ON, 2000);
    regulator.good_lag_ns = 0.0;

    // Unexpected drop under traffic
    for (int i = 0; i < 6; i++)
      void'(request(i % 2 ? RD_SHARED : IO_READ, 12 + i, line(503, 100 + i, i % 4, i)));
    cycles(4);
    drop_window = 1;
    drop_cycle = mesh.cycle;
    regulator.fault = 1;
    cycles(60);
    reg_read(REG_PWR_STATUS, data);
    check(data[2:0] == PWR_FAILED, $sformatf("state %0d after the rail dropped, expected FAILED", data[2:0]));
    reg_read(REG_ERR_STATUS, data);
    check(data[0], "ERR_STATUS.PWR_LOST not set after the rail dropped");
    check(pwr_sf_en === 1'b1, "pwr_sf_en fell after the rail dropped");

    // The rail returns and the node is reset
    regulator.fault = 0;
    while (pwr_good !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    cycles(10);
    @(negedge clk);
    rst_n = 1;
    cycles(3);
`ifndef RTL_TOP
    foreach (registers.bits[i])
      if ($isunknown(registers.bits[i]))
        known_once[i] = 0;
`endif
    all_known = 0;
    drop_window = 0;
    wait_power(PWR_ON, 3000);
    txn = request(RD_SHARED, 2, line(504, 110, 0, 0));
    wait_done(txn, COMP_SHARED, 1000, "RD_SHARED after the node reset");

    check(mesh.faults == 0, $sformatf("mesh protocol: %s", mesh.first_fault));
    check(bank_unknown_cycles > off_cycles, "the bank model never drove unknowns while the rail was off");
    $display("FIGURE rail_reset_unknown_registers %0d", reset_leftovers);
    $display("FIGURE rail_off_cycles %0d", off_cycles);
    $display("FIGURE rail_bank_unknown_cycles %0d", bank_unknown_cycles);
    $display("FIGURE rail_off_io_completions %0d", io_off_done);
    $display("FIGURE rail_held_line_snoops_after_wake %0d", held_snoops_after_wake);
    $display("FIGURE rail_unknown_output_cycles %0d", output_faults);
    $display("FIGURE rail_unknown_register_cycles %0d", register_faults);
    $display("FIGURE rail_drop_unknown_registers %0d", drop_registers);
    $display("FIGURE rail_drop_unknown_scan_cycles %0d", drop_outputs);
    $display("FIGURE rail_early_rises %0d", early_rises);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("SIM FAIL watchdog at cycle %0d", mesh.cycle);
    $finish;
  end

endmodule

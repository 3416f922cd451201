// ----------------------------------------------------------------------
// own_bist_fault_wide_tb.sv  Memory test of the 256x256 part's macros
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_bist_fault_wide_tb;

  `include "own_top_env.svh"

  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h020;
  localparam bit [11:0] REG_BIST_STATUS = 12'h024;
  localparam bit [11:0] REG_BIST_FAIL   = 12'h028;

  // Macro numbers: 0 and 1 attribute, 2 snoop queue, then 3 + 4k + m for
  // macro m of bank k (m 0 and 1 precise 256x256, 2 and 3 coarse 256x34)
  localparam int MACROS = 19;

  // ----------------------------------------------------------------------
  // Stuck cell
  // ----------------------------------------------------------------------

  // faulty holds one bit for each macro with the stuck cell
  bit [MACROS-1:0] faulty = '0;
  int              fault_word  = 0;
  int              fault_bit   = 0;
  bit              fault_value = 0;

  // The cell is set back at every falling edge, so a read on the next
  // rising edge finds the stuck value whatever was written before it
  always @(negedge clk) begin
    if (faulty[0])  dut.u_tracker.u_attr0.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[1])  dut.u_tracker.u_attr1.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[2])  dut.u_snoop.u_queue.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[3])  dut.u_bank0.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[4])  dut.u_bank0.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[5])  dut.u_bank0.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[6])  dut.u_bank0.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[7])  dut.u_bank1.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[8])  dut.u_bank1.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[9])  dut.u_bank1.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[10]) dut.u_bank1.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[11]) dut.u_bank2.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[12]) dut.u_bank2.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[13]) dut.u_bank2.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[14]) dut.u_bank2.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[15]) dut.u_bank3.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[16]) dut.u_bank3.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[17]) dut.u_bank3.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
    if (faulty[18]) dut.u_bank3.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
  end

  // ----------------------------------------------------------------------
  // Macro kinds and their status bits
  // ----------------------------------------------------------------------

  function automatic bit is_precise(int macro);
    return macro >= 3 && (macro - 3) % 4 < 2;
  endfunction

  function automatic int words_of(int macro);
    return macro < 2 ? 32 : macro == 2 ? 64 : 256;
  endfunction

  function automatic int bits_of(int macro);
    if (macro < 2)
      return 46;
    if (macro == 2)
      return 64;
    return is_precise(macro) ? 256 : 34;
  endfunction

  // A precise macro holds two way pairs, and reports each of them in its
  // bank's status, so one faulty 256x256 macro sets two adjacent bits
  function automatic bit [26:0] expected_bits(int macro);
    int bank;
    int slot;
    if (macro < 3)
      return 27'd1 << macro;
    bank = (macro - 3) / 4;
    slot = (macro - 3) % 4;
    if (slot < 2)
      return 27'b11 << (3 + 6 * bank + 2 * slot);
    return 27'd1 << (3 + 6 * bank + 2 + slot);
  endfunction

  function automatic string macro_name(int macro);
    if (macro < 2)
      return $sformatf("attribute macro %0d", macro);
    if (macro == 2)
      return "snoop queue";
    return $sformatf("bank %0d %s macro %0d", (macro - 3) / 4, is_precise(macro) ? "precise" : "coarse",
                     (macro - 3) % 4 % 2);
  endfunction

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  task automatic wait_quiesced(int limit);
    bit [31:0] data = 0;
    longint    deadline = mesh.cycle + limit;
    while (!data[3] && mesh.cycle < deadline)
      reg_read(REG_STATUS, data);
    check(data[3], "STATUS.QUIESCED never set with LINK_EN clear");
  endtask

  // Cycles from the start to the first read of BUSY at 0, one poll late
  longint test_cycles = 0;

  // One test of the macros that "select" names, then its status and result
  task automatic memory_test(bit [1:0] select, bit [26:0] expected, string what);
    bit [31:0] status;
    bit [31:0] failing;
    longint    started;
    longint    deadline;
    reg_write(REG_BIST_CTRL, {30'd0, select});
    started = mesh.cycle;
    deadline = mesh.cycle + 8000;
    do
      reg_read(REG_BIST_STATUS, status);
    while (status[0] && mesh.cycle < deadline);
    test_cycles = mesh.cycle - started;
    reg_read(REG_BIST_FAIL, failing);
    check(status == {29'd0, expected != 0, 2'b10},
          $sformatf("%s: BIST_STATUS %h, expected %h", what, status, {29'd0, expected != 0, 2'b10}));
    check(failing == {5'd0, expected}, $sformatf("%s: BIST_FAIL %h, expected %h", what, failing, {5'd0, expected}));
    $display("%s: BIST_STATUS %h, BIST_FAIL %h", what, status, failing);
  endtask

  int trials = 0;
  int caught = 0;

  // Stuck cell at one word and bit of every macro that "macros" names
  task automatic stuck_cell_test(bit [MACROS-1:0] macros, int word, int position, bit value, string where);
    int        errors_before = errors;
    bit [26:0] expected = 0;
    for (int macro = 0; macro < MACROS; macro++)
      if (macros[macro])
        expected |= expected_bits(macro);
    faulty      = macros;
    fault_word  = word;
    fault_bit   = position;
    fault_value = value;
    memory_test(2'b11, expected, $sformatf("%s word %0d bit %0d stuck at %0d", where, word, position, value));
    faulty = '0;
    trials++;
    if (errors == errors_before)
      caught++;
  endtask

  task automatic one_macro_test(int macro, int word, int position, bit value);
    stuck_cell_test(MACROS'(1) << macro, word, position, value, macro_name(macro));
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  int        seed = 1;
  bit [31:0] draw_state;

  // Seeded draw in [0, limit), independent of the simulator's generator
  function automatic int draw(int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % 32'(limit));
  endfunction

  bit [MACROS-1:0] precise_macros = '0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    draw_state = 32'h2545_F491 ^ 32'(seed);
    for (int macro = 0; macro < MACROS; macro++)
      precise_macros[macro] = is_precise(macro);
    cycles(20);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge hclk);
    wait_power(PWR_ON, 3000);

    // Quiesced, as software does it
    reg_write(REG_CTRL, 32'd0);
    wait_quiesced(2000);
    memory_test(2'b11, 27'd0, "clean macros");
    $display("FIGURE bist_test_cycles %0d", test_cycles);

    // March C- makes 10 operations on each of 256 words, and the clear of
    // the 256 sets follows, so a shorter bank test has skipped cells
    check(test_cycles >= 10 * 256 + 256, $sformatf("memory test over after %0d cycles", test_cycles));

    // Every macro at the four corners of its array, with the stuck value
    // changing from corner to corner and from one macro to the next
    for (int macro = 0; macro < MACROS; macro++) begin
      automatic int last_word = words_of(macro) - 1;
      automatic int last_bit  = bits_of(macro) - 1;
      one_macro_test(macro, 0, 0, macro[0]);
      one_macro_test(macro, last_word, last_bit, !macro[0]);
      one_macro_test(macro, 0, last_bit, !macro[0]);
      one_macro_test(macro, last_word, 0, macro[0]);
    end

    // 256x256 macros: the bits on either side of the boundary between the
    // word halves, and a drawn bit in each half, in drawn words, each cell
    // stuck at both values
    for (int macro = 3; macro < MACROS; macro++)
      if (is_precise(macro))
        for (int value = 0; value < 2; value++) begin
          int words [4];
          int positions [4];
          foreach (words[k])
            words[k] = draw(256);
          positions[0] = 127;
          positions[1] = 128;
          positions[2] = draw(128);
          positions[3] = 128 + draw(128);
          foreach (words[k])
            one_macro_test(macro, words[k], positions[k], value[0]);
        end

    // Several macros at once: every one of the 27 bits, and the eight
    // 256x256 macros in the upper half
    stuck_cell_test('1, 31, 33, 1, "every macro");
    stuck_cell_test(precise_macros, 255, 200, 0, "every precise macro");

    // A clean test of one group after a failing test of the other reports
    // nothing, because the result is that of the last test
    faulty      = MACROS'(1) << 8;
    fault_word  = 200;
    fault_bit   = 190;
    fault_value = 1;
    memory_test(2'b10, expected_bits(8), "bank 1 precise macro 1 word 200 bit 190 stuck at 1, banks alone");
    faulty = '0;
    memory_test(2'b01, 27'd0, "top macros after a failing bank test");
    faulty      = MACROS'(1) << 2;
    fault_word  = 9;
    fault_bit   = 40;
    fault_value = 0;
    memory_test(2'b01, expected_bits(2), "snoop queue word 9 bit 40 stuck at 0, top alone");
    faulty = '0;
    memory_test(2'b10, 27'd0, "bank macros after a failing top test");
    memory_test(2'b11, 27'd0, "clean macros at the end");

    check(mesh.faults == 0, $sformatf("mesh protocol: %s", mesh.first_fault));
    $display("FIGURE bist_fault_wide_trials %0d", trials);
    $display("FIGURE bist_fault_wide_found %0d", caught);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  initial begin
    #800000;
    $display("SIM FAIL watchdog at cycle %0d", mesh.cycle);
    $finish;
  end

endmodule

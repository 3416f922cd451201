// ----------------------------------------------------------------------
// own_bist_fault_tb.sv  Memory test against a stuck cell in each macro
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module own_bist_fault_tb;

  `include "own_top_env.svh"

  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h020;
  localparam bit [11:0] REG_BIST_STATUS = 12'h024;
  localparam bit [11:0] REG_BIST_FAIL   = 12'h028;

  localparam int MACROS = 27;

  // ----------------------------------------------------------------------
  // Stuck cell
  // ----------------------------------------------------------------------

  // fault_macro is the macro's bit in BIST_FAIL, or -1 for none
  int fault_macro = -1;
  int fault_word  = 0;
  int fault_bit   = 0;
  bit fault_value = 0;

  // The cell is set back at every falling edge, so a read on the next
  // rising edge finds the stuck value whatever was written before it
  always @(negedge clk) begin
    case (fault_macro)
      0:  dut.u_tracker.u_attr0.u_macro.mem[fault_word][fault_bit] = fault_value;
      1:  dut.u_tracker.u_attr1.u_macro.mem[fault_word][fault_bit] = fault_value;
      2:  dut.u_snoop.u_queue.u_macro.mem[fault_word][fault_bit] = fault_value;
      3:  dut.u_bank0.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      4:  dut.u_bank0.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      5:  dut.u_bank0.precise[2].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      6:  dut.u_bank0.precise[3].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      7:  dut.u_bank0.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      8:  dut.u_bank0.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      9:  dut.u_bank1.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      10: dut.u_bank1.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      11: dut.u_bank1.precise[2].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      12: dut.u_bank1.precise[3].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      13: dut.u_bank1.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      14: dut.u_bank1.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      15: dut.u_bank2.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      16: dut.u_bank2.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      17: dut.u_bank2.precise[2].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      18: dut.u_bank2.precise[3].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      19: dut.u_bank2.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      20: dut.u_bank2.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      21: dut.u_bank3.precise[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      22: dut.u_bank3.precise[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      23: dut.u_bank3.precise[2].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      24: dut.u_bank3.precise[3].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      25: dut.u_bank3.coarse[0].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      26: dut.u_bank3.coarse[1].u_sram.u_macro.mem[fault_word][fault_bit] = fault_value;
      default: ;
    endcase
  end

  // Words and bits of each macro kind
  function automatic int words_of(int macro);
    return macro < 2 ? 32 : macro == 2 ? 64 : 256;
  endfunction

  function automatic int bits_of(int macro);
    if (macro < 2)
      return 46;
    if (macro == 2)
      return 64;
    return (macro - 3) % 6 < 4 ? 128 : 34;
  endfunction

  function automatic string macro_name(int macro);
    if (macro < 2)
      return $sformatf("attribute macro %0d", macro);
    if (macro == 2)
      return "snoop queue";
    return $sformatf("bank %0d %s macro %0d", (macro - 3) / 6, (macro - 3) % 6 < 4 ? "precise" : "coarse", (macro - 3) % 6);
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

  // One test of the macros that "select" names, then its status and result
  task automatic memory_test(bit [1:0] select, bit [26:0] expected, string what);
    bit [31:0] status;
    bit [31:0] failing;
    longint    deadline;
    reg_write(REG_BIST_CTRL, {30'd0, select});
    deadline = mesh.cycle + 8000;
    do
      reg_read(REG_BIST_STATUS, status);
    while (status[0] && mesh.cycle < deadline);
    reg_read(REG_BIST_FAIL, failing);
    check(status[2:0] == {expected != 0, 2'b10},
          $sformatf("%s: BIST_STATUS %h, expected %h", what, status, {expected != 0, 2'b10}));
    check(failing == {5'd0, expected}, $sformatf("%s: BIST_FAIL %h, expected %h", what, failing, expected));
    $display("%s: BIST_STATUS %h, BIST_FAIL %h", what, status, failing);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  int        seed = 1;
  int        caught = 0;
  int        trials = 0;
  bit [31:0] draw_state;

  // Seeded draw in [0, limit), independent of the simulator's generator
  function automatic int draw(int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % 32'(limit));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    draw_state = 32'h2545_F491 ^ 32'(seed);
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

    // Each macro in turn, stuck at 0 and then at 1, in a word and bit drawn
    // from the seed. The first and last words are always among them.
    for (int macro = 0; macro < MACROS; macro++)
      for (int value = 0; value < 2; value++) begin
        automatic int errors_before = errors;
        fault_macro = macro;
        fault_value = value[0];
        case (macro % 3)
          0:       fault_word = 0;
          1:       fault_word = words_of(macro) - 1;
          default: fault_word = draw(words_of(macro));
        endcase
        fault_bit = draw(bits_of(macro));
        memory_test(2'b11, 27'd1 << macro,
                    $sformatf("%s word %0d bit %0d stuck at %0d", macro_name(macro), fault_word, fault_bit, value));
        trials++;
        if (errors == errors_before)
          caught++;
      end
    fault_macro = -1;

    // A clean test of one group after a failing test of the other reports
    // nothing, because the result is that of the last test
    fault_macro = 10;
    fault_word = 77;
    fault_bit = 5;
    fault_value = 1;
    memory_test(2'b10, 27'd1 << 10, "bank 1 precise macro 1 word 77 bit 5 stuck at 1, banks alone");
    fault_macro = -1;
    memory_test(2'b01, 27'd0, "top macros after a failing bank test");
    fault_macro = 2;
    fault_word = 9;
    fault_bit = 40;
    fault_value = 0;
    memory_test(2'b01, 27'd1 << 2, "snoop queue word 9 bit 40 stuck at 0, top alone");
    fault_macro = -1;
    memory_test(2'b10, 27'd0, "bank macros after a failing top test");
    memory_test(2'b11, 27'd0, "clean macros at the end");

    check(mesh.faults == 0, $sformatf("mesh protocol: %s", mesh.first_fault));
    $display("FIGURE bist_fault_trials %0d", trials);
    $display("FIGURE bist_fault_found %0d", caught);
    if (errors == 0)
      $display("SIM PASS");
    else
      $display("SIM FAIL %s", first_error);
    $finish;
  end

  initial begin
    #400000;
    $display("SIM FAIL watchdog at cycle %0d", mesh.cycle);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// sf_units_wide_tb.sv  Unit testbench for the 256x256 wrapper and BIST
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sf_units_wide_tb;

  localparam int STUCK_UNITS = 8;

  // Stuck cells: the corners of the array and both sides of the boundary
  // between the word halves
  function automatic int stuck_word(int unit);
    case (unit)
      0:       return 0;
      1:       return 255;
      2:       return 0;
      3:       return 255;
      4:       return 77;
      5:       return 78;
      6:       return 200;
      default: return 13;
    endcase
  endfunction

  function automatic int stuck_bit(int unit);
    case (unit)
      0:       return 0;
      1:       return 255;
      2:       return 255;
      3:       return 0;
      4:       return 127;
      5:       return 128;
      6:       return 129;
      default: return 254;
    endcase
  endfunction

  function automatic bit stuck_value(int unit);
    case (unit)
      1, 2, 4, 6: return 1'b1;
      default:    return 1'b0;
    endcase
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $error("watchdog: no end after %0d cycles", cycle);
    $finish;
  end

  // ------------------------------------------------------------------
  // Clean wrapper and its engine
  // ------------------------------------------------------------------

  logic         bist_en = 1'b0;
  logic         bist_start = 1'b0;
  logic         sp_ce = 1'b0;
  logic         sp_we = 1'b0;
  logic [7:0]   sp_addr = '0;
  logic [255:0] sp_wdata = '0;
  logic [255:0] rdata;

  logic         clean_busy;
  logic         clean_done;
  logic         clean_fail;
  logic         engine_ce;
  logic         engine_we;
  logic [7:0]   engine_addr;
  logic [255:0] engine_wdata;

  sf_bist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(256), .TWO_PORT(0)) u_bist (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (clean_busy), .done (clean_done), .fail (clean_fail),
    .bist_ce (engine_ce), .bist_we (engine_we), .bist_addr (engine_addr), .bist_wdata (engine_wdata),
    .bist_wr_en (), .bist_wr_addr (), .bist_wr_data (), .bist_rd_en (), .bist_rd_addr (),
    .rdata (rdata)
  );

  sf_sram_sp_256x256 u_sram (
    .clk (clk), .ce (sp_ce), .we (sp_we), .addr (sp_addr), .wdata (sp_wdata), .rdata (rdata),
    .bist_en (bist_en), .bist_ce (engine_ce), .bist_we (engine_we), .bist_addr (engine_addr),
    .bist_wdata (engine_wdata)
  );

  // Engine enables, counted at every clock edge after reset. An unknown
  // enable counts as an access, so that it fails the count as well.
  int engine_enables = 0;
  int engine_writes = 0;

  always @(posedge clk) begin
    if (rst_n && engine_ce !== 1'b0) begin
      engine_enables <= engine_enables + 1;
      if (engine_we !== 1'b0) begin
        engine_writes <= engine_writes + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Wrapper with its BIST port driven by the testbench
  // ------------------------------------------------------------------

  logic         direct_bist_en = 1'b0;
  logic         direct_ce = 1'b0;
  logic         direct_we = 1'b0;
  logic [7:0]   direct_addr = '0;
  logic [255:0] direct_wdata = '0;
  logic         direct_bist_ce = 1'b0;
  logic         direct_bist_we = 1'b0;
  logic [7:0]   direct_bist_addr = '0;
  logic [255:0] direct_bist_wdata = '0;
  logic [255:0] direct_rdata;

  sf_sram_sp_256x256 u_direct_sram (
    .clk (clk), .ce (direct_ce), .we (direct_we), .addr (direct_addr), .wdata (direct_wdata), .rdata (direct_rdata),
    .bist_en (direct_bist_en), .bist_ce (direct_bist_ce), .bist_we (direct_bist_we), .bist_addr (direct_bist_addr),
    .bist_wdata (direct_bist_wdata)
  );

  // ------------------------------------------------------------------
  // Wrappers with one stuck cell each
  // ------------------------------------------------------------------

  logic [STUCK_UNITS-1:0] stuck_busy;
  logic [STUCK_UNITS-1:0] stuck_done;
  logic [STUCK_UNITS-1:0] stuck_fail;

  for (genvar unit = 0; unit < STUCK_UNITS; unit++) begin : stuck
    localparam int WORD  = stuck_word(unit);
    localparam int BIT   = stuck_bit(unit);
    localparam bit VALUE = stuck_value(unit);

    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] wdata;
    logic [255:0] read_data;

    sf_bist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(256), .TWO_PORT(0)) u_bist (
      .clk (clk), .rst_n (rst_n), .start (bist_start),
      .busy (stuck_busy[unit]), .done (stuck_done[unit]), .fail (stuck_fail[unit]),
      .bist_ce (ce), .bist_we (we), .bist_addr (addr), .bist_wdata (wdata),
      .bist_wr_en (), .bist_wr_addr (), .bist_wr_data (), .bist_rd_en (), .bist_rd_addr (),
      .rdata (read_data)
    );

    sf_sram_sp_256x256 u_sram (
      .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (256'd0), .rdata (read_data),
      .bist_en (1'b1), .bist_ce (ce), .bist_we (we), .bist_addr (addr), .bist_wdata (wdata)
    );

    // The cell is set back at every falling edge, so a read on the next
    // rising edge finds the stuck value whatever was written before it
    always @(negedge clk) begin
      u_sram.u_macro.mem[WORD][BIT] <= VALUE;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Halves that differ, so that a swapped or repeated half shows
  function automatic logic [255:0] pattern(input logic [7:0] addr);
    logic [127:0] low;
    low = {4{24'h5a_c3_96 ^ {16'd0, addr}, addr}};
    return {~low ^ {120'd0, addr}, low};
  endfunction

  task automatic sp_write(input logic [7:0] addr, input logic [255:0] data);
    @(negedge clk);
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_addr = addr;
    sp_wdata = data;
    @(negedge clk);
    sp_ce = 1'b0;
    sp_we = 1'b0;
  endtask

  task automatic sp_read(input logic [7:0] addr, output logic [255:0] data);
    @(negedge clk);
    sp_ce = 1'b1;
    sp_we = 1'b0;
    sp_addr = addr;
    @(negedge clk);
    sp_ce = 1'b0;
    data = rdata;
  endtask

  // Writes first, then reads of every written word, so that an address
  // that lands on another word shows
  logic [7:0] test_words [6] = '{8'd0, 8'd255, 8'd77, 8'd128, 8'd127, 8'd1};

  task automatic functional_pass();
    logic [255:0] data;
    foreach (test_words[k])
      sp_write(test_words[k], pattern(test_words[k]));
    foreach (test_words[k]) begin
      sp_read(test_words[k], data);
      check(data === pattern(test_words[k]),
            $sformatf("256x256 read at %0d: %h, expected %h", test_words[k], data, pattern(test_words[k])));
    end
  endtask

  // Read data hold their value through idle cycles, because the wrapper
  // gives the macro no clock edge without an access
  task automatic hold_pass();
    logic [255:0] data;
    sp_read(8'd77, data);
    repeat (6) begin
      @(negedge clk);
      check(rdata === data, $sformatf("256x256 read data changed while idle: %h", rdata));
    end
  endtask

  // With the BIST multiplexer selected, functional writes do not reach the
  // macro
  task automatic select_pass();
    logic [255:0] data;
    @(negedge clk);
    bist_en = 1'b1;
    sp_write(8'd77, ~pattern(8'd77));
    @(negedge clk);
    bist_en = 1'b0;
    sp_read(8'd77, data);
    check(data === pattern(8'd77), $sformatf("functional write landed with the BIST selected: %h", data));
  endtask

  // March C- on all wrappers at once: ten operations a word, with done
  // three cycles after the last one
  task automatic bist_pass();
    int start_cycle;
    @(negedge clk);
    bist_en = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_cycle = cycle;
    check(clean_busy === 1'b1 && stuck_busy === '1, "BIST not busy after start");
    wait (clean_done === 1'b1 && stuck_done === '1);
    $display("BIST took %0d cycles, clean fail %b, stuck fail %b", cycle - start_cycle, clean_fail, stuck_fail);
    check(cycle - start_cycle == 10 * 256 + 3, $sformatf("BIST took %0d cycles", cycle - start_cycle));
    check(clean_fail === 1'b0, "BIST failed on a good 256x256 memory");
    for (int unit = 0; unit < STUCK_UNITS; unit++)
      check(stuck_fail[unit] === 1'b1,
            $sformatf("BIST missed the stuck cell at word %0d bit %0d stuck at %0d",
                      stuck_word(unit), stuck_bit(unit), stuck_value(unit)));
    check(clean_busy === 1'b0 && stuck_busy === '0, "BIST busy after done");
    @(negedge clk);
    bist_en = 1'b0;
  endtask

  // March C- ends with every bit of every word at zero
  task automatic zero_check();
    logic [255:0] data;
    foreach (test_words[k]) begin
      sp_read(test_words[k], data);
      check(data === '0, $sformatf("256x256 word %0d not cleared by BIST: %h", test_words[k], data));
    end
  endtask

  // With the BIST selected, the macro is enabled for the march's ten
  // operations a word and for nothing else: not while the engine is idle
  // before the start or after done, and not in its start or drain cycles
  task automatic enable_pass();
    int idle_enables;
    int start_enables;
    int start_writes;
    @(negedge clk);
    bist_en = 1'b1;
    idle_enables = 0;
    repeat (8) begin
      @(negedge clk);
      if (engine_ce !== 1'b0)
        idle_enables++;
    end
    check(idle_enables == 0, $sformatf("BIST enabled the macro in %0d of 8 cycles before the start", idle_enables));

    start_enables = engine_enables;
    start_writes = engine_writes;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait (clean_done === 1'b1);
    @(negedge clk);
    $display("BIST enabled the macro %0d times, %0d of them writes",
             engine_enables - start_enables, engine_writes - start_writes);
    check(engine_enables - start_enables == 10 * 256,
          $sformatf("BIST enabled the macro %0d times in one march, expected %0d",
                    engine_enables - start_enables, 10 * 256));
    check(engine_writes - start_writes == 5 * 256,
          $sformatf("BIST wrote the macro %0d times in one march, expected %0d",
                    engine_writes - start_writes, 5 * 256));

    idle_enables = 0;
    repeat (8) begin
      @(negedge clk);
      if (engine_ce !== 1'b0)
        idle_enables++;
    end
    check(idle_enables == 0, $sformatf("BIST enabled the macro in %0d of 8 cycles after done", idle_enables));
    bist_en = 1'b0;
  endtask

  // A read through the BIST port leaves the word as it was, whatever write
  // data the port carries. The macro returns the old word on a write too,
  // so only the second read and the functional read after it can show one.
  task automatic bist_read_pass();
    @(negedge clk);
    direct_ce = 1'b1;
    direct_we = 1'b1;
    direct_addr = 8'd77;
    direct_wdata = pattern(8'd77);
    @(negedge clk);
    direct_ce = 1'b0;
    direct_we = 1'b0;
    direct_bist_en = 1'b1;
    direct_bist_wdata = ~pattern(8'd77);
    for (int read = 0; read < 2; read++) begin
      @(negedge clk);
      direct_bist_ce = 1'b1;
      direct_bist_we = 1'b0;
      direct_bist_addr = 8'd77;
      @(negedge clk);
      direct_bist_ce = 1'b0;
      direct_bist_wdata = '0;
      check(direct_rdata === pattern(8'd77),
            $sformatf("BIST read %0d at 77: %h, expected %h", read, direct_rdata, pattern(8'd77)));
    end
    @(negedge clk);
    direct_bist_en = 1'b0;
    direct_ce = 1'b1;
    direct_addr = 8'd77;
    @(negedge clk);
    direct_ce = 1'b0;
    check(direct_rdata === pattern(8'd77),
          $sformatf("BIST reads changed word 77: %h, expected %h", direct_rdata, pattern(8'd77)));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check(clean_busy === 1'b0 && clean_done === 1'b0 && clean_fail === 1'b0, "BIST status not clear after reset");
    check(stuck_busy === '0 && stuck_done === '0 && stuck_fail === '0, "stuck BIST status not clear after reset");

    functional_pass();
    hold_pass();
    select_pass();
    bist_pass();
    zero_check();
    functional_pass();

    // A second run gives the same result
    bist_pass();

    enable_pass();
    bist_read_pass();

    if (errors == 0) begin
      $display("UNITS PASS");
    end else begin
      $display("UNITS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

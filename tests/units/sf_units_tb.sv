// ----------------------------------------------------------------------
// sf_units_tb.sv  Unit testbench for wrappers and the BIST engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Faulty copies of the macro models, each with one stuck bit
// ----------------------------------------------------------------------

module units_stuck_sp #(
  parameter ADDR_WIDTH  = 8,
  parameter DATA_WIDTH  = 34,
  parameter STUCK_ADDR  = 0,
  parameter STUCK_BIT   = 0,
  parameter STUCK_VALUE = 1'b0
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [DATA_WIDTH-1:0] wd_in,
  output logic [DATA_WIDTH-1:0] rd_out
);

  logic [DATA_WIDTH-1:0] mem [0:(1 << ADDR_WIDTH)-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (addr_in == STUCK_ADDR) begin
        rd_out[STUCK_BIT] <= STUCK_VALUE;
      end
    end
  end

endmodule

module units_stuck_tp #(
  parameter ADDR_WIDTH  = 5,
  parameter DATA_WIDTH  = 46,
  parameter STUCK_ADDR  = 0,
  parameter STUCK_BIT   = 0,
  parameter STUCK_VALUE = 1'b1
) (
  input  logic                  clk,
  input  logic                  wen_in,
  input  logic [ADDR_WIDTH-1:0] waddr_in,
  input  logic [DATA_WIDTH-1:0] wdata_in,
  input  logic                  ren_in,
  input  logic [ADDR_WIDTH-1:0] raddr_in,
  output logic [DATA_WIDTH-1:0] rdata_out
);

  logic [DATA_WIDTH-1:0] mem [0:(1 << ADDR_WIDTH)-1];

  always @(posedge clk) begin
    if (wen_in) begin
      mem[waddr_in] <= wdata_in;
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (raddr_in == STUCK_ADDR) begin
        rdata_out[STUCK_BIT] <= STUCK_VALUE;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module sf_units_tb;

  localparam int UNITS = 6;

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
  // Units under test
  // ------------------------------------------------------------------

  logic             bist_en = 1'b0;
  logic             bist_start = 1'b0;
  logic [UNITS-1:0] bist_busy;
  logic [UNITS-1:0] bist_done;
  logic [UNITS-1:0] bist_fail;

  // Functional ports, idle unless a task drives them
  logic         sp_ce = 1'b0;
  logic         sp_we = 1'b0;
  logic [7:0]   sp_addr = '0;
  logic [127:0] sp_wdata = '0;
  logic         tp_wr_en = 1'b0;
  logic         tp_rd_en = 1'b0;
  logic [5:0]   tp_wr_addr = '0;
  logic [5:0]   tp_rd_addr = '0;
  logic [63:0]  tp_wr_data = '0;

  logic [127:0] rdata_128;
  logic [33:0]  rdata_34;
  logic [45:0]  rdata_46;
  logic [63:0]  rdata_64;
  logic [33:0]  rdata_stuck_sp;
  logic [45:0]  rdata_stuck_tp;

  // 256x128
  logic         m0_ce;
  logic         m0_we;
  logic [7:0]   m0_addr;
  logic [127:0] m0_wdata;

  sf_bist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(128), .TWO_PORT(0)) u_bist_128 (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[0]), .done (bist_done[0]), .fail (bist_fail[0]),
    .bist_ce (m0_ce), .bist_we (m0_we), .bist_addr (m0_addr), .bist_wdata (m0_wdata),
    .bist_wr_en (), .bist_wr_addr (), .bist_wr_data (), .bist_rd_en (), .bist_rd_addr (),
    .rdata (rdata_128)
  );

  sf_sram_sp_256x128 u_sram_128 (
    .clk (clk), .ce (sp_ce), .we (sp_we), .addr (sp_addr), .wdata (sp_wdata), .rdata (rdata_128),
    .bist_en (bist_en), .bist_ce (m0_ce), .bist_we (m0_we), .bist_addr (m0_addr), .bist_wdata (m0_wdata)
  );

  // 256x34
  logic         m1_ce;
  logic         m1_we;
  logic [7:0]   m1_addr;
  logic [33:0]  m1_wdata;

  sf_bist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(34), .TWO_PORT(0)) u_bist_34 (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[1]), .done (bist_done[1]), .fail (bist_fail[1]),
    .bist_ce (m1_ce), .bist_we (m1_we), .bist_addr (m1_addr), .bist_wdata (m1_wdata),
    .bist_wr_en (), .bist_wr_addr (), .bist_wr_data (), .bist_rd_en (), .bist_rd_addr (),
    .rdata (rdata_34)
  );

  sf_sram_sp_256x34 u_sram_34 (
    .clk (clk), .ce (sp_ce), .we (sp_we), .addr (sp_addr), .wdata (sp_wdata[33:0]), .rdata (rdata_34),
    .bist_en (bist_en), .bist_ce (m1_ce), .bist_we (m1_we), .bist_addr (m1_addr), .bist_wdata (m1_wdata)
  );

  // 32x46
  logic         m2_wr_en;
  logic [4:0]   m2_wr_addr;
  logic [45:0]  m2_wr_data;
  logic         m2_rd_en;
  logic [4:0]   m2_rd_addr;

  sf_bist_march #(.ADDR_WIDTH(5), .DATA_WIDTH(46), .TWO_PORT(1)) u_bist_46 (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[2]), .done (bist_done[2]), .fail (bist_fail[2]),
    .bist_ce (), .bist_we (), .bist_addr (), .bist_wdata (),
    .bist_wr_en (m2_wr_en), .bist_wr_addr (m2_wr_addr), .bist_wr_data (m2_wr_data),
    .bist_rd_en (m2_rd_en), .bist_rd_addr (m2_rd_addr),
    .rdata (rdata_46)
  );

  sf_sram_tp_32x46 u_sram_46 (
    .clk (clk),
    .wr_en (tp_wr_en), .wr_addr (tp_wr_addr[4:0]), .wr_data (tp_wr_data[45:0]),
    .rd_en (tp_rd_en), .rd_addr (tp_rd_addr[4:0]), .rd_data (rdata_46),
    .bist_en (bist_en),
    .bist_wr_en (m2_wr_en), .bist_wr_addr (m2_wr_addr), .bist_wr_data (m2_wr_data),
    .bist_rd_en (m2_rd_en), .bist_rd_addr (m2_rd_addr)
  );

  // 64x64
  logic         m3_wr_en;
  logic [5:0]   m3_wr_addr;
  logic [63:0]  m3_wr_data;
  logic         m3_rd_en;
  logic [5:0]   m3_rd_addr;

  sf_bist_march #(.ADDR_WIDTH(6), .DATA_WIDTH(64), .TWO_PORT(1)) u_bist_64 (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[3]), .done (bist_done[3]), .fail (bist_fail[3]),
    .bist_ce (), .bist_we (), .bist_addr (), .bist_wdata (),
    .bist_wr_en (m3_wr_en), .bist_wr_addr (m3_wr_addr), .bist_wr_data (m3_wr_data),
    .bist_rd_en (m3_rd_en), .bist_rd_addr (m3_rd_addr),
    .rdata (rdata_64)
  );

  sf_sram_tp_64x64 u_sram_64 (
    .clk (clk),
    .wr_en (tp_wr_en), .wr_addr (tp_wr_addr), .wr_data (tp_wr_data),
    .rd_en (tp_rd_en), .rd_addr (tp_rd_addr), .rd_data (rdata_64),
    .bist_en (bist_en),
    .bist_wr_en (m3_wr_en), .bist_wr_addr (m3_wr_addr), .bist_wr_data (m3_wr_data),
    .bist_rd_en (m3_rd_en), .bist_rd_addr (m3_rd_addr)
  );

  // Stuck-at-0 bit in a single-port copy
  logic         m4_ce;
  logic         m4_we;
  logic [7:0]   m4_addr;
  logic [33:0]  m4_wdata;

  sf_bist_march #(.ADDR_WIDTH(8), .DATA_WIDTH(34), .TWO_PORT(0)) u_bist_stuck_sp (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[4]), .done (bist_done[4]), .fail (bist_fail[4]),
    .bist_ce (m4_ce), .bist_we (m4_we), .bist_addr (m4_addr), .bist_wdata (m4_wdata),
    .bist_wr_en (), .bist_wr_addr (), .bist_wr_data (), .bist_rd_en (), .bist_rd_addr (),
    .rdata (rdata_stuck_sp)
  );

  units_stuck_sp #(.ADDR_WIDTH(8), .DATA_WIDTH(34), .STUCK_ADDR(8'd201), .STUCK_BIT(17), .STUCK_VALUE(1'b0)) u_stuck_sp (
    .clk (clk), .ce_in (m4_ce), .we_in (m4_we), .addr_in (m4_addr), .wd_in (m4_wdata), .rd_out (rdata_stuck_sp)
  );

  // Stuck-at-1 bit in a two-port copy
  logic         m5_wr_en;
  logic [4:0]   m5_wr_addr;
  logic [45:0]  m5_wr_data;
  logic         m5_rd_en;
  logic [4:0]   m5_rd_addr;

  sf_bist_march #(.ADDR_WIDTH(5), .DATA_WIDTH(46), .TWO_PORT(1)) u_bist_stuck_tp (
    .clk (clk), .rst_n (rst_n), .start (bist_start),
    .busy (bist_busy[5]), .done (bist_done[5]), .fail (bist_fail[5]),
    .bist_ce (), .bist_we (), .bist_addr (), .bist_wdata (),
    .bist_wr_en (m5_wr_en), .bist_wr_addr (m5_wr_addr), .bist_wr_data (m5_wr_data),
    .bist_rd_en (m5_rd_en), .bist_rd_addr (m5_rd_addr),
    .rdata (rdata_stuck_tp)
  );

  units_stuck_tp #(.ADDR_WIDTH(5), .DATA_WIDTH(46), .STUCK_ADDR(5'd30), .STUCK_BIT(45), .STUCK_VALUE(1'b1)) u_stuck_tp (
    .clk (clk), .wen_in (m5_wr_en), .waddr_in (m5_wr_addr), .wdata_in (m5_wr_data),
    .ren_in (m5_rd_en), .raddr_in (m5_rd_addr), .rdata_out (rdata_stuck_tp)
  );

  // Clock gate and synchronizer
  logic       gate_enable = 1'b0;
  logic       gate_test = 1'b0;
  logic       gated_clk;
  logic [7:0] count_q = '0;
  logic [7:0] gated_capture_q = '0;
  logic [7:0] plain_capture_q = '0;
  int         gated_edges = 0;

  sf_clock_gate u_gate (
    .clk_in (clk), .enable (gate_enable), .test_enable (gate_test), .clk_out (gated_clk)
  );

  always @(posedge clk) begin
    count_q <= count_q + 8'd1;
    plain_capture_q <= count_q;
  end

  always @(posedge gated_clk) begin
    gated_capture_q <= count_q;
    gated_edges <= gated_edges + 1;
  end

  logic       sync_d = 1'b0;
  logic       sync_q;
  logic [1:0] sync_history = '0;

  sf_sync u_sync (.clk (clk), .d (sync_d), .q (sync_q));

  always @(posedge clk) begin
    sync_history <= {sync_history[0], sync_d};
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

  // Single-port write then read through the functional ports of both SP wrappers
  task automatic sp_access(input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_addr = addr;
    sp_wdata = data;
    @(negedge clk);
    sp_we = 1'b0;
    @(negedge clk);
    sp_ce = 1'b0;
    check(rdata_128 === data, $sformatf("256x128 read at %0d: %h", addr, rdata_128));
    check(rdata_34 === data[33:0], $sformatf("256x34 read at %0d: %h", addr, rdata_34));
  endtask

  // Two-port write, then a read in the next cycle
  task automatic tp_access(input logic [5:0] addr, input logic [63:0] data);
    @(negedge clk);
    tp_wr_en = 1'b1;
    tp_wr_addr = addr;
    tp_wr_data = data;
    @(negedge clk);
    tp_wr_en = 1'b0;
    tp_rd_en = 1'b1;
    tp_rd_addr = addr;
    @(negedge clk);
    tp_rd_en = 1'b0;
    check(rdata_64 === data, $sformatf("64x64 read at %0d: %h", addr, rdata_64));
    check(rdata_46 === data[45:0], $sformatf("32x46 read at %0d: %h", addr[4:0], rdata_46));
  endtask

  // Every functional access
  task automatic functional_pass();
    sp_access(8'd0, {4{32'hdead_beef}});
    sp_access(8'd255, {4{32'h0123_4567}});
    sp_access(8'd77, {4{32'h5a5a_a5a5}});
    tp_access(6'd0, 64'hfeed_face_cafe_f00d);
    tp_access(6'd31, 64'h0f0f_0f0f_f0f0_f0f0);
    tp_access(6'd63, 64'h1234_5678_9abc_def0);
  endtask

  // BIST of all six memories at once. March C- takes ten operations a word,
  // and done rises three cycles after the last one.
  task automatic bist_pass(input bit poke);
    int start_cycle;
    @(negedge clk);
    bist_en = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_cycle = cycle;
    check(bist_busy === '1, $sformatf("BIST busy after start: %b", bist_busy));
    if (poke) begin
      repeat (100) @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
    end
    wait (bist_done === '1);
    $display("BIST took %0d cycles, fail %b", cycle - start_cycle, bist_fail);
    check(cycle - start_cycle == 10 * 256 + 3, $sformatf("BIST took %0d cycles", cycle - start_cycle));
    check(bist_fail[3:0] === 4'b0000, $sformatf("BIST failed on a good memory: %b", bist_fail));
    check(bist_fail[5:4] === 2'b11, $sformatf("BIST missed a stuck bit: %b", bist_fail));
    check(bist_busy === '0, $sformatf("BIST busy after done: %b", bist_busy));
    @(negedge clk);
    bist_en = 1'b0;
  endtask

  // March C- ends with every word at zero
  task automatic zero_check();
    @(negedge clk);
    sp_ce = 1'b1;
    sp_addr = 8'd77;
    tp_rd_en = 1'b1;
    tp_rd_addr = 6'd31;
    @(negedge clk);
    sp_ce = 1'b0;
    tp_rd_en = 1'b0;
    check(rdata_128 === '0, $sformatf("256x128 not cleared by BIST: %h", rdata_128));
    check(rdata_34 === '0, $sformatf("256x34 not cleared by BIST: %h", rdata_34));
    check(rdata_46 === '0, $sformatf("32x46 not cleared by BIST: %h", rdata_46));
    check(rdata_64 === '0, $sformatf("64x64 not cleared by BIST: %h", rdata_64));
  endtask

  // Clock gate: edges pass only while enabled, and gated flops see the same data as plain ones
  task automatic gate_pass();
    int start_edges;
    @(negedge clk);
    start_edges = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == start_edges, "gated clock ran while disabled");
    gate_enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == start_edges + 5, $sformatf("gated clock gave %0d edges for 5", gated_edges - start_edges));
    check(gated_capture_q === plain_capture_q, "gated flop sampled another value than a plain one");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == start_edges + 8, "test enable did not open the gate");
    gate_test = 1'b0;
    repeat (2) @(negedge clk);
    check(gated_edges == start_edges + 8, "gate stayed open");
  endtask

  // Synchronizer: q follows d two edges later
  task automatic sync_pass();
    for (int step = 0; step < 12; step++) begin
      @(negedge clk);
      sync_d = step[0] ^ step[2];
      check(sync_q === sync_history[1], $sformatf("synchronizer output %b, expected %b", sync_q, sync_history[1]));
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check(bist_busy === '0 && bist_done === '0 && bist_fail === '0, "BIST status not clear after reset");

    functional_pass();
    bist_pass(1'b0);
    zero_check();
    functional_pass();

    // A second run, with a start while busy that must be ignored
    bist_pass(1'b1);

    gate_pass();
    sync_pass();

    if (errors == 0) begin
      $display("UNITS PASS");
    end else begin
      $display("UNITS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

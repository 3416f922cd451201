// ----------------------------------------------------------------------
// iapetus_sf_tb.sv  Self-checking testbench of the snoop filter
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module iapetus_sf_tb;

  import sf_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real  period_ns = 1.176;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  // hclk starts at an odd fraction of a clk period, so the two drift apart
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.7371;
    forever #1.25 hclk = ~hclk;
  end

  // ----------------------------------------------------------------------
  // Design and bench agents
  // ----------------------------------------------------------------------

  logic        req_valid;
  logic [95:0] req_data;
  logic [1:0]  req_credit;
  logic        req_link_active;
  logic        snp_valid;
  logic [63:0] snp_data;
  logic        snp_credit;
  logic        cmp_valid;
  logic [47:0] cmp_data;
  logic        cmp_credit;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        pwr_sf_en;
  logic        pwr_good;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [10:0] scan_in = 0;
  logic [10:0] scan_out;

  iapetus_sf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .req_link_active (req_link_active),
    .snp_valid       (snp_valid),
    .snp_data        (snp_data),
    .snp_credit      (snp_credit),
    .cmp_valid       (cmp_valid),
    .cmp_data        (cmp_data),
    .cmp_credit      (cmp_credit),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .pwr_sf_en       (pwr_sf_en),
    .pwr_good        (pwr_good),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  sf_mesh_stop mesh (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .req_link_active (req_link_active),
    .snp_valid       (snp_valid),
    .snp_data        (snp_data),
    .snp_credit      (snp_credit),
    .cmp_valid       (cmp_valid),
    .cmp_data        (cmp_data),
    .cmp_credit      (cmp_credit)
  );

  sf_ahb_master ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  sf_regulator regulator (
    .pwr_sf_en (pwr_sf_en),
    .pwr_good  (pwr_good)
  );

  sf_random     random;
  sf_agents     agents;
  sf_scoreboard board;
  string        test = "workload";
  int           seed = 1;
  longint       watchdog_cycles = 200000;
  bit           finished = 0;
  int           next_region = 'h100;
  bit           traffic_on = 0;
  bit           lookups_exact = 1;

  `include "sf_tb_support.svh"
  `include "sf_tb_runs.svh"
  `include "sf_tb_cases.svh"

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  // Each run has an initial block of its own, so that the simulator
  // compiles it as a separate function of moderate size
  bit ready = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    agents = new(random);
    board = new(agents);
    mesh.board = board;
    $display("run %s seed %0d, clk %0.3f ns, hclk 2.500 ns", test, seed, period_ns);
    if (!(test inside {"workload", "latency", "reset_clk", "reset_hclk", "banks_off", "pwr_lost",
                       "ahb", "bist", "hazards", "credits", "random", "model_cases"})) begin
      board.error($sformatf("unknown run %s", test));
      finish();
    end
    ready = 1;
  end

  initial begin
    wait (ready);
    if (test == "workload") begin
      run_workload();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "latency") begin
      run_latency();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "reset_clk") begin
      run_reset_clk();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "reset_hclk") begin
      run_reset_hclk();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "banks_off") begin
      run_banks_off();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "pwr_lost") begin
      run_pwr_lost();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "ahb") begin
      run_ahb();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "bist") begin
      run_bist();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "hazards") begin
      run_hazards();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "credits") begin
      run_credits();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "random") begin
      run_random();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test == "model_cases") begin
      run_model_cases();
      finish();
    end
  end

  // Stop at the first fault, and on a hang
  always @(posedge clk) begin
    if (!finished && board != null)
      if (board.errors != 0) begin
        finished = 1;
        $display("BENCH FAIL %s", board.first_error);
        $finish;
      end
    if (!finished && mesh.cycle > watchdog_cycles) begin
      finished = 1;
      $display("ERROR watchdog: run %s did not finish in %0d cycles", test, watchdog_cycles);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

endmodule

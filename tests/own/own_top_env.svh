// ----------------------------------------------------------------------
// own_top_env.svh  Shared clocks, design and agents of the top benches
// ----------------------------------------------------------------------

  localparam bit [2:0] RD_SHARED = 3'd0;
  localparam bit [2:0] RD_UNIQUE = 3'd1;
  localparam bit [2:0] EVICT     = 3'd2;
  localparam bit [2:0] IO_READ   = 3'd3;
  localparam bit [2:0] IO_WRITE  = 3'd4;

  localparam bit [2:0] COMP_SHARED = 3'd0;
  localparam bit [2:0] COMP_UNIQUE = 3'd1;
  localparam bit [2:0] COMP_ACK    = 3'd2;

  localparam bit [11:0] REG_PWR_CMD      = 12'h00C;
  localparam bit [11:0] REG_PWR_STATUS   = 12'h010;
  localparam bit [11:0] REG_PWR_OFF_TIME = 12'h014;
  localparam bit [11:0] REG_ERR_STATUS   = 12'h018;

  localparam bit [2:0] PWR_ON        = 3'd0;
  localparam bit [2:0] PWR_OFF       = 3'd3;
  localparam bit [2:0] PWR_WAKE_WAIT = 3'd4;
  localparam bit [2:0] PWR_FAILED    = 3'd6;

  // ----------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------

  real  period_ns = 1.176;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.7371;
    forever #1.25 hclk = ~hclk;
  end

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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (11'd0),
    .scan_out        (scan_out)
  );

  own_mesh mesh (
    .clk             (clk),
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

  own_regulator regulator (
    .pwr_sf_en (pwr_sf_en),
    .pwr_good  (pwr_good)
  );

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", mesh.cycle, text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit fault;
    ahb.read(addr, data, fault);
    check(!fault, $sformatf("register %h read got an error response", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit fault;
    ahb.write(addr, data, fault);
    check(!fault, $sformatf("register %h write of %h got an error response", addr, data));
  endtask

  // Polled through error responses, which come while the clk domain is
  // still in reset
  task automatic wait_power(bit [2:0] wanted, int limit);
    bit [31:0] data = 32'h7;
    bit        fault = 1;
    longint    deadline = mesh.cycle + limit;
    while ((fault || data[2:0] != wanted) && mesh.cycle < deadline)
      ahb.read(REG_PWR_STATUS, data, fault);
    check(!fault && data[2:0] == wanted, $sformatf("power state %0d not reached, still %0d", wanted, data[2:0]));
  endtask

  int next_txn = 1;

  function automatic bit [11:0] request(bit [2:0] opcode, int agent, bit [43:0] addr);
    bit [11:0] txn = 12'(next_txn);
    next_txn++;
    mesh.send(opcode, 5'(agent), txn, addr);
    return txn;
  endfunction

  task automatic wait_done(bit [11:0] txn, bit [2:0] wanted, int limit, string what);
    bit [2:0] kind;
    longint   deadline = mesh.cycle + limit;
    while (!mesh.completed(txn, kind) && mesh.cycle < deadline)
      @(posedge clk);
    if (!mesh.completed(txn, kind))
      fail($sformatf("%s: no completion after %0d cycles", what, limit));
    else
      check(kind == wanted, $sformatf("%s: completion kind %0d, expected %0d", what, kind, wanted));
  endtask

  // Line l of region r in set s of bank b
  function automatic bit [43:0] line(int region, int set, int bank, int l);
    return {24'(region), 8'(set), 2'(bank), 4'(l), 6'd0};
  endfunction

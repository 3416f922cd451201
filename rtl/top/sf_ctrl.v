// ----------------------------------------------------------------------
// sf_ctrl.v  Registers, power sequencer and memory test control
// ----------------------------------------------------------------------

module sf_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  // AHB-Lite
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  // Regulator and test
  input  wire        pwr_good,
  input  wire        test_mode,
  output wire        pwr_sf_en,

  // Filter state
  input  wire        trk_empty,
  input  wire        banks_idle,
  input  wire        link_active,
  input  wire        caching_accepted,
  input  wire        caching_waiting,
  input  wire        proto_err,
  input  wire [9:0]  proto_err_info,
  input  wire        lookup_pulse,
  input  wire        merge_pulse,
  input  wire        evict_pulse,

  // Filter control
  output wire        core_rst_n,
  output wire        link_en,
  output wire        issue_stop,
  output wire        banks_off_path,
  output wire        fail_hold,

  // Bank power, reset and clocks
  output wire        iso_on,
  output wire        bank_rst_n,
  output wire        bank_clk_allow,
  output wire        bank_clk_force,

  // Memory test
  output wire        bank_bist_start,
  input  wire [3:0]  bank_bist_busy,
  input  wire [23:0] bank_bist_fail,
  output wire        top_bist_en,
  output wire        attr0_bist_wr_en,
  output wire [4:0]  attr0_bist_wr_addr,
  output wire [45:0] attr0_bist_wr_data,
  output wire        attr0_bist_rd_en,
  output wire [4:0]  attr0_bist_rd_addr,
  input  wire [45:0] attr0_rd_data,
  output wire        attr1_bist_wr_en,
  output wire [4:0]  attr1_bist_wr_addr,
  output wire [45:0] attr1_bist_wr_data,
  output wire        attr1_bist_rd_en,
  output wire [4:0]  attr1_bist_rd_addr,
  input  wire [45:0] attr1_rd_data,
  output wire        sq_bist_wr_en,
  output wire [5:0]  sq_bist_wr_addr,
  output wire [63:0] sq_bist_wr_data,
  output wire        sq_bist_rd_en,
  output wire [5:0]  sq_bist_rd_addr,
  input  wire [63:0] sq_rd_data
);

  wire        bus_rst_n;
  wire        pwr_good_sync;
  wire        sequencer_pwr_sf_en;

  wire        access_req;
  wire [3:0]  access_index;
  wire        access_write;
  wire [15:0] access_wdata;
  wire        access_ack;
  wire        core_ready;
  wire [31:0] access_rdata;
  wire        access_error;

  wire [2:0]  power_state;
  wire        armed;
  wire        power_lost;
  wire        power_abort;
  wire [15:0] off_time;
  wire        cmd_arm;
  wire        cmd_off;
  wire        cmd_wake;
  wire        cmd_test_top;
  wire        cmd_test_banks;
  wire        test_start;
  wire        test_busy;
  wire        bank_test_busy;
  wire        test_done;
  wire [26:0] test_fail;

  // Reset and rail synchronizers
  sf_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sf_sync u_sync_hresetn (
    .clk (hclk),
    .d   (hresetn),
    .q   (bus_rst_n)
  );

  sf_sync u_sync_pwr_good (
    .clk (clk),
    .d   (pwr_good),
    .q   (pwr_good_sync)
  );

  // AHB-Lite slave
  sf_ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .access_req    (access_req),
    .access_index  (access_index),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .core_ready    (core_ready),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  // Registers
  sf_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_req       (access_req),
    .access_index     (access_index),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .core_ready       (core_ready),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .link_active      (link_active),
    .trk_empty        (trk_empty),
    .banks_idle       (banks_idle),
    .proto_err        (proto_err),
    .proto_err_info   (proto_err_info),
    .lookup_pulse     (lookup_pulse),
    .merge_pulse      (merge_pulse),
    .evict_pulse      (evict_pulse),
    .pwr_good         (pwr_good_sync),
    .power_state      (power_state),
    .armed            (armed),
    .power_lost       (power_lost),
    .power_abort      (power_abort),
    .link_en          (link_en),
    .off_time         (off_time),
    .cmd_arm          (cmd_arm),
    .cmd_off          (cmd_off),
    .cmd_wake         (cmd_wake),
    .test_busy        (test_busy),
    .test_done        (test_done),
    .test_fail        (test_fail),
    .cmd_test_top     (cmd_test_top),
    .cmd_test_banks   (cmd_test_banks)
  );

  // Power sequencer
  assign test_start = cmd_test_top | cmd_test_banks;

  sf_pwr_seq u_pwr_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reset_port_n     (rst_n),
    .pwr_good         (pwr_good_sync),
    .cmd_arm          (cmd_arm),
    .cmd_off          (cmd_off),
    .cmd_wake         (cmd_wake),
    .caching_accepted (caching_accepted),
    .caching_waiting  (caching_waiting),
    .banks_idle       (banks_idle),
    .off_time         (off_time),
    .test_start       (test_start),
    .test_busy        (test_busy),
    .bank_test_busy   (bank_test_busy),
    .state            (power_state),
    .armed            (armed),
    .power_lost       (power_lost),
    .power_abort      (power_abort),
    .pwr_sf_en        (sequencer_pwr_sf_en),
    .iso_on           (iso_on),
    .bank_rst_n       (bank_rst_n),
    .bank_clk_allow   (bank_clk_allow),
    .bank_clk_force   (bank_clk_force),
    .issue_stop       (issue_stop),
    .banks_off_path   (banks_off_path),
    .fail_hold        (fail_hold)
  );

  // Test mode keeps the rail up while the sequencer registers shift
  assign pwr_sf_en = sequencer_pwr_sf_en | test_mode;

  // Memory test
  sf_bist_ctrl u_bist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start_top          (cmd_test_top),
    .start_banks        (cmd_test_banks),
    .test_busy          (test_busy),
    .bank_test_busy     (bank_test_busy),
    .test_done          (test_done),
    .test_fail          (test_fail),
    .bank_bist_start    (bank_bist_start),
    .bank_bist_busy     (bank_bist_busy),
    .bank_bist_fail     (bank_bist_fail),
    .top_bist_en        (top_bist_en),
    .attr0_bist_wr_en   (attr0_bist_wr_en),
    .attr0_bist_wr_addr (attr0_bist_wr_addr),
    .attr0_bist_wr_data (attr0_bist_wr_data),
    .attr0_bist_rd_en   (attr0_bist_rd_en),
    .attr0_bist_rd_addr (attr0_bist_rd_addr),
    .attr0_rd_data      (attr0_rd_data),
    .attr1_bist_wr_en   (attr1_bist_wr_en),
    .attr1_bist_wr_addr (attr1_bist_wr_addr),
    .attr1_bist_wr_data (attr1_bist_wr_data),
    .attr1_bist_rd_en   (attr1_bist_rd_en),
    .attr1_bist_rd_addr (attr1_bist_rd_addr),
    .attr1_rd_data      (attr1_rd_data),
    .sq_bist_wr_en      (sq_bist_wr_en),
    .sq_bist_wr_addr    (sq_bist_wr_addr),
    .sq_bist_wr_data    (sq_bist_wr_data),
    .sq_bist_rd_en      (sq_bist_rd_en),
    .sq_bist_rd_addr    (sq_bist_rd_addr),
    .sq_rd_data         (sq_rd_data)
  );

endmodule

// ----------------------------------------------------------------------
// iapetus_sf.v  Snoop filter of one home node, top level
// ----------------------------------------------------------------------

module iapetus_sf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  // Mesh channels
  input  wire        req_valid,
  input  wire [95:0] req_data,
  output wire [1:0]  req_credit,
  output wire        req_link_active,
  output wire        snp_valid,
  output wire [63:0] snp_data,
  input  wire        snp_credit,
  output wire        cmp_valid,
  output wire [47:0] cmp_data,
  input  wire        cmp_credit,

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

  // Regulator
  output wire        pwr_sf_en,
  input  wire        pwr_good,

  // Test
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [10:0] scan_in,
  output wire [10:0] scan_out
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  // Control block
  wire        core_rst_n;
  wire        link_en;
  wire        issue_stop;
  wire        banks_off_path;
  wire        fail_hold;
  wire        iso_on;
  wire        bank_rst_n;
  wire        bank_clk_allow;
  wire        bank_clk_force;
  wire        bank_bist_start;
  wire        top_bist_en;
  wire        attr0_bist_wr_en;
  wire [4:0]  attr0_bist_wr_addr;
  wire [45:0] attr0_bist_wr_data;
  wire        attr0_bist_rd_en;
  wire [4:0]  attr0_bist_rd_addr;
  wire        attr1_bist_wr_en;
  wire [4:0]  attr1_bist_wr_addr;
  wire [45:0] attr1_bist_wr_data;
  wire        attr1_bist_rd_en;
  wire [4:0]  attr1_bist_rd_addr;
  wire        sq_bist_wr_en;
  wire [5:0]  sq_bist_wr_addr;
  wire [63:0] sq_bist_wr_data;
  wire        sq_bist_rd_en;
  wire [5:0]  sq_bist_rd_addr;
  wire [45:0] attr0_rd_data;
  wire [45:0] attr1_rd_data;
  wire [63:0] sq_rd_data;
  wire        trk_empty;
  wire        caching_accepted;
  wire        caching_waiting;
  wire        proto_err;
  wire [9:0]  proto_err_info;
  wire        lookup_pulse;
  wire        merge_pulse;
  wire        evict_pulse;
  wire        banks_idle;

  // Ingress
  wire        alloc_valid;
  wire [2:0]  msg_opcode;
  wire [4:0]  msg_agent;
  wire [11:0] msg_txn;
  wire [6:0]  msg_node;
  wire [17:0] msg_user;
  wire [43:0] msg_addr;
  wire        resp_valid;
  wire [4:0]  resp_entry;
  wire [31:0] resp_waiting;

  // Tracker
  wire [31:0]      alloc_onehot;
  wire [31:0]      entry_valid;
  wire [31:0]      wait_ready;
  wire [31:0]      cmp_ready;
  wire [32*46-1:0] entry_fields;
  wire             entries_empty;
  wire             s7_hold;
  wire             head_hold;

  // Steering
  wire [31:0]      issue_onehot;
  wire [31:0]      busy_tail;
  wire [3:0]       acc_valid;
  wire [4*3-1:0]   acc_op;
  wire [4*5-1:0]   acc_agent;
  wire [4*24-1:0]  acc_tag;
  wire [4*8-1:0]   acc_set;
  wire [4*4-1:0]   acc_line;
  wire             s6_valid;
  wire [4:0]       s6_entry;
  wire [1:0]       s6_bank;
  wire [9:0]       s6_setbank;
  wire [3:0]       bank_active;

  // Results
  wire             result_valid;
  wire             result_pending;
  wire             result_evict;
  wire [4:0]       result_entry;
  wire [9:0]       result_setbank;
  wire             result_kind;
  wire [31:0]      result_agents;
  wire [7:0]       result_groups;
  wire             result_region;
  wire [23:0]      result_evict_tag;
  wire [7:0]       result_evict_groups;
  wire             result_snoops;
  wire [3:0]       init_busy;
  wire [3:0]       bank_bist_busy;
  wire [23:0]      bank_bist_fail;

  // Snoop and completion
  wire [4:0]       head_entry;
  wire             done_valid;
  wire [4:0]       done_entry;
  wire [3:0]       queue_count;
  wire             late_read_valid;
  wire [4:0]       late_read_entry;
  wire             defer_valid;
  wire             free_valid;
  wire [4:0]       free_entry;
  wire             slot_request;

  // Bank outputs before and after the clamps
  wire [4*86-1:0]  bank_out;
  wire [4*86-1:0]  bank_clamped;
  wire [4*76-1:0]  bank_result;
  wire [4*8-1:0]   bank_status;
  wire [3:0]       bank_clk;

  // ------------------------------------------------------------------
  // Control block
  // ------------------------------------------------------------------

  sf_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .pwr_good           (pwr_good),
    .test_mode          (test_mode),
    .pwr_sf_en          (pwr_sf_en),
    .trk_empty          (trk_empty),
    .banks_idle         (banks_idle),
    .link_active        (req_link_active),
    .caching_accepted   (caching_accepted),
    .caching_waiting    (caching_waiting),
    .proto_err          (proto_err),
    .proto_err_info     (proto_err_info),
    .lookup_pulse       (lookup_pulse),
    .merge_pulse        (merge_pulse),
    .evict_pulse        (evict_pulse),
    .core_rst_n         (core_rst_n),
    .link_en            (link_en),
    .issue_stop         (issue_stop),
    .banks_off_path     (banks_off_path),
    .fail_hold          (fail_hold),
    .iso_on             (iso_on),
    .bank_rst_n         (bank_rst_n),
    .bank_clk_allow     (bank_clk_allow),
    .bank_clk_force     (bank_clk_force),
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

  // ------------------------------------------------------------------
  // Request path
  // ------------------------------------------------------------------

  sf_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .req_link_active  (req_link_active),
    .link_en          (link_en),
    .entries_empty    (entries_empty),
    .entry_freed      (free_valid),
    .resp_waiting     (resp_waiting),
    .alloc_valid      (alloc_valid),
    .msg_opcode       (msg_opcode),
    .msg_agent        (msg_agent),
    .msg_txn          (msg_txn),
    .msg_node         (msg_node),
    .msg_user         (msg_user),
    .msg_addr         (msg_addr),
    .resp_valid       (resp_valid),
    .resp_entry       (resp_entry),
    .trk_empty        (trk_empty),
    .caching_accepted (caching_accepted),
    .proto_err        (proto_err),
    .proto_err_info   (proto_err_info)
  );

  sf_tracker u_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reset_port_n       (rst_n),
    .test_mode          (test_mode),
    .alloc_valid        (alloc_valid),
    .msg_opcode         (msg_opcode),
    .msg_agent          (msg_agent),
    .msg_txn            (msg_txn),
    .msg_node           (msg_node),
    .msg_user           (msg_user),
    .msg_addr           (msg_addr),
    .alloc_onehot       (alloc_onehot),
    .issue_onehot       (issue_onehot),
    .busy_tail          (busy_tail),
    .s6_valid           (s6_valid),
    .s6_entry           (s6_entry),
    .result_valid       (result_valid),
    .result_entry       (result_entry),
    .result_region      (result_region),
    .result_evict_tag   (result_evict_tag),
    .result_setbank     (result_setbank),
    .done_valid         (done_valid),
    .done_entry         (done_entry),
    .defer_valid        (defer_valid),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .late_read_valid    (late_read_valid),
    .late_read_entry    (late_read_entry),
    .head_entry         (head_entry),
    .s7_hold            (s7_hold),
    .head_hold          (head_hold),
    .banks_off_path     (banks_off_path),
    .entry_valid        (entry_valid),
    .wait_ready         (wait_ready),
    .cmp_ready          (cmp_ready),
    .entry_fields       (entry_fields),
    .entries_empty      (entries_empty),
    .caching_waiting    (caching_waiting),
    .attr0_rd_data      (attr0_rd_data),
    .attr1_rd_data      (attr1_rd_data),
    .top_bist_en        (top_bist_en),
    .attr0_bist_wr_en   (attr0_bist_wr_en),
    .attr0_bist_wr_addr (attr0_bist_wr_addr),
    .attr0_bist_wr_data (attr0_bist_wr_data),
    .attr0_bist_rd_en   (attr0_bist_rd_en),
    .attr0_bist_rd_addr (attr0_bist_rd_addr),
    .attr1_bist_wr_en   (attr1_bist_wr_en),
    .attr1_bist_wr_addr (attr1_bist_wr_addr),
    .attr1_bist_wr_data (attr1_bist_wr_data),
    .attr1_bist_rd_en   (attr1_bist_rd_en),
    .attr1_bist_rd_addr (attr1_bist_rd_addr)
  );

  sf_steer u_steer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reset_port_n   (rst_n),
    .test_mode      (test_mode),
    .entry_fields   (entry_fields),
    .entry_valid    (entry_valid),
    .wait_ready     (wait_ready),
    .alloc_onehot   (alloc_onehot),
    .alloc_setbank  (msg_addr[19:10]),
    .issue_onehot   (issue_onehot),
    .busy_tail      (busy_tail),
    .issue_stop     (issue_stop),
    .init_busy      (init_busy),
    .bist_busy      (bank_bist_busy),
    .result_evict   (result_evict),
    .queue_count    (queue_count),
    .result_pending (result_pending),
    .slot_request   (slot_request),
    .acc_valid      (acc_valid),
    .acc_op         (acc_op),
    .acc_agent      (acc_agent),
    .acc_tag        (acc_tag),
    .acc_set        (acc_set),
    .acc_line       (acc_line),
    .s6_valid       (s6_valid),
    .s6_entry       (s6_entry),
    .s6_bank        (s6_bank),
    .s6_setbank     (s6_setbank),
    .bank_active    (bank_active),
    .banks_idle     (banks_idle),
    .lookup_pulse   (lookup_pulse)
  );

  // ------------------------------------------------------------------
  // Bank partitions
  // ------------------------------------------------------------------

  // Root clock gate of each bank: accesses in flight or the sequencer's force
  sf_clock_gate u_bank_gate0 (
    .clk_in      (clk),
    .enable      (bank_clk_allow & (bank_active[0] | bank_clk_force)),
    .test_enable (test_mode),
    .clk_out     (bank_clk[0])
  );

  sf_clock_gate u_bank_gate1 (
    .clk_in      (clk),
    .enable      (bank_clk_allow & (bank_active[1] | bank_clk_force)),
    .test_enable (test_mode),
    .clk_out     (bank_clk[1])
  );

  sf_clock_gate u_bank_gate2 (
    .clk_in      (clk),
    .enable      (bank_clk_allow & (bank_active[2] | bank_clk_force)),
    .test_enable (test_mode),
    .clk_out     (bank_clk[2])
  );

  sf_clock_gate u_bank_gate3 (
    .clk_in      (clk),
    .enable      (bank_clk_allow & (bank_active[3] | bank_clk_force)),
    .test_enable (test_mode),
    .clk_out     (bank_clk[3])
  );

  // Output order: {scan_out[85:84], bist_fail[83:78], bist_busy[77],
  // init_busy[76], evict_groups[75:68], evict_tag[67:44], evict_valid[43],
  // merge[42], groups[41:34], agents[33:2], kind[1], valid[0]}
  sf_bank u_bank0 (
    .clk              (bank_clk[0]),
    .rst_n            (bank_rst_n),
    .acc_valid        (acc_valid[0]),
    .acc_op           (acc_op[0 +: 3]),
    .acc_agent        (acc_agent[0 +: 5]),
    .acc_tag          (acc_tag[0 +: 24]),
    .acc_set          (acc_set[0 +: 8]),
    .acc_line         (acc_line[0 +: 4]),
    .res_valid        (bank_out[0]),
    .res_snoop_kind   (bank_out[1]),
    .res_snoop_agents (bank_out[33:2]),
    .res_snoop_groups (bank_out[41:34]),
    .res_merge        (bank_out[42]),
    .res_evict_valid  (bank_out[43]),
    .res_evict_tag    (bank_out[67:44]),
    .res_evict_groups (bank_out[75:68]),
    .init_busy        (bank_out[76]),
    .bist_start       (bank_bist_start),
    .bist_busy        (bank_out[77]),
    .bist_fail        (bank_out[83:78]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:3]),
    .scan_out         (bank_out[85:84])
  );

  sf_bank u_bank1 (
    .clk              (bank_clk[1]),
    .rst_n            (bank_rst_n),
    .acc_valid        (acc_valid[1]),
    .acc_op           (acc_op[3 +: 3]),
    .acc_agent        (acc_agent[5 +: 5]),
    .acc_tag          (acc_tag[24 +: 24]),
    .acc_set          (acc_set[8 +: 8]),
    .acc_line         (acc_line[4 +: 4]),
    .res_valid        (bank_out[86 + 0]),
    .res_snoop_kind   (bank_out[86 + 1]),
    .res_snoop_agents (bank_out[86 + 2 +: 32]),
    .res_snoop_groups (bank_out[86 + 34 +: 8]),
    .res_merge        (bank_out[86 + 42]),
    .res_evict_valid  (bank_out[86 + 43]),
    .res_evict_tag    (bank_out[86 + 44 +: 24]),
    .res_evict_groups (bank_out[86 + 68 +: 8]),
    .init_busy        (bank_out[86 + 76]),
    .bist_start       (bank_bist_start),
    .bist_busy        (bank_out[86 + 77]),
    .bist_fail        (bank_out[86 + 78 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6:5]),
    .scan_out         (bank_out[86 + 84 +: 2])
  );

  sf_bank u_bank2 (
    .clk              (bank_clk[2]),
    .rst_n            (bank_rst_n),
    .acc_valid        (acc_valid[2]),
    .acc_op           (acc_op[6 +: 3]),
    .acc_agent        (acc_agent[10 +: 5]),
    .acc_tag          (acc_tag[48 +: 24]),
    .acc_set          (acc_set[16 +: 8]),
    .acc_line         (acc_line[8 +: 4]),
    .res_valid        (bank_out[172 + 0]),
    .res_snoop_kind   (bank_out[172 + 1]),
    .res_snoop_agents (bank_out[172 + 2 +: 32]),
    .res_snoop_groups (bank_out[172 + 34 +: 8]),
    .res_merge        (bank_out[172 + 42]),
    .res_evict_valid  (bank_out[172 + 43]),
    .res_evict_tag    (bank_out[172 + 44 +: 24]),
    .res_evict_groups (bank_out[172 + 68 +: 8]),
    .init_busy        (bank_out[172 + 76]),
    .bist_start       (bank_bist_start),
    .bist_busy        (bank_out[172 + 77]),
    .bist_fail        (bank_out[172 + 78 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:7]),
    .scan_out         (bank_out[172 + 84 +: 2])
  );

  sf_bank u_bank3 (
    .clk              (bank_clk[3]),
    .rst_n            (bank_rst_n),
    .acc_valid        (acc_valid[3]),
    .acc_op           (acc_op[9 +: 3]),
    .acc_agent        (acc_agent[15 +: 5]),
    .acc_tag          (acc_tag[72 +: 24]),
    .acc_set          (acc_set[24 +: 8]),
    .acc_line         (acc_line[12 +: 4]),
    .res_valid        (bank_out[258 + 0]),
    .res_snoop_kind   (bank_out[258 + 1]),
    .res_snoop_agents (bank_out[258 + 2 +: 32]),
    .res_snoop_groups (bank_out[258 + 34 +: 8]),
    .res_merge        (bank_out[258 + 42]),
    .res_evict_valid  (bank_out[258 + 43]),
    .res_evict_tag    (bank_out[258 + 44 +: 24]),
    .res_evict_groups (bank_out[258 + 68 +: 8]),
    .init_busy        (bank_out[258 + 76]),
    .bist_start       (bank_bist_start),
    .bist_busy        (bank_out[258 + 77]),
    .bist_fail        (bank_out[258 + 78 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[10:9]),
    .scan_out         (bank_out[258 + 84 +: 2])
  );

  // ------------------------------------------------------------------
  // Isolation clamps, one instance at each partition's pins
  // ------------------------------------------------------------------

  sf_iso_clamp #(.WIDTH(86)) u_clamp0 (
    .iso_on    (iso_on),
    .test_mode (test_mode),
    .bank_out  (bank_out[0 +: 86]),
    .clamped   (bank_clamped[0 +: 86])
  );

  sf_iso_clamp #(.WIDTH(86)) u_clamp1 (
    .iso_on    (iso_on),
    .test_mode (test_mode),
    .bank_out  (bank_out[86 +: 86]),
    .clamped   (bank_clamped[86 +: 86])
  );

  sf_iso_clamp #(.WIDTH(86)) u_clamp2 (
    .iso_on    (iso_on),
    .test_mode (test_mode),
    .bank_out  (bank_out[172 +: 86]),
    .clamped   (bank_clamped[172 +: 86])
  );

  sf_iso_clamp #(.WIDTH(86)) u_clamp3 (
    .iso_on    (iso_on),
    .test_mode (test_mode),
    .bank_out  (bank_out[258 +: 86]),
    .clamped   (bank_clamped[258 +: 86])
  );

  assign bank_result = {bank_clamped[258 +: 76], bank_clamped[172 +: 76],
                        bank_clamped[86 +: 76],  bank_clamped[0 +: 76]};
  assign bank_status = {bank_clamped[258 + 76 +: 8], bank_clamped[172 + 76 +: 8],
                        bank_clamped[86 + 76 +: 8],  bank_clamped[76 +: 8]};

  // ------------------------------------------------------------------
  // Results, snoops and completions
  // ------------------------------------------------------------------

  sf_result u_result (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_port_n        (rst_n),
    .test_mode           (test_mode),
    .bank_result         (bank_result),
    .bank_status         (bank_status),
    .s6_valid            (s6_valid),
    .s6_entry            (s6_entry),
    .s6_bank             (s6_bank),
    .s6_setbank          (s6_setbank),
    .fail_hold           (fail_hold),
    .result_valid        (result_valid),
    .result_pending      (result_pending),
    .result_evict        (result_evict),
    .result_entry        (result_entry),
    .result_setbank      (result_setbank),
    .result_kind         (result_kind),
    .result_agents       (result_agents),
    .result_groups       (result_groups),
    .result_region       (result_region),
    .result_evict_tag    (result_evict_tag),
    .result_evict_groups (result_evict_groups),
    .result_snoops       (result_snoops),
    .merge_pulse         (merge_pulse),
    .evict_pulse         (evict_pulse),
    .init_busy           (init_busy),
    .bist_busy           (bank_bist_busy),
    .bist_fail           (bank_bist_fail)
  );

  sf_snoop u_snoop (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_port_n        (rst_n),
    .test_mode           (test_mode),
    .result_valid        (result_valid),
    .result_snoops       (result_snoops),
    .result_entry        (result_entry),
    .result_kind         (result_kind),
    .result_agents       (result_agents),
    .result_groups       (result_groups),
    .result_region       (result_region),
    .result_evict_tag    (result_evict_tag),
    .result_evict_groups (result_evict_groups),
    .attr1_rd_data       (attr1_rd_data),
    .s7_hold             (s7_hold),
    .head_hold           (head_hold),
    .head_entry          (head_entry),
    .resp_valid          (resp_valid),
    .resp_entry          (resp_entry),
    .resp_waiting        (resp_waiting),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .link_active         (req_link_active),
    .snp_credit          (snp_credit),
    .snp_valid           (snp_valid),
    .snp_data            (snp_data),
    .queue_count         (queue_count),
    .top_bist_en         (top_bist_en),
    .sq_bist_wr_en       (sq_bist_wr_en),
    .sq_bist_wr_addr     (sq_bist_wr_addr),
    .sq_bist_wr_data     (sq_bist_wr_data),
    .sq_bist_rd_en       (sq_bist_rd_en),
    .sq_bist_rd_addr     (sq_bist_rd_addr),
    .sq_rd_data          (sq_rd_data)
  );

  sf_complete u_complete (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reset_port_n    (rst_n),
    .test_mode       (test_mode),
    .result_valid    (result_valid),
    .result_snoops   (result_snoops),
    .result_entry    (result_entry),
    .s6_valid        (s6_valid),
    .attr0_rd_data   (attr0_rd_data),
    .late_read_valid (late_read_valid),
    .late_read_entry (late_read_entry),
    .cmp_ready       (cmp_ready),
    .defer_valid     (defer_valid),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .slot_request    (slot_request),
    .link_active     (req_link_active),
    .cmp_credit      (cmp_credit),
    .cmp_valid       (cmp_valid),
    .cmp_data        (cmp_data)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Top chains are stitched after the floorplan
  assign scan_out[2:0]  = 3'b000;
  assign scan_out[4:3]  = bank_clamped[84 +: 2];
  assign scan_out[6:5]  = bank_clamped[86 + 84 +: 2];
  assign scan_out[8:7]  = bank_clamped[172 + 84 +: 2];
  assign scan_out[10:9] = bank_clamped[258 + 84 +: 2];

endmodule

// ----------------------------------------------------------------------
// sf_ingress.v  Request channel input, decode and credit return
// ----------------------------------------------------------------------

module sf_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // Request channel
  input  wire        req_valid,
  input  wire [95:0] req_data,
  output reg  [1:0]  req_credit,
  output reg         req_link_active,

  // Tracker state
  input  wire        link_en,
  input  wire        entries_empty,
  input  wire        entry_freed,
  input  wire [31:0] resp_waiting,

  // Decoded message
  output wire        alloc_valid,
  output wire [2:0]  msg_opcode,
  output wire [4:0]  msg_agent,
  output wire [11:0] msg_txn,
  output wire [6:0]  msg_node,
  output wire [17:0] msg_user,
  output wire [43:0] msg_addr,
  output wire        resp_valid,
  output wire [4:0]  resp_entry,

  // Control block
  output wire        trk_empty,
  output wire        caching_accepted,
  output reg         proto_err,
  output reg  [9:0]  proto_err_info
);

  localparam [2:0] OP_SNP_RESP = 3'd5;

  localparam [1:0] CAUSE_LINK  = 2'd1;
  localparam [1:0] CAUSE_ENTRY = 2'd2;
  localparam [1:0] CAUSE_RESP  = 2'd3;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  reg        msg_valid_q;
  reg        msg_link_q;
  reg [95:0] msg_data_q;
  wire       clk_msg;

  // The data register loads only with a message and is read only with its valid bit
  sf_clock_gate u_gate_msg (
    .clk_in      (clk),
    .enable      (req_valid),
    .test_enable (test_mode),
    .clk_out     (clk_msg)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_link_q  <= 1'b0;
    end else begin
      msg_valid_q <= req_valid;
      msg_link_q  <= req_link_active;
    end
  end

  always @(posedge clk_msg) begin
    msg_data_q <= req_data;
  end

  // ------------------------------------------------------------------
  // Decode and drop rules
  // ------------------------------------------------------------------

  reg  [5:0] free_q;
  wire       class1;
  wire       class0;
  wire       link_ok;
  wire       entry_ok;
  wire       resp_ok;
  wire       drop;
  wire [1:0] drop_cause;

  assign msg_opcode = msg_data_q[95:93];
  assign msg_agent  = msg_data_q[92:88];
  assign msg_txn    = msg_data_q[87:76];
  assign msg_node   = msg_data_q[75:69];
  assign resp_entry = msg_data_q[68:64];
  assign msg_user   = msg_data_q[61:44];
  assign msg_addr   = msg_data_q[43:0];

  assign class1   = msg_valid_q & (msg_opcode == OP_SNP_RESP);
  assign class0   = msg_valid_q & (msg_opcode != OP_SNP_RESP);
  assign link_ok  = msg_link_q;
  assign entry_ok = free_q != 6'd0;
  assign resp_ok  = resp_waiting[resp_entry];

  assign alloc_valid = class0 & link_ok & entry_ok;
  assign resp_valid  = class1 & link_ok & resp_ok;

  assign drop       = msg_valid_q & ~(alloc_valid | resp_valid);
  assign drop_cause = ~link_ok ? CAUSE_LINK : (class0 ? CAUSE_ENTRY : CAUSE_RESP);

  assign caching_accepted = alloc_valid & (msg_opcode[2:1] == 2'b00);

  // A class 0 message in the input register counts as tracker occupancy
  assign trk_empty = entries_empty & ~class0;

  always @(posedge clk) begin
    if (!rst_n) begin
      proto_err      <= 1'b0;
      proto_err_info <= 10'd0;
    end else begin
      proto_err      <= drop;
      proto_err_info <= {drop_cause, msg_agent, msg_opcode};
    end
  end

  // ------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------

  wire link_next;

  assign link_next = link_en | (req_link_active & ~trk_empty);

  always @(posedge clk) begin
    if (!rst_n) begin
      req_link_active <= 1'b0;
    end else begin
      req_link_active <= link_next;
    end
  end

  // ------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------

  reg        freed_q;
  reg  [5:0] held0_q;
  reg  [2:0] held1_q;
  wire [5:0] free_next;
  wire [5:0] held0_used;
  wire [2:0] held1_used;
  wire       link_stays;
  wire       return0;
  wire       return1;

  // Credits held by the mesh stop, after this cycle's message. A freed
  // entry is counted one cycle late, which keeps the completion decision
  // out of the credit path.
  assign free_next  = free_q - {5'd0, alloc_valid} + {5'd0, freed_q};
  assign held0_used = held0_q - {5'd0, alloc_valid & (held0_q != 6'd0)};
  assign held1_used = held1_q - {2'd0, class1 & link_ok & (held1_q != 3'd0)};

  // A credit is returned only while the link stays up across the pulse
  assign link_stays = req_link_active & link_next;
  assign return0    = link_stays & link_en & (free_next > held0_used);
  assign return1    = link_stays & (held1_used < 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= 1'b0;
      free_q  <= 6'd32;
    end else begin
      freed_q <= entry_freed;
      free_q  <= free_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held0_q    <= 6'd0;
      held1_q    <= 3'd0;
      req_credit <= 2'b00;
    end else if (!link_stays) begin
      held0_q    <= 6'd0;
      held1_q    <= 3'd0;
      req_credit <= 2'b00;
    end else begin
      held0_q    <= held0_used + {5'd0, return0};
      held1_q    <= held1_used + {2'd0, return1};
      req_credit <= {return1, return0};
    end
  end

endmodule

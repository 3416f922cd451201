// ----------------------------------------------------------------------
// sf_bist_march.v  March C- memory BIST engine for one macro
// ----------------------------------------------------------------------

module sf_bist_march #(
  parameter ADDR_WIDTH = 8,
  parameter DATA_WIDTH = 128,
  parameter TWO_PORT   = 0
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  start,
  output wire                  busy,
  output wire                  done,
  output wire                  fail,

  // Single-port macro side
  output wire                  bist_ce,
  output wire                  bist_we,
  output wire [ADDR_WIDTH-1:0] bist_addr,
  output wire [DATA_WIDTH-1:0] bist_wdata,

  // Two-port macro side
  output wire                  bist_wr_en,
  output wire [ADDR_WIDTH-1:0] bist_wr_addr,
  output wire [DATA_WIDTH-1:0] bist_wr_data,
  output wire                  bist_rd_en,
  output wire [ADDR_WIDTH-1:0] bist_rd_addr,

  input  wire [DATA_WIDTH-1:0] rdata
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg                  running_q;
  reg                  sequence_q;
  reg                  done_q;
  reg                  fail_q;
  reg [2:0]            element_q;
  reg                  phase_q;
  reg [ADDR_WIDTH-1:0] address_q;
  reg                  op_read_q;
  reg                  op_write_q;
  reg [ADDR_WIDTH-1:0] op_address_q;
  reg                  op_value_q;
  reg                  check_q;
  reg                  expect_q;

  wire launch;
  wire descending;
  wire inverted_element;
  wire op_is_read;
  wire op_value;
  wire address_done;
  wire address_end;
  wire element_done;
  wire turn_around;
  wire drained;
  wire mismatch;

  // Element decode
  assign launch           = start & ~running_q;
  assign descending       = (element_q == 3'd3) | (element_q == 3'd4);
  assign inverted_element = (element_q == 3'd2) | (element_q == 3'd4);
  assign op_is_read       = (element_q != 3'd0) & ~phase_q;
  assign op_value         = inverted_element ^ phase_q;
  assign address_done     = phase_q | (element_q == 3'd0) | (element_q == LAST_ELEMENT);
  assign address_end      = descending ? (address_q == {ADDR_WIDTH{1'b0}}) : (address_q == {ADDR_WIDTH{1'b1}});
  assign element_done     = address_done & address_end;

  // The address wraps into the next element unless the direction changes there
  assign turn_around      = element_done & ((element_q == 3'd2) | (element_q == 3'd4));

  // Control
  always @(posedge clk) begin
    if (!rst_n) begin
      running_q  <= 1'b0;
      sequence_q <= 1'b0;
    end else if (launch) begin
      running_q  <= 1'b1;
      sequence_q <= 1'b1;
    end else begin
      running_q  <= running_q & ~drained;
      sequence_q <= sequence_q & ~(element_done & (element_q == LAST_ELEMENT));
    end
  end

  // Position in the march
  always @(posedge clk) begin
    if (launch) begin
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      address_q <= {ADDR_WIDTH{1'b0}};
    end else if (sequence_q) begin
      if (element_done) begin
        element_q <= element_q + 3'd1;
      end
      phase_q <= ~address_done;
      if (address_done & ~turn_around) begin
        address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
      end
    end
  end

  // Registered memory operation
  always @(posedge clk) begin
    if (!rst_n) begin
      op_read_q  <= 1'b0;
      op_write_q <= 1'b0;
    end else begin
      op_read_q  <= sequence_q & op_is_read;
      op_write_q <= sequence_q & ~op_is_read;
    end
  end

  always @(posedge clk) begin
    op_address_q <= address_q;
    op_value_q   <= op_value;
  end

  // Read check, one cycle after the macro samples the read
  always @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= op_read_q;
    end
  end

  always @(posedge clk) begin
    expect_q <= op_value_q;
  end

  assign mismatch = expect_q ? ~&rdata : |rdata;
  assign drained  = ~sequence_q & ~op_read_q & ~op_write_q & ~check_q;

  // Result
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (launch) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= done_q | (running_q & drained);
      fail_q <= fail_q | (check_q & mismatch);
    end
  end

  assign busy = running_q;
  assign done = done_q;
  assign fail = fail_q;

  // Macro side
  generate
    if (TWO_PORT != 0) begin : g_two_port
      assign bist_wr_en   = op_write_q;
      assign bist_wr_addr = op_address_q;
      assign bist_wr_data = {DATA_WIDTH{op_value_q}};
      assign bist_rd_en   = op_read_q;
      assign bist_rd_addr = op_address_q;
      assign bist_ce      = 1'b0;
      assign bist_we      = 1'b0;
      assign bist_addr    = {ADDR_WIDTH{1'b0}};
      assign bist_wdata   = {DATA_WIDTH{1'b0}};
    end else begin : g_single_port
      assign bist_ce      = op_read_q | op_write_q;
      assign bist_we      = op_write_q;
      assign bist_addr    = op_address_q;
      assign bist_wdata   = {DATA_WIDTH{op_value_q}};
      assign bist_wr_en   = 1'b0;
      assign bist_wr_addr = {ADDR_WIDTH{1'b0}};
      assign bist_wr_data = {DATA_WIDTH{1'b0}};
      assign bist_rd_en   = 1'b0;
      assign bist_rd_addr = {ADDR_WIDTH{1'b0}};
    end
  endgenerate

endmodule

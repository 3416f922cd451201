// ----------------------------------------------------------------------
// sf_ahb_slave.v  AHB-Lite register slave on hclk
// ----------------------------------------------------------------------

module sf_ahb_slave (
  input  wire        hclk,
  input  wire        rst_n,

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

  // Request to the clk domain
  output wire        access_req,
  output wire [3:0]  access_index,
  output wire        access_write,
  output wire [15:0] access_wdata,

  // Answer from the clk domain
  input  wire        access_ack,
  input  wire        core_ready,
  input  wire [31:0] access_rdata,
  input  wire        access_error
);

  localparam [31:0] ID_VALUE = 32'h5346_0100;

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] WAIT        = 3'd1;
  localparam [2:0] PEND        = 3'd2;
  localparam [2:0] RESP        = 3'd3;
  localparam [2:0] ERROR_FIRST = 3'd4;
  localparam [2:0] ERROR_LAST  = 3'd5;

  reg [2:0]  state_q;
  reg [2:0]  state_next;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] hrdata_q;
  reg        error_q;
  reg [3:0]  phase_index_q;
  reg        phase_write_q;
  reg        req_q;
  reg [3:0]  index_q;
  reg        write_q;
  reg [15:0] wdata_q;

  wire       ack_sync;
  wire       ready_sync;
  wire [3:0] index;
  wire       transfer;
  wire       mapped;
  wire       raise;
  wire       answer;

  // Synchronizers
  sf_sync u_sync_ack (
    .clk (hclk),
    .d   (access_ack),
    .q   (ack_sync)
  );

  sf_sync u_sync_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Address phase decode
  assign index    = ahb_haddr[5:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & hreadyout_q;
  assign mapped   = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:6] == 6'd0) &
                    (index != 4'd11) & (index != 4'd15);

  // Handshake events
  assign raise  = (state_q == WAIT) & ready_sync & ~req_q & ~ack_sync;
  assign answer = (state_q == PEND) & ack_sync;

  // ======================================================================
  // Bus state machine
  // ======================================================================

  always @* begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR_LAST: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (!mapped) begin
          state_next = ERROR_FIRST;
        end else if (index == 4'd0) begin
          state_next = IDLE;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (raise) begin
          state_next = PEND;
        end
      end
      PEND: begin
        if (ack_sync) begin
          state_next = RESP;
        end else if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      RESP: begin
        state_next = error_q ? ERROR_FIRST : IDLE;
      end
      default: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      state_q     <= state_next;
      hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_LAST);
      hresp_q     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    end
  end

  // Read data, from ID at once or from the clk domain once acknowledged
  always @(posedge hclk) begin
    if (!rst_n) begin
      hrdata_q <= 32'd0;
      error_q  <= 1'b0;
    end else if (transfer & mapped & (index == 4'd0) & ~ahb_hwrite) begin
      hrdata_q <= ID_VALUE;
    end else if (answer) begin
      hrdata_q <= access_rdata;
      error_q  <= access_error;
    end
  end

  // Data phase copy of the address phase
  always @(posedge hclk) begin
    if (transfer) begin
      phase_index_q <= index;
      phase_write_q <= ahb_hwrite;
    end
  end

  // ======================================================================
  // Request to the clk domain
  // ======================================================================

  // The request is not cleared by a bus reset, so that an access already
  // passed to the clk domain completes there. It is cleared by the
  // acknowledge, or while the clk domain is seen in reset.
  always @(posedge hclk) begin
    if (!ready_sync) begin
      req_q <= 1'b0;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end else if (raise) begin
      req_q <= 1'b1;
    end
  end

  // Held from the rising request until the acknowledge. No reset, because
  // the clk domain may still sample them during a bus reset.
  always @(posedge hclk) begin
    if (raise) begin
      index_q <= phase_index_q;
      write_q <= phase_write_q;
      wdata_q <= ahb_hwdata[15:0];
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  assign access_req    = req_q;
  assign access_index  = index_q;
  assign access_write  = write_q;
  assign access_wdata  = wdata_q;

endmodule

// ----------------------------------------------------------------------
// sf_ahb_master.sv  AHB-Lite master for the register window
// ----------------------------------------------------------------------

module sf_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  // One slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  longint hcycle = 0;
  int     waits = 0;
  int     error_waits = 0;
  int     worst_waits = 0;
  int     transfers = 0;
  bit     error_phase = 0;
  bit     protocol_fault = 0;
  string  protocol_text = "";

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 0;
  end

  // Error responses take two cycles, the first with HREADYOUT low
  always @(posedge hclk) begin
    hcycle++;
    if (hresetn) begin
      if (ahb_hresp && !ahb_hreadyout)
        error_phase <= 1;
      else begin
        if (ahb_hresp && ahb_hreadyout && !error_phase && !protocol_fault) begin
          protocol_fault = 1;
          protocol_text = "ERROR response without its first cycle";
        end
        error_phase <= 0;
      end
    end else
      error_phase <= 0;
  end

  bit     busy = 0;

  // Called at a falling edge: the address phase is the cycle that follows.
  // The bus is driven and sampled at falling edges, because a task that
  // resumes on a rising edge would drive inputs that the design sees at
  // that same edge.
  task automatic transfer_now(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata, output bit fault);
    int count = 0;
    int errors = 0;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (!ahb_hreadyout) begin
      errors += ahb_hresp;
      @(negedge hclk);
      count++;
    end
    rdata = ahb_hrdata;
    fault = ahb_hresp;
    @(negedge hclk);
    waits = count;
    error_waits = errors;
    if (waits > worst_waits)
      worst_waits = waits;
    transfers++;
  endtask

  // Requests from the runs, served in order by one process so that the
  // transfer is built once
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [2:0]  size;
  } request_t;

  request_t  requests [$];
  longint    issued = 0;
  longint    served = 0;
  bit [31:0] answer_data [longint];
  bit        answer_fault [longint];

  initial forever begin
    request_t  next;
    bit [31:0] data;
    bit        fault;
    while (requests.size() == 0)
      @(negedge hclk);
    next = requests.pop_front();
    busy = 1;
    transfer_now(next.write, next.addr, next.data, next.size, data, fault);
    answer_data[served] = data;
    answer_fault[served] = fault;
    served++;
    busy = requests.size() != 0;
  end

  // Queue a transfer, so that several run back to back
  function automatic longint post(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                  input bit [2:0] size);
    longint ticket = issued;
    issued++;
    requests.push_back('{write, addr, wdata, size});
    busy = 1;
    return ticket;
  endfunction

  task automatic collect(input longint ticket, output bit [31:0] rdata, output bit fault);
    while (served <= ticket)
      @(negedge hclk);
    rdata = answer_data[ticket];
    fault = answer_fault[ticket];
    answer_data.delete(ticket);
    answer_fault.delete(ticket);
  endtask

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        input bit [2:0] size, output bit [31:0] rdata, output bit fault);
    collect(post(write, addr, wdata, size), rdata, fault);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit fault);
    access(0, addr, 32'd0, 3'b010, data, fault);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit fault);
    bit [31:0] unused;
    access(1, addr, data, 3'b010, unused, fault);
  endtask

endmodule

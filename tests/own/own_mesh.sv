// ----------------------------------------------------------------------
// own_mesh.sv  Compact mesh stop for the project's netlist benches
// ----------------------------------------------------------------------

module own_mesh (
  input  logic        clk,
  output logic        req_valid,
  output logic [95:0] req_data,
  input  logic [1:0]  req_credit,
  input  logic        req_link_active,
  input  logic        snp_valid,
  input  logic [63:0] snp_data,
  output logic        snp_credit,
  input  logic        cmp_valid,
  input  logic [47:0] cmp_data,
  output logic        cmp_credit
);

  localparam bit [2:0] SNP_RESP = 3'd5;

  typedef struct {
    longint    cycle;
    bit [1:0]  kind;
    bit        group;
    bit [4:0]  target;
    bit [4:0]  entry;
    bit [43:0] addr;
  } snoop_t;

  typedef struct {
    longint    cycle;
    bit [2:0]  kind;
    bit [11:0] txn;
  } completion_t;

  longint      cycle = 0;
  bit          link = 0;
  int          credits0 = 0;
  int          credits1 = 0;
  int          snoop_returns = 0;
  int          completion_returns = 0;
  int          response_delay = 3;
  bit [95:0]   requests [$];
  bit [95:0]   responses [$];
  longint      response_due [$];
  snoop_t      snoops [$];
  completion_t completions [$];
  int          faults = 0;
  string       first_fault = "";

  initial begin
    req_valid = 0;
    req_data = 0;
    snp_credit = 0;
    cmp_credit = 0;
  end

  function automatic void fault(string text);
    $display("ERROR mesh cycle %0d: %s", cycle, text);
    if (faults == 0)
      first_fault = text;
    faults++;
  endfunction

  function automatic void send(bit [2:0] opcode, bit [4:0] agent, bit [11:0] txn, bit [43:0] addr);
    requests.push_back({opcode, agent, txn, 7'd1, 5'd0, 2'b00, 18'(txn), addr});
  endfunction

  function automatic bit completed(bit [11:0] txn, output bit [2:0] kind);
    foreach (completions[i])
      if (completions[i].txn == txn) begin
        kind = completions[i].kind;
        return 1;
      end
    return 0;
  endfunction

  function automatic int snoops_to(bit [43:0] line, longint since);
    int count = 0;
    foreach (snoops[i])
      if (snoops[i].cycle >= since && snoops[i].addr[43:10] == line[43:10]
          && (snoops[i].kind == 2'd2 || snoops[i].addr[9:6] == line[9:6]))
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && responses.size() == 0;
  endfunction

  // ----------------------------------------------------------------------
  // One cycle: outputs of the filter in, messages and credits out
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    req_valid <= 0;
    snp_credit <= 0;
    cmp_credit <= 0;

    if (req_link_active !== 1'b1) begin
      link = 0;
      credits0 = 0;
      credits1 = 0;
      snoop_returns = 0;
      completion_returns = 0;
    end else begin
      if (!link) begin
        snoop_returns = 15;
        completion_returns = 15;
      end
      link = 1;

      if (req_credit[0] === 1'b1)
        credits0++;
      if (req_credit[1] === 1'b1)
        credits1++;

      // Every addressed agent answers once, some cycles later
      if (snp_valid === 1'b1) begin
        snoop_t s;
        s.cycle = cycle;
        s.kind = snp_data[63:62];
        s.group = snp_data[61];
        s.target = snp_data[60:56];
        s.entry = snp_data[55:51];
        s.addr = snp_data[43:0];
        snoops.push_back(s);
        snoop_returns++;
        for (int a = 0; a < (s.group ? 4 : 1); a++) begin
          bit [4:0] agent;
          agent = s.group ? 5'(4 * s.target[2:0] + a) : s.target;
          responses.push_back({SNP_RESP, agent, 12'd0, 7'd1, s.entry, 2'b00, 18'd0, s.addr});
          response_due.push_back(cycle + response_delay);
        end
      end
      if (cmp_valid === 1'b1) begin
        completion_t c;
        c.cycle = cycle;
        c.kind = cmp_data[47:45];
        c.txn = cmp_data[39:28];
        completions.push_back(c);
        completion_returns++;
      end

      if (snoop_returns > 0) begin
        snp_credit <= 1;
        snoop_returns--;
      end
      if (completion_returns > 0) begin
        cmp_credit <= 1;
        completion_returns--;
      end

      // Responses go ahead of requests
      if (responses.size() != 0 && response_due[0] <= cycle && credits1 > 0) begin
        credits1--;
        req_valid <= 1;
        req_data <= responses.pop_front();
        void'(response_due.pop_front());
      end else if (requests.size() != 0 && credits0 > 0) begin
        credits0--;
        req_valid <= 1;
        req_data <= requests.pop_front();
      end
    end
  end

endmodule

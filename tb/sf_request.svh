// ----------------------------------------------------------------------
// sf_request.svh  One class 0 request and what it is expected to do
// ----------------------------------------------------------------------

class sf_request;

  // Message fields
  bit [2:0]  opcode;
  bit [4:0]  agent;
  bit [11:0] txn;
  bit [6:0]  node;
  bit [17:0] user;
  bit [43:0] addr;

  longint    line;
  longint    region;
  int        set_index;
  bit        caching;

  // Progress, in bench cycles
  longint    sent_cycle = -1;
  longint    accept_cycle = -1;
  longint    first_cycle = -1;
  longint    done_cycle = -1;
  bit        accepted;
  bit        evaluated;
  bit        completed;
  bit        dropped;
  int        entry = -1;

  // Expected outcome, set when its first output is seen
  bit        coarse;
  bit        loose;
  bit        no_lookup;
  bit [31:0] expect_agents;
  bit [7:0]  expect_groups;
  bit [31:0] seen_agents;
  bit [7:0]  seen_groups;
  bit        expect_evict;
  longint    evict_region;
  bit [7:0]  evict_groups;
  bit [7:0]  seen_evict_groups;

  // Accepted after the rail was lost, so it must never complete
  bit        after_failure;

  function new(bit [2:0] opcode, bit [4:0] agent, bit [11:0] txn, bit [6:0] node, bit [17:0] user, bit [43:0] addr);
    this.opcode = opcode;
    this.agent = agent;
    this.txn = txn;
    this.node = node;
    this.user = user;
    this.addr = {addr[43:6], 6'd0};
    line = longint'(addr[43:6]);
    region = longint'(addr[43:10]);
    set_index = int'(addr[19:10]);
    caching = opcode == RD_SHARED || opcode == RD_UNIQUE;
  endfunction

  function bit [95:0] message();
    return request_message(opcode, agent, txn, node, 5'd0, user, addr);
  endfunction

  function bit [2:0] completion_kind();
    case (opcode)
      RD_SHARED: return COMP_SHARED;
      RD_UNIQUE: return COMP_UNIQUE;
      EVICT, IO_READ, IO_WRITE: return COMP_ACK;
      default: return COMP_ERROR;
    endcase
  endfunction

  function bit [1:0] snoop_kind();
    return (opcode == RD_UNIQUE || opcode == IO_WRITE) ? SNP_INVALID : SNP_SHARED;
  endfunction

  function string name();
    return $sformatf("%s agent %0d txn %0d addr %h", opcode_name(opcode), agent, txn, addr);
  endfunction

endclass

// ----------------------------------------------------------------------
// sf_tb_pkg.sv  Testbench message formats and classes
// ----------------------------------------------------------------------

package sf_tb_pkg;

  // ----------------------------------------------------------------------
  // Opcodes and kinds
  // ----------------------------------------------------------------------

  localparam bit [2:0] RD_SHARED = 3'd0;
  localparam bit [2:0] RD_UNIQUE = 3'd1;
  localparam bit [2:0] EVICT     = 3'd2;
  localparam bit [2:0] IO_READ   = 3'd3;
  localparam bit [2:0] IO_WRITE  = 3'd4;
  localparam bit [2:0] SNP_RESP  = 3'd5;

  localparam bit [1:0] SNP_SHARED = 2'd0;
  localparam bit [1:0] SNP_INVALID = 2'd1;
  localparam bit [1:0] SNP_REGION = 2'd2;

  localparam bit [2:0] COMP_SHARED = 3'd0;
  localparam bit [2:0] COMP_UNIQUE = 3'd1;
  localparam bit [2:0] COMP_ACK    = 3'd2;
  localparam bit [2:0] COMP_ERROR  = 3'd3;

  // Register offsets
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_PWR_CMD      = 12'h00C;
  localparam bit [11:0] REG_PWR_STATUS   = 12'h010;
  localparam bit [11:0] REG_PWR_OFF_TIME = 12'h014;
  localparam bit [11:0] REG_ERR_STATUS   = 12'h018;
  localparam bit [11:0] REG_ERR_INFO     = 12'h01C;
  localparam bit [11:0] REG_BIST_CTRL    = 12'h020;
  localparam bit [11:0] REG_BIST_STATUS  = 12'h024;
  localparam bit [11:0] REG_BIST_FAIL    = 12'h028;
  localparam bit [11:0] REG_LOOKUPS      = 12'h030;
  localparam bit [11:0] REG_MERGES       = 12'h034;
  localparam bit [11:0] REG_EVICTIONS    = 12'h038;

  localparam bit [2:0] PWR_ON         = 3'd0;
  localparam bit [2:0] PWR_STOPPING   = 3'd1;
  localparam bit [2:0] PWR_OFF_WAIT   = 3'd2;
  localparam bit [2:0] PWR_OFF        = 3'd3;
  localparam bit [2:0] PWR_WAKE_WAIT  = 3'd4;
  localparam bit [2:0] PWR_WAKE_CLEAR = 3'd5;
  localparam bit [2:0] PWR_FAILED     = 3'd6;

  // Agent cache states
  localparam byte INVALID = 0;
  localparam byte SHARED  = 1;
  localparam byte UNIQUE  = 2;

  // ----------------------------------------------------------------------
  // Bank lookup result
  // ----------------------------------------------------------------------

  typedef struct packed {
    bit [1:0]  hit;
    bit        snoop_kind;
    bit [31:0] agents;
    bit [7:0]  groups;
    bit        merge;
    bit        evict_valid;
    bit [23:0] evict_tag;
    bit [7:0]  evict_groups;
  } sf_result_t;

  // ----------------------------------------------------------------------
  // Message fields
  // ----------------------------------------------------------------------

  function automatic bit [95:0] request_message(bit [2:0] opcode, bit [4:0] agent, bit [11:0] txn,
                                                bit [6:0] node, bit [4:0] entry, bit [17:0] user,
                                                bit [43:0] addr);
    return {opcode, agent, txn, node, entry, 2'b00, user, addr};
  endfunction

  function automatic bit [7:0] groups_of(bit [31:0] agents);
    bit [7:0] groups;
    for (int g = 0; g < 8; g++)
      groups[g] = |agents[4*g +: 4];
    return groups;
  endfunction

  function automatic bit [31:0] agents_of(bit [7:0] groups);
    bit [31:0] agents;
    for (int g = 0; g < 8; g++)
      agents[4*g +: 4] = {4{groups[g]}};
    return agents;
  endfunction

  function automatic int count_bits(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += value[i];
    return count;
  endfunction

  function automatic string opcode_name(bit [2:0] opcode);
    case (opcode)
      RD_SHARED: return "RD_SHARED";
      RD_UNIQUE: return "RD_UNIQUE";
      EVICT:     return "EVICT";
      IO_READ:   return "IO_READ";
      IO_WRITE:  return "IO_WRITE";
      SNP_RESP:  return "SNP_RESP";
      default:   return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  // Set index is address bits [19:10], bank in its low two bits
  function automatic bit [43:0] line_address(bit [9:0] set_index, bit [23:0] region, bit [3:0] line);
    return {region, set_index, line, 6'd0};
  endfunction

  `include "sf_random.svh"
  `include "sf_bank_model.svh"
  `include "sf_request.svh"
  `include "sf_agents.svh"
  `include "sf_scoreboard.svh"

endpackage

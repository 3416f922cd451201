// ----------------------------------------------------------------------
// sf_agents.svh  Caches of the 32 caching agents and their snoop answers
// ----------------------------------------------------------------------

typedef struct {
  bit [31:0] shared;
  bit [31:0] owned;
  bit [31:0] granted_shared;
  bit [31:0] granted_unique;
  bit        dirty;
  int        memory;
  int        latest;
} sf_line_truth_t;

typedef struct {
  bit        snoop;
  bit [1:0]  kind;
  bit [43:0] addr;
  bit [4:0]  entry;
  bit        unique_copy;
  longint    ready;
} sf_agent_message_t;

// Each agent takes the snoops and completions addressed to it in the order
// they left the filter. A snoop changes the cache only when the agent
// answers it, after its delay, so a filter that completes early is caught
// while the old copy is still held.
class sf_agents;

  sf_line_truth_t    lines [longint];
  sf_agent_message_t inbox [32][$];
  longint            last_answer [32];
  bit                busy [longint];
  bit [95:0]         answers [$];
  sf_random          random;

  int                delay_low = 2;
  int                delay_high = 2;
  longint            snoops_taken;
  longint            answers_made;
  string             faults [$];

  function new(sf_random random);
    this.random = random;
    reset();
  endfunction

  function void reset();
    lines.delete();
    busy.delete();
    answers.delete();
    for (int a = 0; a < 32; a++) begin
      inbox[a].delete();
      last_answer[a] = 0;
    end
  endfunction

  function sf_line_truth_t get(longint line);
    sf_line_truth_t empty = '{default: 0};
    if (lines.exists(line))
      return lines[line];
    return empty;
  endfunction

  function byte state(int agent, longint line);
    sf_line_truth_t t = get(line);
    if (t.owned[agent])
      return UNIQUE;
    if (t.shared[agent])
      return SHARED;
    return INVALID;
  endfunction

  function bit holds_any(longint line);
    sf_line_truth_t t = get(line);
    return (t.shared | t.owned | t.granted_shared | t.granted_unique) != 0;
  endfunction

  function bit has_request(int agent, longint line);
    return busy.exists(line * 32 + agent);
  endfunction

  function void set_request(int agent, longint line, bit on);
    if (on)
      busy[line * 32 + agent] = 1;
    else if (busy.exists(line * 32 + agent))
      busy.delete(line * 32 + agent);
  endfunction

  function bit idle();
    for (int a = 0; a < 32; a++)
      if (inbox[a].size() != 0)
        return 0;
    return answers.size() == 0;
  endfunction

  // Drop a copy, writing dirty data back
  function void drop(int agent, longint line);
    sf_line_truth_t t;
    if (!lines.exists(line))
      return;
    t = lines[line];
    if (t.owned[agent] && t.dirty) begin
      t.memory = t.latest;
      t.dirty = 0;
    end
    t.owned[agent] = 0;
    t.shared[agent] = 0;
    lines[line] = t;
  endfunction

  function void downgrade(int agent, longint line);
    sf_line_truth_t t;
    if (!lines.exists(line))
      return;
    t = lines[line];
    if (t.owned[agent]) begin
      if (t.dirty)
        t.memory = t.latest;
      t.dirty = 0;
      t.owned[agent] = 0;
      t.shared[agent] = 1;
    end
    lines[line] = t;
  endfunction

  // ----------------------------------------------------------------------
  // Messages from the filter
  // ----------------------------------------------------------------------

  function void take_snoop(int agent, bit [1:0] kind, bit [43:0] addr, bit [4:0] entry, longint cycle);
    sf_agent_message_t m;
    longint ready = cycle + random.range(delay_low, delay_high);
    if (ready <= last_answer[agent])
      ready = last_answer[agent] + 1;
    last_answer[agent] = ready;
    m.snoop = 1;
    m.kind = kind;
    m.addr = addr;
    m.entry = entry;
    m.unique_copy = 0;
    m.ready = ready;
    inbox[agent].push_back(m);
    snoops_taken++;
  endfunction

  function void take_grant(int agent, bit [43:0] addr, bit unique_copy);
    sf_agent_message_t m;
    sf_line_truth_t    t = get(longint'(addr[43:6]));
    m.snoop = 0;
    m.kind = 0;
    m.addr = addr;
    m.entry = 0;
    m.unique_copy = unique_copy;
    m.ready = 0;
    if (unique_copy)
      t.granted_unique[agent] = 1;
    else
      t.granted_shared[agent] = 1;
    lines[longint'(addr[43:6])] = t;
    inbox[agent].push_back(m);
  endfunction

  function void apply_grant(int agent, sf_agent_message_t m);
    longint         line = longint'(m.addr[43:6]);
    sf_line_truth_t t = get(line);
    t.granted_unique[agent] = 0;
    t.granted_shared[agent] = 0;
    if (m.unique_copy) begin
      // The new owner writes the line at once, so stale data shows
      t.owned[agent] = 1;
      t.shared[agent] = 0;
      t.latest++;
      t.dirty = 1;
    end else begin
      if (t.owned[agent]) begin
        t.memory = t.latest;
        t.dirty = 0;
        t.owned[agent] = 0;
      end
      t.shared[agent] = 1;
    end
    lines[line] = t;
    set_request(agent, line, 0);
  endfunction

  function void apply_snoop(int agent, sf_agent_message_t m);
    case (m.kind)
      SNP_SHARED: downgrade(agent, longint'(m.addr[43:6]));
      SNP_INVALID: drop(agent, longint'(m.addr[43:6]));
      default:
        for (int i = 0; i < 16; i++)
          drop(agent, longint'(m.addr[43:10]) * 16 + i);
    endcase
    answers.push_back(request_message(SNP_RESP, 5'(agent), 12'd0, 7'd0, m.entry, 18'd0, m.addr));
    answers_made++;
  endfunction

  function void tick(longint cycle);
    for (int a = 0; a < 32; a++) begin
      while (inbox[a].size() != 0) begin
        sf_agent_message_t m = inbox[a][0];
        if (!m.snoop) begin
          apply_grant(a, m);
          void'(inbox[a].pop_front());
        end else if (m.ready <= cycle) begin
          apply_snoop(a, m);
          void'(inbox[a].pop_front());
          break;
        end else
          break;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Coherence at each completion
  // ----------------------------------------------------------------------

  // Returns an empty string when the completion is safe to send
  function string check_completion(sf_request r);
    sf_line_truth_t t = get(r.line);
    bit [31:0]      others = ~(32'd1 << r.agent);
    bit [31:0]      holders = t.shared | t.owned | t.granted_shared | t.granted_unique;
    bit [31:0]      writers = t.owned | t.granted_unique;
    case (r.opcode)
      RD_SHARED: begin
        if ((writers & others) != 0)
          return $sformatf("COMP_SHARED while agents %h still own the line", writers & others);
        if (t.memory != t.latest && !t.owned[r.agent])
          return "COMP_SHARED gives stale data";
      end
      RD_UNIQUE: begin
        if ((holders & others) != 0)
          return $sformatf("COMP_UNIQUE while agents %h still hold the line", holders & others);
        if (t.memory != t.latest && !t.owned[r.agent])
          return "COMP_UNIQUE gives stale data";
      end
      IO_READ: begin
        if (writers != 0)
          return $sformatf("IO_READ completes while agents %h own the line", writers);
        if (t.memory != t.latest)
          return "IO_READ reads stale data";
      end
      IO_WRITE: begin
        if (holders != 0)
          return $sformatf("IO_WRITE completes while agents %h hold the line", holders);
      end
      default: ;
    endcase
    return "";
  endfunction

  function void io_write(longint line);
    sf_line_truth_t t = get(line);
    t.latest++;
    t.memory = t.latest;
    lines[line] = t;
  endfunction

  // Lines an agent holds, for flushing
  function void held_lines(int agent, ref longint list [$]);
    foreach (lines[line])
      if (lines[line].shared[agent] || lines[line].owned[agent])
        list.push_back(line);
  endfunction

  function bit all_flushed();
    foreach (lines[line])
      if ((lines[line].shared | lines[line].owned | lines[line].granted_shared | lines[line].granted_unique) != 0)
        return 0;
    return 1;
  endfunction

endclass

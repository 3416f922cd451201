// ----------------------------------------------------------------------
// sf_scoreboard.svh  Predicts and checks every snoop and completion
// ----------------------------------------------------------------------

typedef enum bit [1:0] {REGION_PRECISE, REGION_MAYBE, REGION_COARSE} sf_region_mode_t;

typedef struct {
  sf_region_mode_t mode;
  bit [7:0]        possible;
  longint          coarse_since;
} sf_region_view_t;

typedef struct {
  bit [31:0] sharers;
  bit        unique_copy;
  int        caching;
  bit        counted;
} sf_line_view_t;

// A set is exact while each request to it is accepted after the previous
// one has shown its first output, because its lookups then run in
// acceptance order and the bank model follows them way by way. Once two
// requests overlap, the set turns loose: each line keeps its precise state,
// and a set that may have overflowed lets its regions be coarse, with the
// group snoops held within the groups that touched the region.
class sf_scoreboard;

  sf_agents        agents;
  sf_bank_model    model;

  longint          cycle;
  int              errors;
  string           first_error = "";

  // Requests
  sf_request       by_txn [int];
  sf_request       line_queue [longint][$];
  sf_request       unevaluated [1024][$];
  bit [4095:0]     txn_used;
  int              next_txn;

  // Filter view
  bit              exact [1024];
  bit              risky [1024];
  int              occupied [1024];
  longint          set_regions [1024][$];
  sf_region_view_t regions [longint];
  sf_line_view_t   line_views [longint];

  // Entries and responses
  sf_request       entry_owner [32];
  int              outstanding [32];
  bit              eviction_active [32];
  longint          eviction_region [32];
  bit [7:0]        eviction_seen [32];
  bit [7:0]        eviction_allowed [32];

  // Banks off and loss of the rail
  bit              banks_down;
  longint          failure_cycle = -1;
  bit              no_lookup_allowed [int];

  // Counts
  longint          accepted_count;
  longint          lookups;
  longint          exact_merges;
  longint          evictions;
  longint          completions;
  longint          snoops;
  longint          group_snoops;
  longint          region_snoops;
  longint          eviction_cycle = -1;
  longint          lifetime_sum;
  longint          lifetime_count;
  int              unexpected_allowed;

  function new(sf_agents agents);
    this.agents = agents;
    model = new();
    reset_all();
  endfunction

  function void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Forget every request and the filter contents, as after a clk reset
  function void reset_all();
    by_txn.delete();
    line_queue.delete();
    txn_used = 0;
    next_txn = 0;
    for (int e = 0; e < 32; e++) begin
      entry_owner[e] = null;
      outstanding[e] = 0;
      eviction_active[e] = 0;
    end
    no_lookup_allowed.delete();
    banks_down = 0;
    failure_cycle = -1;
    lookups = 0;
    exact_merges = 0;
    evictions = 0;
    clear_filter();
  endfunction

  // The banks start empty
  function void clear_filter();
    model.clear();
    regions.delete();
    line_views.delete();
    for (int s = 0; s < 1024; s++) begin
      exact[s] = 1;
      risky[s] = 0;
      occupied[s] = 0;
      set_regions[s].delete();
      unevaluated[s].delete();
    end
    foreach (line_queue[line])
      foreach (line_queue[line][i])
        if (!line_queue[line][i].evaluated) begin
          unevaluated[line_queue[line][i].set_index].push_back(line_queue[line][i]);
          note_accepted(line_queue[line][i]);
        end
    for (int s = 0; s < 1024; s++)
      if (unevaluated[s].size() > 1)
        make_loose(s);
  endfunction

  // ----------------------------------------------------------------------
  // New requests
  // ----------------------------------------------------------------------

  function sf_request create(bit [2:0] opcode, bit [4:0] agent, bit [6:0] node, bit [17:0] user, bit [43:0] addr);
    sf_request r;
    int        guard = 0;
    while (txn_used[next_txn] && guard < 4096) begin
      next_txn = (next_txn + 1) % 4096;
      guard++;
    end
    r = new(opcode, agent, 12'(next_txn), node, user, addr);
    txn_used[next_txn] = 1;
    by_txn[next_txn] = r;
    next_txn = (next_txn + 1) % 4096;
    if (r.caching || opcode == EVICT)
      agents.set_request(agent, r.line, 1);
    if (opcode == EVICT)
      agents.drop(agent, r.line);
    return r;
  endfunction

  function void free_txn(sf_request r);
    txn_used[r.txn] = 0;
    if (by_txn.exists(int'(r.txn)) && by_txn[int'(r.txn)] == r)
      by_txn.delete(int'(r.txn));
  endfunction

  // A message the filter is meant to drop never gets a completion
  function void dropped(sf_request r);
    r.dropped = 1;
    if (r.caching || r.opcode == EVICT)
      agents.set_request(r.agent, r.line, 0);
    free_txn(r);
  endfunction

  function sf_region_view_t region_view(longint region, int set_index);
    sf_region_view_t view;
    if (regions.exists(region))
      return regions[region];
    view.mode = risky[set_index] ? REGION_MAYBE : REGION_PRECISE;
    view.possible = 0;
    view.coarse_since = -1;
    regions[region] = view;
    set_regions[set_index].push_back(region);
    return view;
  endfunction

  function sf_line_view_t line_view(longint line);
    sf_line_view_t empty = '{default: 0};
    if (line_views.exists(line))
      return line_views[line];
    return empty;
  endfunction

  function void store_line(longint line, sf_line_view_t view, int set_index);
    bit now = view.sharers != 0 || view.caching != 0;
    if (now != view.counted) begin
      occupied[set_index] += now ? 1 : -1;
      view.counted = now;
    end
    line_views[line] = view;
  endfunction

  // A set that may hold more than eight tracked lines may have merged
  function void check_risk(int set_index);
    if (exact[set_index] || risky[set_index] || occupied[set_index] <= 8)
      return;
    risky[set_index] = 1;
    foreach (set_regions[set_index][i]) begin
      longint region = set_regions[set_index][i];
      if (regions[region].mode == REGION_PRECISE)
        regions[region].mode = REGION_MAYBE;
    end
  endfunction

  function void note_accepted(sf_request r);
    sf_region_view_t view = region_view(r.region, r.set_index);
    sf_line_view_t   line = line_view(r.line);
    if (r.caching) begin
      view.possible[r.agent / 4] = 1;
      line.caching++;
    end
    regions[r.region] = view;
    store_line(r.line, line, r.set_index);
    check_risk(r.set_index);
  endfunction

  // Turn an exact set loose, taking its state from the bank model
  function void make_loose(int s);
    foreach (set_regions[s][i]) begin
      longint region = set_regions[s][i];
      for (int l = 0; l < 16; l++) begin
        sf_line_view_t view = line_view(region * 16 + l);
        view.sharers = 0;
        view.unique_copy = 0;
        store_line(region * 16 + l, view, s);
      end
    end
    for (int w = 0; w < 8; w++)
      if (model.way_valid[s][w]) begin
        longint          region = {model.way_tag[s][w][27:4], 10'(s)};
        longint          line = region * 16 + model.way_tag[s][w][3:0];
        sf_region_view_t rview = region_view(region, s);
        sf_line_view_t   view = line_view(line);
        rview.possible |= groups_of(model.way_sharers[s][w]);
        regions[region] = rview;
        view.sharers = model.way_sharers[s][w];
        view.unique_copy = model.way_unique[s][w];
        store_line(line, view, s);
      end
    for (int c = 0; c < 2; c++)
      if (model.coarse_valid[s][c]) begin
        longint          region = {model.coarse_tag[s][c], 10'(s)};
        sf_region_view_t rview = region_view(region, s);
        rview.mode = REGION_COARSE;
        rview.possible |= model.coarse_groups[s][c];
        regions[region] = rview;
      end
    exact[s] = 0;
    check_risk(s);
  endfunction

  function void accept(sf_request r);
    r.accepted = 1;
    r.accept_cycle = cycle;
    r.after_failure = failure_cycle >= 0 && cycle >= failure_cycle;
    accepted_count++;
    if (r.opcode > IO_WRITE)
      return;
    line_queue[r.line].push_back(r);
    unevaluated[r.set_index].push_back(r);
    if (banks_down && !r.caching)
      no_lookup_allowed[int'(r.txn)] = 1;
    note_accepted(r);
    if (exact[r.set_index] && unevaluated[r.set_index].size() > 1)
      make_loose(r.set_index);
  endfunction

  // ----------------------------------------------------------------------
  // Outcome of a lookup, fixed at the first output of the request
  // ----------------------------------------------------------------------

  // trigger: 0 completion, 1 agent snoop, 2 group snoop, 3 region snoop
  function void evaluate(sf_request r, int trigger);
    int s = r.set_index;
    if (r.after_failure)
      error($sformatf("%s shows an output although it was accepted after the rail was lost", r.name()));
    r.evaluated = 1;
    r.first_cycle = cycle;
    foreach (unevaluated[s][i])
      if (unevaluated[s][i] == r) begin
        unevaluated[s].delete(i);
        break;
      end
    if (r.caching) begin
      sf_line_view_t view = line_view(r.line);
      view.caching--;
      store_line(r.line, view, s);
    end
    for (int e = 0; e < 32; e++)
      if (eviction_active[e] && eviction_region[e] == r.region)
        eviction_active[e] = 0;

    if (no_lookup_allowed.exists(int'(r.txn)) && trigger == 0) begin
      r.no_lookup = 1;
      return;
    end
    if (no_lookup_allowed.exists(int'(r.txn))) begin
      // Looked up before isolation came
      r.loose = 1;
      r.coarse = trigger == 2;
      return;
    end
    lookups++;

    if (exact[s]) begin
      sf_result_t result = model.lookup(s, r.opcode, r.agent, r.addr[43:20], r.addr[9:6]);
      r.coarse = result.hit == 2;
      r.expect_agents = result.agents;
      r.expect_groups = result.groups;
      exact_merges += result.merge;
      if (result.evict_valid) begin
        r.expect_evict = 1;
        r.evict_region = {result.evict_tag, 10'(s)};
        r.evict_groups = result.evict_groups;
      end
      return;
    end

    begin
      sf_region_view_t rview = region_view(r.region, s);
      sf_line_view_t   view = line_view(r.line);
      bit [31:0]       self = 32'd1 << r.agent;
      if (r.caching)
        rview.possible[r.agent / 4] = 1;
      // A request without snoops completes when a completion credit allows,
      // so its lookup may precede the merge that a later group snoop showed.
      // Its outcome is then left open.
      if (rview.mode == REGION_COARSE && trigger == 0 && r.accept_cycle < rview.coarse_since) begin
        r.loose = 1;
        regions[r.region] = rview;
        return;
      end
      if (rview.mode == REGION_COARSE || (rview.mode == REGION_MAYBE && trigger == 2)) begin
        r.coarse = 1;
        r.loose = 1;
        if (rview.mode != REGION_COARSE)
          rview.coarse_since = cycle;
        rview.mode = REGION_COARSE;
        regions[r.region] = rview;
        return;
      end
      regions[r.region] = rview;
      case (r.opcode)
        RD_SHARED: begin
          if (view.unique_copy && view.sharers != self)
            r.expect_agents = view.sharers;
          view.sharers |= self;
          view.unique_copy = 0;
        end
        RD_UNIQUE: begin
          r.expect_agents = view.sharers & ~self;
          view.sharers = self;
          view.unique_copy = 1;
        end
        EVICT: begin
          if (!view.unique_copy || view.sharers == self)
            view.sharers &= ~self;
          if (view.sharers == 0)
            view.unique_copy = 0;
        end
        IO_READ: begin
          if (view.unique_copy)
            r.expect_agents = view.sharers;
          view.unique_copy = 0;
        end
        IO_WRITE: begin
          r.expect_agents = view.sharers;
          view.sharers = 0;
          view.unique_copy = 0;
        end
        default: ;
      endcase
      store_line(r.line, view, s);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Snoops
  // ----------------------------------------------------------------------

  function void claim_entry(sf_request r, int e);
    if (r.entry < 0) begin
      if (entry_owner[e] != null && entry_owner[e] != r)
        error($sformatf("entry %0d used by %s while %s still holds it", e, r.name(), entry_owner[e].name()));
      else if (outstanding[e] != 0)
        error($sformatf("entry %0d reused by %s with %0d responses outstanding", e, r.name(), outstanding[e]));
      if (eviction_active[e] && outstanding[e] == 0)
        eviction_active[e] = 0;
      r.entry = e;
      entry_owner[e] = r;
    end else if (r.entry != e)
      error($sformatf("%s snoops with entry %0d after using entry %0d", r.name(), e, r.entry));
  endfunction

  function void snoop(bit [63:0] data);
    bit [1:0]  kind = data[63:62];
    bit        group = data[61];
    bit [4:0]  target = data[60:56];
    bit [4:0]  e = data[55:51];
    bit [43:0] addr = data[43:0];
    snoops++;
    if (data[50:44] != 0)
      error($sformatf("snoop %h has bits [50:44] set", data));
    if (kind == 2'd3) begin
      error($sformatf("snoop %h has reserved kind 3", data));
      return;
    end
    if (banks_down && kind != SNP_REGION && !pending_window(addr))
      error($sformatf("snoop %h while the banks are off", data));
    if (kind == SNP_REGION)
      region_snoop(data);
    else
      line_snoop(kind, group, target, e, addr);
  endfunction

  function bit pending_window(bit [43:0] addr);
    longint line = longint'(addr[43:6]);
    if (!line_queue.exists(line) || line_queue[line].size() == 0)
      return 0;
    return no_lookup_allowed.exists(int'(line_queue[line][0].txn));
  endfunction

  function void line_snoop(bit [1:0] kind, bit group, bit [4:0] target, bit [4:0] e, bit [43:0] addr);
    longint    line = longint'(addr[43:6]);
    sf_request r;
    if (addr[5:0] != 0)
      error($sformatf("line snoop address %h has bits [5:0] set", addr));
    if (!line_queue.exists(line) || line_queue[line].size() == 0) begin
      error($sformatf("snoop to %s %0d for line %h, which no request waits for", group ? "group" : "agent", target, addr));
      return;
    end
    r = line_queue[line][0];
    if (!r.evaluated)
      evaluate(r, group ? 2 : 1);
    if (r.no_lookup) begin
      error($sformatf("%s snoops although it completed without a lookup", r.name()));
      return;
    end
    if (r.opcode == EVICT) begin
      error($sformatf("%s sends a snoop", r.name()));
      return;
    end
    if (kind != r.snoop_kind())
      error($sformatf("%s sends snoop kind %0d", r.name(), kind));
    claim_entry(r, e);
    if (group) begin
      bit [2:0] g = target[2:0];
      group_snoops++;
      if (target[4:3] != 0)
        error($sformatf("group snoop target %0d out of range", target));
      if (!r.coarse)
        error($sformatf("%s sends a group snoop but the line is tracked precisely", r.name()));
      else if (r.loose && !regions[r.region].possible[g] && !no_lookup_allowed.exists(int'(r.txn)))
        error($sformatf("%s snoops group %0d, which never touched the region", r.name(), g));
      else if (!r.loose && !r.expect_groups[g])
        error($sformatf("%s snoops group %0d, expected groups %b", r.name(), g, r.expect_groups));
      if (r.seen_groups[g])
        error($sformatf("%s snoops group %0d twice", r.name(), g));
      r.seen_groups[g] = 1;
      outstanding[e] += 4;
      for (int a = 4 * g; a < 4 * g + 4; a++)
        agents.take_snoop(a, kind, addr, e, cycle);
    end else begin
      if (r.coarse)
        error($sformatf("%s snoops agent %0d but the region is coarse", r.name(), target));
      else if (!r.loose && !r.expect_agents[target])
        error($sformatf("%s snoops agent %0d, expected agents %h", r.name(), target, r.expect_agents));
      if (r.seen_agents[target])
        error($sformatf("%s snoops agent %0d twice", r.name(), target));
      r.seen_agents[target] = 1;
      outstanding[e] += 1;
      agents.take_snoop(target, kind, addr, e, cycle);
    end
  endfunction

  // Every request of the region whose result has returned must have completed
  function void check_region_order(longint region);
    for (int l = 0; l < 16; l++)
      if (line_queue.exists(region * 16 + l))
        foreach (line_queue[region * 16 + l][i]) begin
          sf_request r = line_queue[region * 16 + l][i];
          if (r.evaluated && !r.completed)
            error($sformatf("region snoop for %h leaves before the completion of %s", region << 10, r.name()));
        end
  endfunction

  // The region's agents were invalidated, so the region restarts as a miss
  function void forget_region(longint region, int s);
    sf_region_view_t view = region_view(region, s);
    view.mode = risky[s] ? REGION_MAYBE : REGION_PRECISE;
    view.possible = 0;
    view.coarse_since = -1;
    regions[region] = view;
    for (int l = 0; l < 16; l++) begin
      sf_line_view_t line = line_view(region * 16 + l);
      line.sharers = 0;
      line.unique_copy = 0;
      store_line(region * 16 + l, line, s);
    end
  endfunction

  function bit evicts(sf_request r, longint region);
    if (r == null)
      return 0;
    return r.expect_evict && r.evict_region == region;
  endfunction

  function void region_snoop(bit [63:0] data);
    bit        group = data[61];
    bit [2:0]  g = data[58:56];
    bit [4:0]  e = data[55:51];
    bit [43:0] addr = data[43:0];
    longint    region = longint'(addr[43:10]);
    int        s = int'(addr[19:10]);
    bit        first = 0;
    region_snoops++;
    if (addr[9:0] != 0)
      error($sformatf("region snoop address %h has bits [9:0] set", addr));
    if (!group || data[60:59] != 0)
      error($sformatf("region snoop %h is not addressed to a group", data));
    if (exact[s]) begin
      sf_request r = entry_owner[e];
      if (!evicts(r, region) && unevaluated[s].size() == 1) begin
        r = unevaluated[s][0];
        evaluate(r, 3);
      end
      if (!evicts(r, region)) begin
        error($sformatf("region snoop for %h from entry %0d, which no request in set %0d evicts", addr, e, s));
        return;
      end
      claim_entry(r, e);
      first = r.seen_evict_groups == 0;
      if (!r.evict_groups[g] || r.seen_evict_groups[g])
        error($sformatf("%s sends region snoop to group %0d, expected groups %b", r.name(), g, r.evict_groups));
      r.seen_evict_groups[g] = 1;
    end else begin
      if (!eviction_active[e] || eviction_region[e] != region) begin
        sf_region_view_t view = region_view(region, s);
        if (entry_owner[e] != null)
          error($sformatf("region snoop from entry %0d while %s holds it", e, entry_owner[e].name()));
        else if (eviction_active[e] && outstanding[e] != 0)
          error($sformatf("entry %0d evicts region %h with %0d responses outstanding", e, addr, outstanding[e]));
        if (view.mode == REGION_PRECISE)
          error($sformatf("region %h evicted although it was never merged", addr));
        first = 1;
        eviction_active[e] = 1;
        eviction_region[e] = region;
        eviction_seen[e] = 0;
        eviction_allowed[e] = view.possible;
      end
      if (!eviction_allowed[e][g])
        error($sformatf("region %h evicted with group %0d, which never touched it", addr, g));
      if (eviction_seen[e][g])
        error($sformatf("region %h snooped twice in group %0d", addr, g));
      eviction_seen[e][g] = 1;
    end
    if (first) begin
      evictions++;
      eviction_cycle = cycle;
      check_region_order(region);
      if (!exact[s])
        forget_region(region, s);
    end
    outstanding[e] += 4;
    for (int a = 4 * g; a < 4 * g + 4; a++)
      agents.take_snoop(a, SNP_REGION, addr, e, cycle);
  endfunction

  // ----------------------------------------------------------------------
  // Responses and completions
  // ----------------------------------------------------------------------

  function void response_arrived(bit [4:0] e);
    if (outstanding[e] == 0 && unexpected_allowed > 0)
      unexpected_allowed--;
    else if (outstanding[e] == 0)
      error($sformatf("bench sent a response for entry %0d with none outstanding", e));
    else
      outstanding[e]--;
  endfunction

  function void completion(bit [47:0] data);
    bit [2:0]  kind = data[47:45];
    bit [11:0] txn = data[39:28];
    sf_request r;
    string     fault;
    completions++;
    if (!by_txn.exists(int'(txn)) || !by_txn[int'(txn)].accepted || by_txn[int'(txn)].completed) begin
      error($sformatf("completion %h for txn %0d, which no accepted request waits for", data, txn));
      return;
    end
    r = by_txn[int'(txn)];
    if (data[44:40] != r.agent || data[27:21] != r.node || data[20:3] != r.user || data[2:0] != r.opcode)
      error($sformatf("completion %h does not carry the fields of %s", data, r.name()));
    if (kind != r.completion_kind())
      error($sformatf("%s completes with kind %0d", r.name(), kind));
    if (r.after_failure)
      error($sformatf("%s completes although it was accepted after the rail was lost", r.name()));
    r.completed = 1;
    r.done_cycle = cycle;
    lifetime_sum += cycle - r.accept_cycle;
    lifetime_count++;
    if (r.opcode > IO_WRITE) begin
      free_txn(r);
      return;
    end

    if (line_queue[r.line][0] != r)
      error($sformatf("%s completes before the earlier %s to its line", r.name(), line_queue[r.line][0].name()));
    if (!r.evaluated)
      evaluate(r, 0);
    if (!r.no_lookup) begin
      if (r.coarse && r.loose && r.opcode != EVICT && r.seen_groups == 0 && !no_lookup_allowed.exists(int'(r.txn)))
        error($sformatf("%s completes a coarse lookup without group snoops", r.name()));
      if (!r.loose && (r.seen_agents != r.expect_agents || r.seen_groups != r.expect_groups))
        error($sformatf("%s completes after snoops %h/%b, expected %h/%b", r.name(),
                        r.seen_agents, r.seen_groups, r.expect_agents, r.expect_groups));
      if (r.expect_evict && r.seen_evict_groups != r.evict_groups)
        error($sformatf("%s completes after region snoops %b, expected %b", r.name(), r.seen_evict_groups, r.evict_groups));
    end
    if (r.entry >= 0) begin
      if (outstanding[r.entry] != 0)
        error($sformatf("%s completes with %0d responses outstanding", r.name(), outstanding[r.entry]));
      entry_owner[r.entry] = null;
    end
    fault = agents.check_completion(r);
    if (fault != "")
      error($sformatf("%s: %s", r.name(), fault));

    // Retire
    foreach (line_queue[r.line][i])
      if (line_queue[r.line][i] == r) begin
        line_queue[r.line].delete(i);
        break;
      end
    if (line_queue[r.line].size() == 0)
      line_queue.delete(r.line);
    if (no_lookup_allowed.exists(int'(r.txn)))
      no_lookup_allowed.delete(int'(r.txn));
    case (r.opcode)
      RD_SHARED: agents.take_grant(r.agent, r.addr, 0);
      RD_UNIQUE: agents.take_grant(r.agent, r.addr, 1);
      EVICT: agents.set_request(r.agent, r.line, 0);
      IO_WRITE: agents.io_write(r.line);
      default: ;
    endcase
    free_txn(r);
  endfunction

  // ----------------------------------------------------------------------
  // Power and state changes
  // ----------------------------------------------------------------------

  // Isolation came: waiting I/O requests may complete without a lookup
  function void banks_isolated();
    banks_down = 1;
    foreach (line_queue[line])
      foreach (line_queue[line][i])
        if (!line_queue[line][i].evaluated && !line_queue[line][i].caching)
          no_lookup_allowed[int'(line_queue[line][i].txn)] = 1;
    clear_filter();
  endfunction

  function void banks_awake();
    banks_down = 0;
  endfunction

  function int pending();
    int count = 0;
    foreach (by_txn[t])
      if (by_txn[t].accepted && !by_txn[t].completed && !by_txn[t].dropped)
        count++;
    return count;
  endfunction

  function int responses_outstanding();
    int count = 0;
    for (int e = 0; e < 32; e++)
      count += outstanding[e];
    return count;
  endfunction

endclass

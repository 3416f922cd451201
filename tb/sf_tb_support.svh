// ----------------------------------------------------------------------
// sf_tb_support.svh  Shared steps of the testbench runs
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------

task automatic finish();
  @(posedge clk);
  if (finished)
    return;
  finished = 1;
  if (ahb.protocol_fault)
    board.error(ahb.protocol_text);
  if (board.errors != 0)
    $display("BENCH FAIL %s", board.first_error);
  else
    $display("BENCH PASS");
  $finish;
endtask

function automatic void check(bit condition, string text);
  if (!condition)
    board.error(text);
endfunction

task automatic cycles(int count);
  repeat (count) @(posedge clk);
endtask

// ----------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------

task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
  bit fault;
  ahb.read(addr, data, fault);
  check(!fault, $sformatf("register %h read got an error response", addr));
endtask

task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
  bit fault;
  ahb.write(addr, data, fault);
  check(!fault, $sformatf("register %h write of %h got an error response", addr, data));
endtask

task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask, input string what);
  bit [31:0] data;
  reg_read(addr, data);
  check((data & mask) == (expected & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
endtask

task automatic reg_expect_error(input bit write, input bit [11:0] addr, input bit [31:0] data, input bit [2:0] size, input string what);
  bit [31:0] unused;
  bit        fault;
  ahb.access(write, addr, data, size, unused, fault);
  check(fault, $sformatf("%s: %s of %h with size %0d got no error response", what, write ? "write" : "read", addr, size));
endtask

task automatic power_state(output bit [2:0] state);
  bit [31:0] data;
  reg_read(REG_PWR_STATUS, data);
  state = data[2:0];
endtask

task automatic wait_power(input bit [2:0] wanted, input int limit);
  bit [2:0] state = 3'd7;
  longint   deadline = mesh.cycle + limit;
  while (state != wanted && mesh.cycle < deadline)
    power_state(state);
  check(state == wanted, $sformatf("power state %0d not reached, still %0d", wanted, state));
endtask

task automatic wait_quiesced(input int limit);
  bit [31:0] data = 0;
  longint    deadline = mesh.cycle + limit;
  while (!data[3] && mesh.cycle < deadline)
    reg_read(REG_STATUS, data);
  check(data[3], "STATUS.QUIESCED never set with LINK_EN clear");
endtask

task automatic wait_armed(input int limit);
  bit [31:0] data = 0;
  longint    deadline = mesh.cycle + limit;
  while (!data[3] && mesh.cycle < deadline)
    reg_read(REG_PWR_STATUS, data);
  check(data[3], "PWR_STATUS.ARMED never set after ARM");
endtask

// ----------------------------------------------------------------------
// Rail monitor
// ----------------------------------------------------------------------

int     off_time = 256;
bit     enable_seen = 0;
bit     good_seen = 0;
int     enable_falls = 0;
int     enable_rises = 0;
longint enable_fall_cycle = -1;
longint enable_rise_cycle = -1;
longint good_rise_cycle = -1;
bit     good_low_since_fall = 0;
bit     rail_checks = 0;

// The rail may be asked for again only after power-good was seen low and
// the off time has passed, and isolation comes a cycle before the request
// drops, so the bench forgets the filter contents at the fall.
always @(posedge clk) begin
  if (rail_checks && rst_n) begin
    if (enable_seen && !pwr_sf_en) begin
      enable_falls++;
      enable_fall_cycle = mesh.cycle;
      good_low_since_fall = 0;
      board.banks_isolated();
    end
    if (!enable_seen && pwr_sf_en) begin
      enable_rises++;
      enable_rise_cycle = mesh.cycle;
      check(good_low_since_fall, "pwr_sf_en rises again before pwr_good was seen low");
      check(mesh.cycle - enable_fall_cycle >= off_time,
            $sformatf("pwr_sf_en rises %0d cycles after it fell, under the off time of %0d", mesh.cycle - enable_fall_cycle, off_time));
      board.banks_awake();
    end
    if (!pwr_good)
      good_low_since_fall = 1;
    if (!good_seen && pwr_good)
      good_rise_cycle = mesh.cycle;
  end
  enable_seen = pwr_sf_en;
  good_seen = pwr_good;
end

// ----------------------------------------------------------------------
// Start and reset
// ----------------------------------------------------------------------

localparam int AHB_HOLD_OFF = 16;
longint release_cycle = 0;

// The rail comes up while the clk domain is still in reset
task automatic reset_hold();
  cycles(40);
  for (int i = 0; i < 500 && !pwr_good; i++)
    @(posedge clk);
  check(pwr_good, "pwr_good did not rise during the reset");
  cycles(4);
endtask

// The hclk domain takes two cycles to leave reset, so the first transfer
// starts on the edge after them
task automatic hclk_release();
  @(negedge hclk);
  hresetn = 1;
  repeat (2) @(negedge hclk);
endtask

// Both resets together, then wait for the link and the cleared banks
task automatic start();
  rst_n = 0;
  hresetn = 0;
  reset_hold();
  mesh.checking = 1;
  hclk_release();
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  wait_link(40);
  wait_ahb_ready();
  wait_power(PWR_ON, 3000);
  rail_checks = 1;
endtask

// Registers behind the clk domain answer from 16 cycles after the release
task automatic wait_ahb_ready();
  while (mesh.cycle < release_cycle + AHB_HOLD_OFF)
    @(posedge clk);
endtask

task automatic wait_link(input int limit);
  longint deadline = mesh.cycle + limit;
  while (!mesh.link && mesh.cycle < deadline)
    @(posedge clk);
  check(mesh.link, "req_link_active did not rise");
endtask

// Everything in flight is lost, in the bench as in the filter
task automatic clk_reset_begin();
  @(negedge clk);
  rst_n = 0;
  traffic_on = 0;
  @(posedge clk);
  board.reset_all();
  agents.reset();
  mesh.drop_all();
  board.lookups = 0;
  board.exact_merges = 0;
  board.evictions = 0;
endtask

// ----------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------

function automatic bit [43:0] address(int set_index, int region, int line);
  return line_address(10'(set_index), 24'(region), 4'(line));
endfunction

function automatic int new_region();
  next_region++;
  return next_region;
endfunction

function automatic sf_request make(bit [2:0] opcode, int agent, bit [43:0] addr);
  bit [6:0] node = opcode == IO_READ || opcode == IO_WRITE ? 7'(64 + agent) : 7'(agent);
  return board.create(opcode, 5'(agent), node, 18'(random.next()), addr);
endfunction

function automatic sf_request issue(bit [2:0] opcode, int agent, bit [43:0] addr);
  sf_request r = make(opcode, agent, addr);
  mesh.send(r);
  return r;
endfunction

task automatic wait_done(sf_request r, int limit);
  longint deadline = mesh.cycle + limit;
  while (!r.completed && mesh.cycle < deadline)
    @(posedge clk);
  check(r.completed, $sformatf("%s not completed after %0d cycles", r.name(), limit));
endtask

task automatic wait_first(sf_request r, int limit);
  longint deadline = mesh.cycle + limit;
  while (!r.evaluated && !r.completed && mesh.cycle < deadline)
    @(posedge clk);
  check(r.evaluated || r.completed, $sformatf("%s shows no output after %0d cycles", r.name(), limit));
endtask

// One request at a time, so that the set stays exact
task automatic serial(bit [2:0] opcode, int agent, bit [43:0] addr);
  sf_request r = issue(opcode, agent, addr);
  wait_done(r, 2000);
endtask

function automatic bit quiet();
  return board.pending() == 0 && mesh.idle() && agents.idle() && board.responses_outstanding() == 0;
endfunction

task automatic drain(int limit);
  longint deadline = mesh.cycle + limit;
  while (!quiet() && mesh.cycle < deadline)
    @(posedge clk);
  check(quiet(), $sformatf("traffic did not drain in %0d cycles: %0d requests, %0d responses outstanding",
                           limit, board.pending(), board.responses_outstanding()));
endtask

// Every agent drops every line it holds
task automatic flush_caches();
  for (int a = 0; a < 32; a++) begin
    longint lines [$];
    agents.held_lines(a, lines);
    foreach (lines[i])
      if (!agents.has_request(a, lines[i]))
        void'(issue(EVICT, a, {lines[i][37:0], 6'd0}));
  end
  drain(20000);
  check(agents.all_flushed(), "caches still hold lines after the flush");
endtask

// A set holding region "old" coarse for group "group": eight lines, then one of a new region
task automatic make_coarse(int set_index, int old, int group, int fresh);
  for (int l = 0; l < 8; l++)
    serial(RD_SHARED, 4 * group + l % 4, address(set_index, old, l));
  serial(RD_SHARED, 4 * group + 1, address(set_index, fresh, 0));
endtask

// Two coarse regions in a set and a full precise region, so that the
// next allocation of another region evicts region "first"
task automatic make_full(int set_index, int first, int second, int third, int group_first, int group_rest);
  for (int l = 0; l < 8; l++)
    serial(RD_SHARED, 4 * group_first + l % 4, address(set_index, first, l));
  for (int l = 0; l < 8; l++)
    serial(RD_SHARED, 4 * group_rest + l % 4, address(set_index, second, l));
  for (int l = 0; l < 8; l++)
    serial(RD_SHARED, 4 * group_rest + l % 4, address(set_index, third, l));
endtask

// ----------------------------------------------------------------------
// Random traffic on a pool of lines
// ----------------------------------------------------------------------

longint pool [$];

function automatic void make_pool(int sets, int regions_per_set, int lines_per_region, int first_set);
  pool.delete();
  for (int s = 0; s < sets; s++)
    for (int r = 0; r < regions_per_set; r++) begin
      int region = new_region();
      for (int l = 0; l < lines_per_region; l++)
        pool.push_back(longint'(address(first_set + 37 * s, region, l) >> 6));
    end
endfunction

// One request from a random agent, chosen by what its cache holds
function automatic bit random_request();
  longint line = pool[random.range(0, pool.size() - 1)];
  int     agent = random.range(0, 39);
  bit [2:0] opcode;
  if (agent >= 32) begin
    opcode = random.chance(50) ? IO_READ : IO_WRITE;
    void'(issue(opcode, agent - 32, {line[37:0], 6'd0}));
    return 1;
  end
  if (agents.has_request(agent, line))
    return 0;
  case (agents.state(agent, line))
    INVALID: opcode = random.chance(60) ? RD_SHARED : RD_UNIQUE;
    SHARED:  opcode = random.chance(40) ? RD_UNIQUE : EVICT;
    default: opcode = EVICT;
  endcase
  void'(issue(opcode, agent, {line[37:0], 6'd0}));
  return 1;
endfunction

task automatic random_traffic(int percent, int backlog);
  while (traffic_on) begin
    @(posedge clk);
    if (traffic_on && mesh.requests.size() < backlog && random.chance(percent))
      void'(random_request());
  end
endtask

// Register counts against what the bench saw
task automatic check_counters(string what);
  bit [31:0] lookups;
  bit [31:0] merges;
  bit [31:0] evictions;
  reg_read(REG_LOOKUPS, lookups);
  reg_read(REG_MERGES, merges);
  reg_read(REG_EVICTIONS, evictions);
  $display("%s: LOOKUPS %0d (bench %0d), MERGES %0d (at least %0d), EVICTIONS %0d (bench %0d)",
           what, lookups, board.lookups, merges, board.exact_merges, evictions, board.evictions);
  if (lookups_exact)
    check(lookups == 32'(board.lookups), $sformatf("%s: LOOKUPS %0d, expected %0d", what, lookups, board.lookups));
  check(evictions == 32'(board.evictions), $sformatf("%s: EVICTIONS %0d, expected %0d", what, evictions, board.evictions));
  check(merges >= 32'(board.exact_merges) && merges >= evictions,
        $sformatf("%s: MERGES %0d below %0d merges seen or %0d evictions", what, merges, board.exact_merges, evictions));
endtask

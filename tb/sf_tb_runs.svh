// ----------------------------------------------------------------------
// sf_tb_runs.svh  The runs of the testbench, one task each
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Sustained workload
// ----------------------------------------------------------------------

// Each slot owns one set and walks through regions of eight lines shared
// by one group: per line one allocating read, three reads that hit and
// three I/O reads, so 1 lookup in 7 allocates. From the fourth region on,
// every region's first allocation merges the region before it and evicts
// a coarse entry, whose one group answers with four responses.
localparam int SLOTS = 24;
localparam int STEPS = 7;

int        slot_set [SLOTS];
int        slot_group [SLOTS];
int        slot_region [SLOTS];
int        slot_regions_done [SLOTS];
int        line_step [SLOTS][8];
sf_request line_last [SLOTS][8];

function automatic bit line_free(sf_request r);
  if (r == null)
    return 1;
  return r.completed;
endfunction

function automatic bit workload_request();
  int first = random.range(0, SLOTS - 1);
  for (int k = 0; k < SLOTS; k++) begin
    int slot = (first + k) % SLOTS;
    int done = 0;
    int start_line = random.range(0, 7);
    for (int i = 0; i < 8; i++) begin
      int l = (start_line + i) % 8;
      if (line_step[slot][l] >= STEPS && line_free(line_last[slot][l]))
        done++;
    end
    if (done == 8) begin
      slot_region[slot] = new_region();
      slot_regions_done[slot]++;
      for (int l = 0; l < 8; l++) begin
        line_step[slot][l] = 0;
        line_last[slot][l] = null;
      end
    end
    for (int i = 0; i < 8; i++) begin
      int l = (start_line + i) % 8;
      int step = line_step[slot][l];
      if (step < STEPS && line_free(line_last[slot][l])) begin
        bit [43:0] addr = address(slot_set[slot], slot_region[slot], l);
        int        g = slot_group[slot];
        if (step < 4)
          line_last[slot][l] = issue(RD_SHARED, 4 * g + (l + step) % 4, addr);
        else
          line_last[slot][l] = issue(IO_READ, random.range(0, 7), addr);
        line_step[slot][l] = step + 1;
        return 1;
      end
    end
  end
  return 0;
endfunction

task automatic workload_traffic();
  while (traffic_on) begin
    @(posedge clk);
    if (traffic_on && mesh.requests.size() < 3)
      void'(workload_request());
  end
endtask

task automatic run_workload();
  int        window = 6000;
  int        delay = 4;
  bit [31:0] lookups_start, lookups_end, merges_start, merges_end, evictions_start, evictions_end;
  longint    start_cycle, end_cycle, answers_start, life_sum_start, life_count_start;
  longint    return_sum_start, return_count_start, turn_sum_start, turn_count_start;
  real       rate, responses, lifetime, credit_return, turn;
  int        least_regions;
  longint    deadline;

  watchdog_cycles = 40000;
  agents.delay_low = delay;
  agents.delay_high = delay;
  start();
  for (int slot = 0; slot < SLOTS; slot++) begin
    slot_set[slot] = (slot * 41 + 7) % 1024;
    slot_group[slot] = slot % 8;
    slot_region[slot] = new_region();
    slot_regions_done[slot] = 0;
    for (int l = 0; l < 8; l++) begin
      line_step[slot][l] = 0;
      line_last[slot][l] = null;
    end
  end
  traffic_on = 1;
  fork
    workload_traffic();
  join_none

  // Warm up until every set has evicted
  deadline = mesh.cycle + 20000;
  do begin
    cycles(100);
    least_regions = 1000;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_regions_done[slot] < least_regions)
        least_regions = slot_regions_done[slot];
  end while (least_regions < 4 && mesh.cycle < deadline);
  check(least_regions >= 4, "workload warm-up did not reach steady overflow");

  // Measured window
  reg_read(REG_LOOKUPS, lookups_start);
  reg_read(REG_MERGES, merges_start);
  reg_read(REG_EVICTIONS, evictions_start);
  start_cycle = mesh.cycle;
  answers_start = mesh.sent1;
  life_sum_start = board.lifetime_sum;
  life_count_start = board.lifetime_count;
  return_sum_start = mesh.return_sum;
  return_count_start = mesh.return_count;
  turn_sum_start = mesh.turn_sum;
  turn_count_start = mesh.turn_count;
  cycles(window);
  reg_read(REG_LOOKUPS, lookups_end);
  end_cycle = mesh.cycle;
  reg_read(REG_MERGES, merges_end);
  reg_read(REG_EVICTIONS, evictions_end);

  // The two LOOKUPS reads cross the same way, so their delays cancel
  rate = real'(lookups_end - lookups_start) * 1000.0 / real'(end_cycle - start_cycle);
  responses = real'(mesh.sent1 - answers_start) / real'(end_cycle - start_cycle);
  lifetime = real'(board.lifetime_sum - life_sum_start) / real'(board.lifetime_count - life_count_start);
  credit_return = real'(mesh.return_sum - return_sum_start) / real'(mesh.return_count - return_count_start + 1);
  turn = real'(mesh.turn_sum - turn_sum_start) / real'(mesh.turn_count - turn_count_start + 1);
  $display("workload window %0d cycles: %0d lookups, %0.1f per kcycle", end_cycle - start_cycle, lookups_end - lookups_start, rate);
  $display("workload responses %0.3f per cycle, merges %0d, evictions %0d in the window",
           responses, merges_end - merges_start, evictions_end - evictions_start);
  $display("workload mean entry lifetime %0.1f cycles, credit return %0.1f cycles, mesh stop turn %0.1f cycles",
           lifetime, credit_return, turn);
  $display("workload snoop response delay %0d cycles after the snoop", delay);
  $display("FIGURE lookups_per_kcycle %0d", int'(rate));

  traffic_on = 0;
  drain(5000);
  check_counters("workload");
endtask

// ----------------------------------------------------------------------
// Uncontended latency
// ----------------------------------------------------------------------

localparam int LATENCY_CASES = 26;
int next_set = 3;

function automatic string latency_name(int kind);
  case (kind)
    0:  return "RD_SHARED miss";
    1:  return "RD_SHARED shared";
    2:  return "RD_SHARED unique other";
    3:  return "RD_SHARED unique own";
    4:  return "RD_SHARED coarse";
    5:  return "RD_UNIQUE miss";
    6:  return "RD_UNIQUE shared";
    7:  return "RD_UNIQUE unique other";
    8:  return "RD_UNIQUE unique own";
    9:  return "RD_UNIQUE coarse";
    10: return "EVICT shared";
    11: return "EVICT unique";
    12: return "EVICT other";
    13: return "IO_READ unique";
    14: return "IO_READ coarse";
    15: return "IO_READ miss";
    16: return "IO_READ shared";
    17: return "IO_WRITE shared";
    18: return "IO_WRITE unique";
    19: return "IO_WRITE coarse";
    20: return "IO_WRITE miss";
    21: return "merge of another region";
    22: return "merge of own region";
    23: return "merge with eviction";
    24: return "reserved opcode 6";
    default: return "reserved opcode 7";
  endcase
endfunction

// Sets up one outcome row in a fresh set, then sends the measured request
task automatic latency_case(int kind, int shift, output int latency, output int parity);
  int        s = next_set;
  int        region = new_region();
  int        other = new_region();
  bit [43:0] line = address(s, region, 3);
  bit [2:0]  opcode;
  int        agent = 1;
  sf_request r;
  next_set = (next_set + 13) % 1024;
  case (kind)
    1, 16:  serial(RD_SHARED, 2, line);
    2, 7, 13, 18: serial(RD_UNIQUE, 2, line);
    3, 8, 11: serial(RD_UNIQUE, 1, line);
    6, 17: begin
      serial(RD_SHARED, 2, line);
      serial(RD_SHARED, 3, line);
    end
    10: begin
      serial(RD_SHARED, 1, line);
      serial(RD_SHARED, 2, line);
    end
    4, 9, 14, 19: make_coarse(s, region, 2, other);
    21: begin
      for (int l = 0; l < 8; l++)
        serial(RD_SHARED, 8 + l % 4, address(s, region, l));
      line = address(s, other, 0);
    end
    22: begin
      for (int l = 0; l < 8; l++)
        serial(RD_SHARED, 8 + l % 4, address(s, region, l));
      line = address(s, region, 9);
      agent = 13;
    end
    23: begin
      make_full(s, region, other, new_region(), 2, 3);
      line = address(s, new_region(), 0);
      agent = 20;
    end
    default: ;
  endcase
  case (kind)
    0, 1, 2, 3, 4, 21, 23: opcode = RD_SHARED;
    5, 6, 7, 8, 9, 22: opcode = RD_UNIQUE;
    10, 11, 12: opcode = EVICT;
    13, 14, 15, 16: opcode = IO_READ;
    17, 18, 19, 20: opcode = IO_WRITE;
    24: opcode = 3'd6;
    default: opcode = 3'd7;
  endcase
  drain(2000);
  cycles(12 + shift);
  r = issue(opcode, agent, line);
  wait_done(r, 2000);
  latency = int'((r.first_cycle >= 0 ? r.first_cycle : r.done_cycle) - r.accept_cycle - 1);
  parity = int'(r.accept_cycle % 2);
  drain(2000);
endtask

// ----------------------------------------------------------------------
// Allocation, merge victims and sharer removal
// ----------------------------------------------------------------------

// An unused set of the given bank, from the latency sequence of sets
function automatic int fresh_set(int bank);
  int s = next_set;
  while (s % 4 != bank) begin
    next_set = (next_set + 13) % 1024;
    s = next_set;
  end
  next_set = (next_set + 13) % 1024;
  return s;
endfunction

// A read for ownership from an agent that holds nothing in the set shows
// the line's state through its snoops, which the bank model predicts
task automatic probe(int agent, bit [43:0] addr);
  serial(RD_UNIQUE, agent, addr);
endtask

// Eight ways of one region, then a ninth line of it merges the region itself
task automatic own_merge_trial(int s);
  int region = new_region();
  for (int l = 0; l < 8; l++)
    serial(RD_SHARED, 8 + l % 4, address(s, region, l));
  serial(RD_UNIQUE, 13, address(s, region, 9));
  probe(20, address(s, region, 0));
  probe(21, address(s, region, 9));
endtask

// Ways 0 to 4 hold the requester's region with age 3, and among the other
// regions way 7 alone has age 2, so its region is merged
task automatic victim_age_trial(int s);
  int own = new_region();
  int aged = new_region();
  int young = new_region();
  for (int l = 0; l < 7; l++)
    serial(RD_SHARED, 1, address(s, own, l));
  serial(RD_SHARED, 5, address(s, aged, 0));
  serial(EVICT, 1, address(s, own, 5));
  serial(EVICT, 1, address(s, own, 6));
  serial(RD_SHARED, 9, address(s, young, 0));
  serial(RD_SHARED, 9, address(s, young, 1));
  serial(RD_SHARED, 2, address(s, own, 7));
  probe(20, address(s, aged, 0));
  probe(21, address(s, young, 1));
  probe(22, address(s, own, 7));
endtask

// The oldest other way is way 7, and its region's lowest way is way 6,
// which the request then takes
task automatic victim_lowest_trial(int s);
  int own = new_region();
  int merged = new_region();
  int gone = new_region();
  for (int l = 0; l < 6; l++)
    serial(RD_SHARED, 1, address(s, own, l));
  serial(RD_SHARED, 3, address(s, gone, 0));
  serial(RD_SHARED, 5, address(s, merged, 0));
  serial(EVICT, 3, address(s, gone, 0));
  serial(RD_SHARED, 6, address(s, merged, 1));
  serial(RD_SHARED, 2, address(s, own, 6));
  probe(20, address(s, own, 6));
  probe(21, address(s, merged, 1));
endtask

// An EVICT removes exactly its own agent from a way that agent 6 shares,
// with a different agent in each way
task automatic evict_trial(int s);
  int region = new_region();
  for (int l = 0; l < 8; l++) begin
    serial(RD_SHARED, (20 + 5 * l) % 32, address(s, region, l));
    serial(RD_SHARED, 6, address(s, region, l));
  end
  for (int l = 0; l < 8; l++)
    serial(EVICT, (20 + 5 * l) % 32, address(s, region, l));
  for (int l = 0; l < 8; l++)
    probe(1, address(s, region, l));
endtask

task automatic allocation_trials();
  for (int bank = 0; bank < 4; bank++) begin
    own_merge_trial(fresh_set(bank));
    victim_age_trial(fresh_set(bank));
    victim_lowest_trial(fresh_set(bank));
    evict_trial(fresh_set(bank));
  end
  drain(2000);
endtask

task automatic run_latency();
  int worst = 0;
  watchdog_cycles = 60000;
  agents.delay_low = 2;
  agents.delay_high = 2;
  start();
  for (int kind = 0; kind < LATENCY_CASES; kind++) begin
    bit covered [2] = '{0, 0};
    for (int shift = 0; shift < 6 && !(covered[0] && covered[1]); shift++) begin
      int latency, parity;
      latency_case(kind, shift, latency, parity);
      if (covered[parity])
        continue;
      covered[parity] = 1;
      $display("latency %-24s parity %0d: %0d cycles", latency_name(kind), parity, latency);
      if (latency > worst)
        worst = latency;
      check(latency <= 9, $sformatf("%s takes %0d cycles to its first output, over the bound of 9", latency_name(kind), latency));
    end
    check(covered[0] && covered[1], $sformatf("%s not measured on both clock parities", latency_name(kind)));
  end
  $display("FIGURE uncontended_latency_cycles %0d", worst);
  allocation_trials();
  check_counters("latency");
endtask

// ----------------------------------------------------------------------
// Reset of the clk domain alone
// ----------------------------------------------------------------------

task automatic run_reset_clk();
  bit [31:0] data;
  bit        fault;
  bit [31:0] caught_data;
  bit        caught_fault;
  bit        caught_done = 0;
  sf_request first;
  watchdog_cycles = 30000;
  agents.delay_low = 1;
  agents.delay_high = 12;
  start();
  reg_write(REG_PWR_OFF_TIME, 32'h1234);
  reg_expect(REG_PWR_OFF_TIME, 32'h1234, 32'hFFFF, "PWR_OFF_TIME before the clk reset");
  make_pool(4, 3, 4, 100);
  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(1500);
  check(board.pending() != 0, "no request in flight when rst_n falls");

  // A read caught in the crossing by the reset either errs or reads the value
  fork
    begin
      ahb.read(REG_PWR_OFF_TIME, caught_data, caught_fault);
      caught_done = 1;
    end
  join_none
  cycles(4);
  clk_reset_begin();
  while (!caught_done)
    @(posedge clk);
  check(caught_fault || caught_data == 32'h1234,
        $sformatf("PWR_OFF_TIME read caught by the clk reset gives %h without an error", caught_data));

  // The hclk domain answers on its own meanwhile
  reg_expect(REG_ID, 32'h5346_0100, '1, "ID during the clk reset");
  reg_expect_error(0, REG_CTRL, 0, 3'b010, "CTRL read during the clk reset");
  reg_expect_error(1, REG_PWR_OFF_TIME, 32'h55, 3'b010, "PWR_OFF_TIME write during the clk reset");
  check(!req_link_active, "req_link_active high during the clk reset");

  // The first message waits for the first credit after the release
  first = issue(RD_UNIQUE, 3, address(200, new_region(), 0));
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;

  // Registers behind the clk domain refuse until the hold-off ends, and
  // answer in its first cycle after
  ahb.read(REG_PWR_OFF_TIME, data, fault);
  check(fault, "PWR_OFF_TIME read just after the clk reset release got no error response");
  wait_ahb_ready();
  ahb.read(REG_PWR_OFF_TIME, data, fault);
  check(!fault && data[15:0] == 16'd256,
        $sformatf("PWR_OFF_TIME read %0d cycles after the clk reset release gives %h%s",
                  AHB_HOLD_OFF, data, fault ? " with an error" : ""));

  wait_link(20);
  check(mesh.link_rise_cycle - release_cycle <= 9,
        $sformatf("req_link_active rose %0d cycles after rst_n was released", mesh.link_rise_cycle - release_cycle - 1));
  wait_done(first, 3000);
  check(first.sent_cycle == mesh.first_pulse0_cycle, "first request not sent with the first credit");
  $display("reset_clk: link up %0d cycles after release, first request accepted at the first credit, completed after %0d cycles",
           mesh.link_rise_cycle - release_cycle - 1, first.done_cycle - first.accept_cycle);
  reg_expect(REG_CTRL, 32'd1, '1, "CTRL after the clk reset");
  reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, "ERR_STATUS after the clk reset");

  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(1500);
  second_clk_reset();
  traffic_on = 0;
  drain(5000);
  check_counters("reset_clk");
endtask

// A second clk reset in mid-traffic. From the release on, writes follow
// each other back to back. Those refused must have started within the
// hold-off, and the first that is accepted must take effect.
task automatic second_clk_reset();
  bit [31:0] data;
  bit        fault = 1;
  int        tries = 0;
  longint    started;
  sf_request first;
  check(board.pending() != 0, "no request in flight when rst_n falls again");
  clk_reset_begin();
  cycles(10);
  first = issue(IO_READ, 4, address(201, new_region(), 0));
  @(negedge hclk);
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  while (fault && tries < 40) begin
    started = mesh.cycle;
    ahb.transfer_now(1, REG_PWR_OFF_TIME, 32'h0400 + tries, 3'b010, data, fault);
    if (fault)
      check(started < release_cycle + AHB_HOLD_OFF,
            $sformatf("PWR_OFF_TIME write %0d cycles after the clk reset release got an error response", started - release_cycle));
    tries++;
  end
  reg_expect(REG_PWR_OFF_TIME, 32'h0400 + tries - 1, '1, "first accepted write after the clk reset");
  $display("reset_clk: first write accepted %0d cycles after the release, after %0d refused",
           started - release_cycle, tries - 1);

  wait_link(20);
  wait_done(first, 3000);
  check(first.sent_cycle == mesh.first_pulse0_cycle, "first request after the second clk reset not sent with the first credit");
  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(800);
endtask

// ----------------------------------------------------------------------
// Reset of the hclk domain alone
// ----------------------------------------------------------------------

// A one-cycle hresetn pulse sampled at edge R0, and a transfer whose address
// phase is sampled at edge R1, R2 or R3 ("edge" 1 to 3)
task automatic pulse_transfer(int edge_after, bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size,
                              output bit [31:0] rdata, output bit fault);
  while (ahb.busy)
    @(negedge hclk);
  repeat (30) @(negedge hclk);
  hresetn = 0;
  @(negedge hclk);
  hresetn = 1;
  repeat (edge_after - 1) @(negedge hclk);
  ahb.transfer_now(write, addr, wdata, size, rdata, fault);
endtask

// A negative count of wait states is not checked
task automatic pulse_expect(int edge_after, bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size,
                            bit [31:0] expected, int waits, int error_waits, string what);
  bit [31:0] data;
  bit        fault;
  pulse_transfer(edge_after, write, addr, wdata, size, data, fault);
  check(!fault && data == expected && (waits < 0 || ahb.waits == waits) && ahb.error_waits == error_waits,
        $sformatf("%s at R%0d after a one-cycle hresetn pulse: %s, data %h, %0d wait states, %0d with HRESP high; expected OKAY, %h, %0d and %0d",
                  what, edge_after, fault ? "ERROR" : "OKAY", data, ahb.waits, ahb.error_waits, expected, waits, error_waits));
endtask

// The transfer in the first cycle after a one-cycle pulse, the one that
// starts while the slave is in reset, and the first after the domain
// leaves reset, which waits for the crossing of the first
task automatic hresetn_pulse_cases();
  bit [31:0] data;
  bit        fault;
  pulse_expect(1, 0, REG_ID, 32'd0, 3'b010, 32'h5346_0100, 0, 0, "ID read");
  pulse_expect(1, 0, REG_PWR_OFF_TIME, 32'd0, 3'b010, 32'd0, 1, 0, "PWR_OFF_TIME read");
  pulse_expect(1, 0, 12'h040, 32'd0, 3'b010, 32'd0, 1, 1, "unmapped read");
  pulse_expect(1, 1, REG_PWR_OFF_TIME, 32'h0111, 3'b000, 32'd0, 1, 1, "byte write");
  pulse_expect(2, 0, REG_ID, 32'd0, 3'b010, 32'd0, 0, 0, "ID read");
  pulse_expect(2, 1, REG_PWR_OFF_TIME, 32'h0222, 3'b010, 32'd0, 0, 0, "PWR_OFF_TIME write");
  reg_expect(REG_PWR_OFF_TIME, 32'h0777, '1, "PWR_OFF_TIME after a write sampled at R2");
  pulse_expect(3, 0, REG_PWR_OFF_TIME, 32'd0, 3'b010, 32'h0777, -1, 0, "PWR_OFF_TIME read");

  // The write sampled at R1 crosses and takes effect, and the read that
  // follows at once waits for that crossing to close
  pulse_expect(1, 1, REG_PWR_OFF_TIME, 32'h0333, 3'b010, 32'd0, 1, 0, "PWR_OFF_TIME write");
  ahb.transfer_now(0, REG_PWR_OFF_TIME, 32'd0, 3'b010, data, fault);
  check(!fault && data == 32'h0333, $sformatf("PWR_OFF_TIME read at R4 after a write at R1 gives %h%s",
                                              data, fault ? " with an error" : ""));
  $display("reset_hclk: read at R4 after a write at R1 took %0d wait states", ahb.waits);
  reg_write(REG_PWR_OFF_TIME, 32'h0777);
endtask

task automatic run_reset_hclk();
  bit [31:0] data;
  bit        fault;
  longint    falls;
  longint    lookups_before;
  watchdog_cycles = 30000;
  agents.delay_low = 1;
  agents.delay_high = 12;
  start();
  reg_write(REG_PWR_OFF_TIME, 32'h0777);
  make_pool(4, 3, 4, 300);
  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(800);
  falls = mesh.link_fall_cycle;
  lookups_before = board.lookups;

  // A write abandoned in flight may or may not take effect
  fork
    begin
      bit ignored;
      ahb.write(REG_PWR_OFF_TIME, 32'h0555, ignored);
    end
  join_none
  repeat (3) @(negedge hclk);
  hresetn = 0;
  repeat (3) @(posedge hclk);
  for (int i = 0; i < 4; i++) begin
    @(negedge hclk);
    check(ahb_hreadyout, "ahb_hreadyout low during the hclk reset");
  end
  while (ahb.busy)
    @(posedge hclk);

  // A transfer before the domain leaves reset is not performed, and one in
  // its first cycle out of reset is
  @(negedge hclk);
  hresetn = 1;
  ahb.transfer_now(1, REG_PWR_OFF_TIME, 32'h0999, 3'b010, data, fault);
  check(!fault && data == 32'd0, "transfer before the hclk domain left reset got an error or read data");
  ahb.transfer_now(0, REG_PWR_OFF_TIME, 32'd0, 3'b010, data, fault);
  check(!fault && (data == 32'h0777 || data == 32'h0555),
        $sformatf("first read after the hclk reset gives %h%s", data, fault ? " with an error" : ""));
  $display("reset_hclk: PWR_OFF_TIME reads %h after the abandoned write", data);
  reg_expect(REG_CTRL, 32'd1, '1, "CTRL kept through the hclk reset");
  reg_expect(REG_ID, 32'h5346_0100, '1, "ID after the hclk reset");
  if (data != 32'h0777)
    reg_write(REG_PWR_OFF_TIME, 32'h0777);
  hresetn_pulse_cases();

  cycles(800);
  check(mesh.link_fall_cycle == falls, "the link fell during the hclk reset");
  check(board.lookups > lookups_before, "traffic stopped during the hclk reset");
  traffic_on = 0;
  drain(5000);
  check_counters("reset_hclk");
endtask

// ----------------------------------------------------------------------
// Banks off and wake
// ----------------------------------------------------------------------

bit off_refused;
int sweep_late_aborts = 0;

// OFF is written while armed, and a caching request is sent "offset" cycles
// after the write starts, so that it lands before the command crosses, in
// STOPPING or after isolation
task automatic off_trial(int offset, output bit aborted);
  bit [31:0] data;
  int        falls = enable_falls;
  sf_request r;
  longint    started;
  flush_caches();
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  started = mesh.cycle;
  off_refused = 0;
  fork
    ahb.write(REG_PWR_CMD, 32'd2, off_refused);
  join_none
  for (int i = 0; i < offset; i++) begin
    if (i % 3 == 0)
      void'(issue(IO_READ, i % 8, address(next_set + 1 + i, 5, 0)));
    cycles(1);
  end
  r = issue(RD_SHARED, 6, address(next_set, new_region(), 1));
  next_set = (next_set + 13) % 1024;
  wait_done(r, 6000);
  while (ahb.busy)
    @(posedge clk);
  cycles(20);
  aborted = enable_falls == falls;
  reg_read(REG_ERR_STATUS, data);
  if (aborted) begin
    check(data[2], $sformatf("OFF sweep offset %0d: banks stayed on but ABORT not set", offset));
    reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h0F, "state after an abort");
    reg_write(REG_ERR_STATUS, 32'd4);
  end else begin
    check(!off_refused, $sformatf("OFF sweep offset %0d: OFF refused but the banks went off", offset));
    check(!data[2], $sformatf("OFF sweep offset %0d: ABORT set although the banks went off", offset));
    check(r.accept_cycle >= enable_fall_cycle - 3,
          $sformatf("OFF sweep offset %0d: request accepted %0d cycles before pwr_sf_en fell did not abort",
                    offset, enable_fall_cycle - r.accept_cycle));
    check(r.first_cycle >= good_rise_cycle + 256, "waking request looked up before the sets were cleared");
    wait_power(PWR_ON, 3000);
  end
  if (aborted && !off_refused)
    sweep_late_aborts++;
  $display("OFF sweep offset %2d: %s, request accepted %0d cycles after the OFF write started%s",
           offset, aborted ? (off_refused ? "aborted before OFF arrived" : "aborted after OFF arrived") : "banks went off",
           r.accept_cycle - started,
           aborted ? "" : $sformatf(" and %0d cycles after pwr_sf_en fell", r.accept_cycle - enable_fall_cycle));
endtask

task automatic run_banks_off();
  bit [31:0] lookups_before, lookups_after;
  int        set_index = 517;
  int        region = new_region();
  int        aborts = 0;
  int        entries = 0;
  int        waited = 0;
  sf_request r;
  sf_request stream [$];
  watchdog_cycles = 90000;
  lookups_exact = 0;
  agents.delay_low = 2;
  agents.delay_high = 6;
  regulator.rise_ns = 40.0;
  regulator.fall_ns = 30.0;
  start();
  off_time = 40;
  reg_write(REG_PWR_OFF_TIME, 32'd40);

  // OFF without ARM
  reg_expect_error(1, REG_PWR_CMD, 32'd2, 3'b010, "OFF without ARM");
  cycles(60);
  check(pwr_sf_en, "pwr_sf_en fell after an OFF without ARM");
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h1F, "state after an OFF without ARM");

  // Abort while armed
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  serial(RD_SHARED, 5, address(33, new_region(), 0));
  cycles(20);
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h1F, "ARMED cleared by a caching request");
  reg_expect(REG_ERR_STATUS, 32'd4, 32'd4, "ABORT after a caching request while armed");
  reg_write(REG_ERR_STATUS, 32'd4);
  reg_expect(REG_ERR_STATUS, 32'd0, 32'd4, "ABORT cleared by writing one");
  reg_expect_error(1, REG_PWR_CMD, 32'd2, 3'b010, "OFF after an abort");

  // A caching request swept across the OFF write, its crossing and STOPPING
  for (int offset = 0; offset <= 26; offset += 2) begin
    bit aborted;
    off_trial(offset, aborted);
    if (aborted)
      aborts++;
    else
      entries++;
  end
  check(aborts != 0 && entries != 0, $sformatf("OFF sweep found %0d aborts and %0d entries, expected both", aborts, entries));
  $display("OFF sweep: %0d aborts, %0d of them after OFF was accepted, %0d entries", aborts, sweep_late_aborts, entries);

  // A coarse region stays in the filter through the flush
  flush_caches();
  make_coarse(set_index, region, 3, new_region());
  flush_caches();
  serial(IO_READ, 0, address(set_index, region, 4));

  // I/O requests around isolation, some waiting for a bank when it comes
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  fork
    for (int i = 0; i < 24; i++) begin
      bit [2:0] opcode = i % 3 == 0 ? IO_WRITE : i % 3 == 1 ? IO_READ : EVICT;
      stream.push_back(issue(opcode, 20 + i % 8, address(set_index, region, i % 8)));
      cycles(2);
    end
  join_none
  reg_write(REG_PWR_CMD, 32'd2);
  wait_power(PWR_OFF, 3000);
  check(mesh.cycle - enable_fall_cycle >= off_time, "OFF reached before the off time");
  check(!pwr_good, "OFF reached with the rail still up");
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_OFF}, 32'h1F, "state in OFF");
  drain(3000);
  foreach (stream[i]) begin
    check(stream[i].completed, $sformatf("%s around isolation never completed", stream[i].name()));
    if (stream[i].no_lookup && stream[i].opcode != EVICT && stream[i].accept_cycle < enable_fall_cycle - 1)
      waited++;
  end
  $display("banks_off: %0d I/O requests accepted before isolation completed without a lookup", waited);
  check(waited != 0, "no I/O request was waiting for a bank when isolation came");

  // I/O requests in OFF complete without a lookup
  reg_read(REG_LOOKUPS, lookups_before);
  for (int i = 0; i < 12; i++) begin
    bit [2:0] opcode = i % 3 == 0 ? IO_WRITE : i % 3 == 1 ? IO_READ : EVICT;
    void'(issue(opcode, i % 8, address(i % 2 ? set_index : 600 + i, region, i % 8)));
  end
  drain(2000);
  reg_read(REG_LOOKUPS, lookups_after);
  check(lookups_after == lookups_before, $sformatf("%0d lookups counted in OFF", lookups_after - lookups_before));
  reg_expect_error(1, REG_BIST_CTRL, 32'd3, 3'b010, "BIST start in OFF");

  // A waiting caching request wakes the banks, which come back empty
  r = issue(RD_UNIQUE, 14, address(set_index, region, 2));
  wait_done(r, 6000);
  check(r.first_cycle >= good_rise_cycle + 256, "waking request looked up before the sets were cleared");
  wait_power(PWR_ON, 3000);
  serial(IO_READ, 0, address(set_index, region, 5));

  // Early wake: a caching request in OFF_WAIT while the rail is slow to fall
  flush_caches();
  regulator.fall_ns = 400.0;
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  reg_write(REG_PWR_CMD, 32'd2);
  while (pwr_sf_en)
    @(posedge clk);
  r = issue(RD_SHARED, 9, address(700, new_region(), 0));
  wait_done(r, 8000);
  check(enable_rise_cycle > enable_fall_cycle && r.first_cycle >= good_rise_cycle + 256, "early wake not held back");
  wait_power(PWR_ON, 3000);
  regulator.fall_ns = 30.0;

  // Wake by command
  flush_caches();
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  reg_write(REG_PWR_CMD, 32'd2);
  wait_power(PWR_OFF, 3000);
  reg_write(REG_PWR_CMD, 32'd4);
  wait_power(PWR_ON, 3000);

  // Late pwr_good: the banks stay isolated until it rises
  flush_caches();
  regulator.rise_ns = 600.0;
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  reg_write(REG_PWR_CMD, 32'd2);
  wait_power(PWR_OFF, 3000);
  r = issue(RD_UNIQUE, 11, address(701, new_region(), 0));
  cycles(150);
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_WAKE_WAIT}, 32'h1F, "waiting for a late pwr_good");
  wait_done(r, 8000);
  check(r.first_cycle >= good_rise_cycle + 256, "request looked up before a late pwr_good and the clearing");
  wait_power(PWR_ON, 3000);
  regulator.rise_ns = 40.0;

  traffic_on = 0;
  drain(3000);
  check_counters("banks_off");
endtask

// ----------------------------------------------------------------------
// Loss of the rail with the banks on
// ----------------------------------------------------------------------

// Software restores the rail and resets the node
task automatic restore_after_loss();
  regulator.fault = 0;
  while (!pwr_good && pwr_sf_en)
    @(posedge clk);
  clk_reset_begin();
  cycles(10);
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  wait_link(20);
  wait_ahb_ready();
  wait_power(PWR_ON, 3000);
endtask

// A read for ownership of a line that agents 2 and 3 share is sent alone
// to the bank, and pwr_good falls "offset" cycles after it is accepted.
// LOOKUPS tells whether its access started. Outcome: 0 no access started,
// 1 access in flight and its result discarded, 2 result used.
task automatic inflight_loss_trial(int bank, int offset, output int outcome);
  bit [43:0] line = address(640 + bank, new_region(), 5);
  bit [31:0] lookups_before, lookups_after;
  bit        started;
  longint    base;
  longint    fall;
  sf_request r;
  serial(RD_SHARED, 2, line);
  serial(RD_SHARED, 3, line);
  cycles(10);
  reg_read(REG_LOOKUPS, lookups_before);

  // The read leaves the mesh stop on the edge after "base" and is accepted
  // on edge 0, one later. pwr_good falls in the middle of the cycle after
  // edge "offset".
  mesh.hold_requests = 1;
  r = issue(RD_UNIQUE, 1, line);
  @(negedge clk);
  base = mesh.cycle + 8;
  fall = base + 2 + offset;
  while (mesh.cycle <= base || mesh.cycle <= fall) begin
    if (mesh.cycle == base)
      mesh.hold_requests = 0;
    if (mesh.cycle == fall) begin
      regulator.fault = 1;
      board.failure_cycle = mesh.cycle + 1;
    end
    @(negedge clk);
  end
  cycles(200);
  check(r.accept_cycle == base + 2, $sformatf("bank %0d offset %0d: read accepted on edge %0d, not 0",
                                              bank, offset, r.accept_cycle - base - 2));

  reg_read(REG_LOOKUPS, lookups_after);
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, $sformatf("bank %0d offset %0d: state after the loss", bank, offset));
  reg_expect(REG_ERR_STATUS, 32'd1, 32'd1, $sformatf("bank %0d offset %0d: PWR_LOST after the loss", bank, offset));
  started = lookups_after - lookups_before == 1;
  check(lookups_after - lookups_before <= 1, $sformatf("bank %0d offset %0d: %0d lookups for one request",
                                                       bank, offset, lookups_after - lookups_before));
  if (r.evaluated) begin
    outcome = 2;
    check(started && r.completed, $sformatf("bank %0d offset %0d: %s snooped but %s", bank, offset, r.name(),
                                            started ? "never completed" : "LOOKUPS did not count it"));
  end else begin
    outcome = started ? 1 : 0;
    check(!r.completed, $sformatf("bank %0d offset %0d: %s completed without its snoops", bank, offset, r.name()));
  end
  restore_after_loss();
endtask

// Each bank in turn loses the rail with its result in flight. The loss
// takes effect on edge offset + 3, and the result is registered on edge 7,
// so it is used only for offsets from 5 on. The pipeline is the same in
// every bank, so each offset must also give the same outcome in all four.
task automatic inflight_loss_sweep();
  int outcome [4][12];
  int discarded;
  for (int bank = 0; bank < 4; bank++) begin
    discarded = 0;
    for (int i = 0; i < 12; i++) begin
      int offset = i - 5;
      inflight_loss_trial(bank, offset, outcome[bank][i]);
      if (outcome[bank][i] == 1)
        discarded++;
      check((outcome[bank][i] == 2) == (offset >= 5),
            $sformatf("bank %0d: loss %0d cycles after acceptance %s the result", bank, offset,
                      outcome[bank][i] == 2 ? "used" : "discarded"));
      if (bank != 0)
        check(outcome[bank][i] == outcome[0][i],
              $sformatf("loss %0d cycles after acceptance: outcome %0d in bank %0d, %0d in bank 0",
                        offset, outcome[bank][i], bank, outcome[0][i]));
      if (i != 0)
        check(outcome[bank][i] >= outcome[bank][i - 1],
              $sformatf("bank %0d: outcome %0d for a loss %0d cycles after acceptance, %0d one cycle earlier",
                        bank, outcome[bank][i], offset, outcome[bank][i - 1]));
    end
    check(discarded != 0, $sformatf("bank %0d: no loss found a result in flight", bank));
    $display("pwr_lost bank %0d: %0d losses with the result in flight, outcome by offset -5 to 6: %p",
             bank, discarded, outcome[bank]);
  end
endtask

// OFF is written while armed, an I/O read arrives every other cycle, and
// pwr_good falls "offset" cycles after the write starts. Outcome: 0 lost
// before OFF arrived, 1 lost in STOPPING, 2 lost after isolation.
task automatic stopping_loss_trial(int offset, output int outcome, output int waited);
  bit [31:0] lookups;
  bit        refused;
  bit        written = 0;
  int        falls = enable_falls;
  int        held = 0;
  longint    lost;
  sf_request stream [$];
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  fork
    begin
      ahb.write(REG_PWR_CMD, 32'd2, refused);
      written = 1;
    end
  join_none
  for (int i = 0; i < offset + 16; i++) begin
    if (i == offset) begin
      regulator.fault = 1;
      lost = mesh.cycle;
    end
    if (i % 2 == 0)
      stream.push_back(issue(IO_READ, i % 8, address(700 + i, new_region(), 0)));
    cycles(1);
  end
  while (!written)
    @(posedge clk);
  cycles(200);

  // Only a fall in OFF_WAIT is the expected end of the rail, and then the
  // I/O reads accepted after it complete without a lookup
  outcome = refused ? 0 : enable_falls == falls ? 1 : 2;
  check(enable_falls <= falls + 1, "pwr_sf_en fell twice");
  waited = 0;
  foreach (stream[i]) begin
    if (stream[i].accepted && !stream[i].completed)
      held++;
    if (stream[i].accepted && !stream[i].completed && stream[i].accept_cycle <= lost)
      waited++;
    if (outcome != 2)
      check(!stream[i].completed || stream[i].accept_cycle <= lost,
            $sformatf("STOPPING sweep offset %0d: %s completed although it was accepted after the rail was lost",
                      offset, stream[i].name()));
  end

  // Every lookup but those whose results were discarded has its outputs
  reg_read(REG_LOOKUPS, lookups);
  check(lookups >= 32'(board.lookups) && lookups <= 32'(board.lookups + held),
        $sformatf("STOPPING sweep offset %0d: LOOKUPS %0d, with %0d requests looked up and %0d held",
                  offset, lookups, board.lookups, held));
  if (outcome == 2) begin
    reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, $sformatf("STOPPING sweep offset %0d: error bits after a loss in OFF_WAIT", offset));
    check(held == 0, $sformatf("STOPPING sweep offset %0d: %0d I/O reads held after a loss in OFF_WAIT", offset, held));
  end else begin
    reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, $sformatf("STOPPING sweep offset %0d: state after the loss", offset));
    reg_expect(REG_ERR_STATUS, 32'd1, 32'h7, $sformatf("STOPPING sweep offset %0d: error bits after the loss", offset));
    check(pwr_sf_en, $sformatf("STOPPING sweep offset %0d: pwr_sf_en fell after the loss", offset));
  end

  // In FAILED, OFF is refused and ARM and WAKE change nothing
  if (outcome == 1) begin
    reg_expect_error(1, REG_PWR_CMD, 32'd2, 3'b010, "OFF in FAILED");
    reg_write(REG_PWR_CMD, 32'd1);
    reg_write(REG_PWR_CMD, 32'd4);
    cycles(20);
    reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, "state after ARM and WAKE in FAILED");
    check(pwr_sf_en, "pwr_sf_en fell after ARM and WAKE in FAILED");
  end
  $display("STOPPING sweep offset %2d: %s, %0d of %0d I/O reads held, %0d of them accepted before the loss", offset,
           outcome == 0 ? "lost before OFF arrived" : outcome == 1 ? "lost in STOPPING" : "lost after isolation",
           held, stream.size(), waited);
  restore_after_loss();
endtask

// The loss is swept across the arrival of OFF, so that some trial loses
// the rail in STOPPING, with I/O reads waiting for a bank
task automatic stopping_loss_sweep();
  int outcome;
  int waited;
  int stopping = 0;
  int stopping_waited = 0;
  int last = 0;
  for (int offset = 0; offset < 16; offset++) begin
    stopping_loss_trial(offset, outcome, waited);
    check(outcome >= last, $sformatf("STOPPING sweep offset %0d: outcome %0d after %0d", offset, outcome, last));
    last = outcome;
    if (outcome == 1) begin
      stopping++;
      stopping_waited += waited;
    end
  end
  check(stopping != 0, "no loss of the rail landed in STOPPING");
  check(stopping_waited != 0, "no I/O read accepted before a loss in STOPPING was held");
endtask

task automatic run_pwr_lost();
  sf_request had_result [$];
  longint    failed;
  watchdog_cycles = 90000;
  agents.delay_low = 8;
  agents.delay_high = 40;
  start();
  make_pool(6, 3, 4, 300);
  traffic_on = 1;
  fork
    random_traffic(80, 4);
  join_none
  cycles(1200);

  @(posedge clk);
  regulator.fault = 1;
  failed = mesh.cycle;
  board.failure_cycle = failed + 1;
  foreach (board.by_txn[t])
    if (board.by_txn[t].accepted && board.by_txn[t].evaluated && !board.by_txn[t].completed)
      had_result.push_back(board.by_txn[t]);
  cycles(100);
  traffic_on = 0;
  cycles(600);
  foreach (had_result[i])
    check(had_result[i].completed, $sformatf("%s had its result before the loss but never completed", had_result[i].name()));
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, "state after the loss of the rail");
  reg_expect(REG_ERR_STATUS, 32'd1, 32'd1, "PWR_LOST after the loss of the rail");
  reg_expect(REG_STATUS, 32'd0, 32'd2, "held requests keep the tracker busy");
  check(pwr_sf_en, "pwr_sf_en fell after the loss of the rail");
  $display("pwr_lost: %0d requests had results at the loss, %0d held", had_result.size(), board.pending());

  // Software restores the rail and resets the node. The rail is lost once
  // more while the reset's wake clears the sets, and that also fails.
  for (int pass = 0; pass < 2; pass++) begin
    regulator.fault = 0;
    while (!pwr_good)
      @(posedge clk);
    clk_reset_begin();
    cycles(10);
    @(negedge clk);
    rst_n = 1;
    release_cycle = mesh.cycle;
    wait_link(20);
    wait_ahb_ready();
    if (pass == 0) begin
      reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_WAKE_CLEAR}, 32'h1F, "state while the reset's wake clears the sets");
      regulator.fault = 1;
      cycles(20);
      reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, "state after the loss of the rail in WAKE_CLEAR");
      reg_expect(REG_ERR_STATUS, 32'd1, 32'd1, "PWR_LOST after the loss of the rail in WAKE_CLEAR");
      check(pwr_sf_en, "pwr_sf_en fell after the loss of the rail in WAKE_CLEAR");
    end
  end
  wait_power(PWR_ON, 3000);
  reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, "ERR_STATUS after the reset");
  inflight_loss_sweep();
  stopping_loss_sweep();
  make_pool(4, 3, 4, 500);
  traffic_on = 1;
  fork
    random_traffic(60, 4);
  join_none
  cycles(800);
  traffic_on = 0;
  drain(5000);
  check_counters("pwr_lost");
endtask

// ----------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------

task automatic run_ahb();
  bit [31:0] data;
  bit        fault;
  bit [11:0] unmapped [6] = '{12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
  bit [2:0]  sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
  watchdog_cycles = 40000;
  agents.delay_low = 2;
  agents.delay_high = 2;
  rst_n = 0;
  hresetn = 0;
  reset_hold();
  mesh.checking = 1;
  hclk_release();

  // Clk domain still in reset
  reg_expect(REG_ID, 32'h5346_0100, '1, "ID with the clk domain in reset");
  reg_expect_error(0, REG_CTRL, 0, 3'b010, "CTRL read with the clk domain in reset");
  reg_expect_error(1, REG_CTRL, 0, 3'b010, "CTRL write with the clk domain in reset");
  reg_expect_error(0, REG_LOOKUPS, 0, 3'b010, "LOOKUPS read with the clk domain in reset");
  @(negedge clk);
  rst_n = 1;
  do
    ahb.read(REG_PWR_STATUS, data, fault);
  while (fault);
  check(data[2:0] == PWR_WAKE_CLEAR && !data[3] && data[4], $sformatf("PWR_STATUS %h just after reset, expected WAKE_CLEAR", data));
  wait_link(40);
  wait_power(PWR_ON, 3000);

  // Reset values
  reg_expect(REG_ID, 32'h5346_0100, '1, "ID");
  reg_expect(REG_CTRL, 32'd1, '1, "CTRL reset value");
  reg_expect(REG_STATUS, 32'b0111, '1, "STATUS with the link up");
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, '1, "PWR_STATUS");
  reg_expect(REG_PWR_OFF_TIME, 32'd256, '1, "PWR_OFF_TIME reset value");
  reg_expect(REG_ERR_STATUS, 32'd0, '1, "ERR_STATUS reset value");
  reg_expect(REG_ERR_INFO, 32'd0, '1, "ERR_INFO reset value");
  reg_expect(REG_BIST_STATUS, 32'd0, '1, "BIST_STATUS reset value");
  reg_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL reset value");
  reg_expect(REG_LOOKUPS, 32'd0, '1, "LOOKUPS reset value");
  reg_expect(REG_MERGES, 32'd0, '1, "MERGES reset value");
  reg_expect(REG_EVICTIONS, 32'd0, '1, "EVICTIONS reset value");

  // Read and write, reserved bits
  reg_write(REG_PWR_OFF_TIME, 32'hFFFF_ABCD);
  reg_expect(REG_PWR_OFF_TIME, 32'h0000_ABCD, '1, "PWR_OFF_TIME reserved bits");
  reg_write(REG_PWR_OFF_TIME, 32'd256);
  reg_write(REG_CTRL, 32'hFFFF_FFFE);
  reg_expect(REG_CTRL, 32'd0, '1, "CTRL written with LINK_EN clear");
  wait_quiesced(500);
  reg_expect(REG_STATUS, 32'b1110, '1, "STATUS quiesced with LINK_EN clear");
  check(!req_link_active, "req_link_active high with LINK_EN clear");
  reg_write(REG_CTRL, 32'hFFFF_FFFF);
  reg_expect(REG_CTRL, 32'd1, '1, "CTRL reserved bits");
  wait_link(200);

  // Sizes and unmapped addresses
  foreach (sizes[i]) begin
    reg_expect_error(0, REG_ID, 0, sizes[i], "ID with a bad size");
    reg_expect_error(1, REG_PWR_OFF_TIME, 32'h11, sizes[i], "PWR_OFF_TIME with a bad size");
  end
  reg_expect(REG_PWR_OFF_TIME, 32'd256, '1, "PWR_OFF_TIME after bad-size writes");
  foreach (unmapped[i]) begin
    reg_expect_error(0, unmapped[i], 0, 3'b010, "unmapped read");
    reg_expect_error(1, unmapped[i], 32'h1, 3'b010, "unmapped write");
  end
  reg_expect(REG_CTRL, 32'd1, '1, "CTRL after unmapped writes");

  // Back-to-back accesses to the clk domain
  begin
    longint    tickets [4];
    bit [31:0] expected [4] = '{32'd256, 32'd1, 32'd0, 32'd300};
    tickets[0] = ahb.post(0, REG_PWR_OFF_TIME, 32'd0, 3'b010);
    tickets[1] = ahb.post(0, REG_CTRL, 32'd0, 3'b010);
    tickets[2] = ahb.post(1, REG_PWR_OFF_TIME, 32'd300, 3'b010);
    tickets[3] = ahb.post(0, REG_PWR_OFF_TIME, 32'd0, 3'b010);
    foreach (tickets[i]) begin
      ahb.collect(tickets[i], data, fault);
      check(!fault, $sformatf("back-to-back access %0d got an error response", i));
      check(i == 2 || data == expected[i], $sformatf("back-to-back access %0d reads %h, expected %h", i, data, expected[i]));
    end
  end
  reg_write(REG_PWR_OFF_TIME, 32'd256);

  // Error log: the first dropped message stays until PROTOCOL is cleared
  board.unexpected_allowed += 3;
  mesh.answers.push_back(request_message(SNP_RESP, 5'd3, 12'd0, 7'd0, 5'd7, 18'd0, 44'd0));
  cycles(10);
  mesh.answers.push_back(request_message(SNP_RESP, 5'd9, 12'd0, 7'd0, 5'd8, 18'd0, 44'd0));
  cycles(10);
  reg_expect(REG_ERR_STATUS, 32'd2, 32'h7, "PROTOCOL after an unexpected response");
  reg_expect(REG_ERR_INFO, {22'd0, 2'd3, 5'd3, SNP_RESP}, '1, "ERR_INFO of the first unexpected response");
  reg_write(REG_ERR_STATUS, 32'd0);
  reg_expect(REG_ERR_STATUS, 32'd2, 32'h7, "PROTOCOL kept by writing zero");
  reg_write(REG_ERR_STATUS, 32'd2);
  reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, "PROTOCOL cleared by writing one");
  mesh.answers.push_back(request_message(SNP_RESP, 5'd12, 12'd0, 7'd0, 5'd9, 18'd0, 44'd0));
  cycles(10);
  reg_expect(REG_ERR_INFO, {22'd0, 2'd3, 5'd12, SNP_RESP}, '1, "ERR_INFO after PROTOCOL was cleared");

  // ABORT is cleared alone
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  serial(RD_SHARED, 1, address(40, new_region(), 0));
  cycles(10);
  reg_expect(REG_ERR_STATUS, 32'd6, 32'h7, "ABORT and PROTOCOL");
  reg_write(REG_ERR_STATUS, 32'd4);
  reg_expect(REG_ERR_STATUS, 32'd2, 32'h7, "PROTOCOL left after clearing ABORT");
  reg_write(REG_ERR_STATUS, 32'd2);

  // Counters against an exact run of one set: three merges and one eviction
  begin
    int s = 90;
    make_full(s, new_region(), new_region(), new_region(), 1, 2);
    serial(RD_SHARED, 20, address(s, new_region(), 0));
  end
  drain(2000);
  check(board.evictions == 1 && board.exact_merges == 3, "counter set-up did not merge three times and evict once");
  check_counters("ahb");
  reg_expect(REG_STATUS, 32'b0111, '1, "STATUS when idle");
endtask

// ----------------------------------------------------------------------
// Memory test
// ----------------------------------------------------------------------

// Ways 0 to 6 of the lowest 16 sets of each bank. March C- writes every
// word before it reads one, so old contents cannot fail a macro.
task automatic fill_low_sets(int region);
  for (int l = 0; l < 7; l++)
    for (int set_index = 0; set_index < 64; set_index++)
      void'(issue(RD_SHARED, set_index % 32, address(set_index, region, l)));
  drain(5000);
endtask

task automatic run_bist();
  bit [31:0] data;
  int        s = 77;
  int        region = new_region();
  int        filled = new_region();
  longint    deadline;
  int        rises;
  watchdog_cycles = 60000;
  agents.delay_low = 1;
  agents.delay_high = 8;
  start();

  // A coarse region, which a bank test must clear
  make_coarse(s, region, 4, new_region());

  // Refused under traffic
  make_pool(4, 3, 4, 400);
  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(300);
  reg_expect_error(1, REG_BIST_CTRL, 32'd3, 3'b010, "BIST start under traffic");
  reg_expect(REG_BIST_STATUS, 32'd0, 32'h7, "BIST_STATUS after a refused start");
  traffic_on = 0;
  drain(5000);
  flush_caches();

  fill_low_sets(filled);

  // Quiesce through LINK_EN
  reg_write(REG_CTRL, 32'd0);
  wait_quiesced(2000);
  reg_expect(REG_STATUS, 32'b1110, '1, "STATUS when quiesced");
  check(!mesh.link, "link still up when QUIESCED");

  // Top macros, then bank macros
  reg_write(REG_BIST_CTRL, 32'd1);
  deadline = mesh.cycle + 20000;
  do
    reg_read(REG_BIST_STATUS, data);
  while (data[0] && mesh.cycle < deadline);
  check(data[2:0] == 3'b010, $sformatf("BIST_STATUS %h after the top test", data));
  reg_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL after the top test");
  reg_write(REG_BIST_CTRL, 32'd2);
  deadline = mesh.cycle + 20000;
  do
    reg_read(REG_BIST_STATUS, data);
  while (data[0] && mesh.cycle < deadline);
  check(data[2:0] == 3'b010, $sformatf("BIST_STATUS %h after the bank test", data));
  reg_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL after the bank test");
  board.clear_filter();
  reg_write(REG_BIST_CTRL, 32'd3);
  deadline = mesh.cycle + 40000;
  do
    reg_read(REG_BIST_STATUS, data);
  while (data[0] && mesh.cycle < deadline);
  check(data[2:0] == 3'b010, $sformatf("BIST_STATUS %h after the full test", data));
  reg_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL after the full test");
  board.clear_filter();

  // A clk reset cuts a bank test short, and the next one, on a used filter, passes
  reg_write(REG_BIST_CTRL, 32'd2);
  cycles(300);
  reg_expect(REG_BIST_STATUS, 32'd3, 32'h7, "BIST_STATUS while a second test runs");
  cycles(300);
  clk_reset_begin();
  cycles(10);
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  wait_link(20);
  wait_ahb_ready();
  wait_power(PWR_ON, 3000);
  reg_expect(REG_BIST_STATUS, 32'd0, '1, "BIST_STATUS after a clk reset during the bank test");
  fill_low_sets(new_region());
  reg_write(REG_CTRL, 32'd0);
  wait_quiesced(2000);
  reg_write(REG_BIST_CTRL, 32'd2);
  deadline = mesh.cycle + 20000;
  do
    reg_read(REG_BIST_STATUS, data);
  while (data[0] && mesh.cycle < deadline);
  check(data[2:0] == 3'b010, $sformatf("BIST_STATUS %h after the bank test that follows a cut one", data));
  reg_expect(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL after the bank test that follows a cut one");
  board.clear_filter();

  // Link back: every credit returned afresh, one per cycle
  rises = mesh.link_rises;
  reg_write(REG_CTRL, 32'd1);
  wait_link(200);
  cycles(40);
  check(mesh.link_rises == rises + 1, "link did not rise once");
  check(mesh.pulses0 == 32 && mesh.last_initial_pulse0_cycle - mesh.first_pulse0_cycle == 31,
        $sformatf("%0d class 0 credits returned after the link rose, not 32 in a row", mesh.pulses0));
  check(mesh.pulses1 == 4, $sformatf("%0d class 1 credits returned after the link rose", mesh.pulses1));

  // The tests cleared the filter, so the caches drop what they still hold
  flush_caches();

  // Traffic after, on empty banks
  serial(IO_READ, 0, address(s, region, 3));
  make_pool(4, 3, 4, 450);
  traffic_on = 1;
  fork
    random_traffic(70, 4);
  join_none
  cycles(1000);
  traffic_on = 0;
  drain(5000);
  check_counters("bist");
endtask

// ----------------------------------------------------------------------
// Hazards of the design review
// ----------------------------------------------------------------------

// DR-01: a request that was waiting behind an older one on its line must
// not issue while a younger access to the same set is in flight
task automatic set_busy_trial(int s, int offset);
  bit [43:0] first = address(s, new_region(), 0);
  bit [43:0] second = address(s, new_region(), 1);
  sf_request w, x, y;
  agents.delay_low = 30;
  agents.delay_high = 30;
  serial(RD_SHARED, 4, first);
  serial(RD_SHARED, 5, first);
  w = issue(RD_UNIQUE, 6, first);
  wait_first(w, 500);
  x = issue(RD_SHARED, 7, first);
  cycles(20 + offset);
  y = issue(RD_SHARED, 8, second);
  wait_done(y, 1000);
  wait_done(x, 1000);
  drain(1000);
  agents.delay_low = 2;
  agents.delay_high = 2;

  // Both new sharers must still be tracked
  serial(RD_UNIQUE, 9, second);
  serial(RD_UNIQUE, 10, first);
endtask

// DR-02: the region snoop of an eviction waits for a completion held by cmp_credit
task automatic held_completion_trial();
  int        s = 151;
  int        first = new_region();
  sf_request v, a;
  sf_request fillers [$];
  make_full(s, first, new_region(), new_region(), 2, 3);

  // Use up the completion credits the filter holds
  mesh.hold_completion_credits = 1;
  for (int i = 0; i < 15; i++)
    fillers.push_back(issue(IO_READ, i % 8, address(160 + i, new_region(), 0)));
  foreach (fillers[i])
    wait_done(fillers[i], 1000);
  check(mesh.filter_completion_credits == 0, "filter still holds completion credits");

  v = issue(RD_UNIQUE, 20, address(s, first, 3));
  wait_first(v, 500);
  cycles(20);
  a = issue(RD_SHARED, 24, address(s, new_region(), 0));
  cycles(150);
  check(!v.completed && !a.completed, "completions left with no completion credit");
  mesh.hold_completion_credits = 0;
  wait_done(a, 1000);
  check(v.completed && v.done_cycle < a.done_cycle, "held completion did not leave first");
  drain(1000);
endtask

// DR-03: requests to an evicted region wait for its last response, older ones too
task automatic evicted_region_trial();
  int        s = 233;
  int        first = new_region();
  sf_request w, v, a, b;
  make_full(s, first, new_region(), new_region(), 2, 3);
  agents.delay_low = 60;
  agents.delay_high = 60;
  w = issue(IO_READ, 0, address(s, first, 5));
  wait_first(w, 500);
  v = issue(RD_UNIQUE, 28, address(s, first, 5));
  cycles(3);
  a = issue(RD_SHARED, 24, address(s, new_region(), 0));
  cycles(90);
  b = issue(RD_UNIQUE, 29, address(s, first, 2));
  wait_done(b, 2000);
  wait_done(v, 2000);
  drain(2000);
  agents.delay_low = 2;
  agents.delay_high = 2;
endtask

// A request to the evicted region accepted "offset" cycles after the evicting one
task automatic late_visibility_trial(int s, int offset);
  int        first = new_region();
  sf_request a, b;
  make_full(s, first, new_region(), new_region(), 2, 3);
  agents.delay_low = 40;
  agents.delay_high = 40;
  a = issue(RD_SHARED, 24, address(s, new_region(), 0));
  cycles(offset);
  b = issue(RD_UNIQUE, 29, address(s, first, 6));
  wait_done(a, 2000);
  wait_done(b, 2000);
  drain(2000);
  agents.delay_low = 2;
  agents.delay_high = 2;
  $display("hazards: request %0d cycles after an eviction waited %0d cycles", b.accept_cycle - a.accept_cycle,
           b.done_cycle - b.accept_cycle);
endtask

// DR-03 in the upper tracker entries: 21 requests wait behind one line
// while a first eviction is followed by a request to its region, then a
// second eviction in another bank, then another request to the first region
task automatic crowded_eviction_trial(int s, int other_set);
  int        first = new_region();
  int        second = new_region();
  bit [43:0] line = address(s + 20, new_region(), 0);
  sf_request w, a, b, e, c;
  sf_request fillers [$];
  make_full(s, first, new_region(), new_region(), 2, 3);
  make_full(other_set, second, new_region(), new_region(), 4, 5);
  serial(RD_UNIQUE, 0, line);
  agents.delay_low = 200;
  agents.delay_high = 200;
  w = issue(RD_SHARED, 1, line);
  for (int i = 0; i < 20; i++)
    fillers.push_back(issue(IO_READ, i % 8, line));
  while (mesh.requests.size() != 0)
    @(posedge clk);
  cycles(2);
  a = issue(RD_SHARED, 24, address(s, new_region(), 0));
  b = issue(RD_UNIQUE, 29, address(s, first, 5));
  e = issue(RD_SHARED, 25, address(other_set, new_region(), 0));
  wait_first(e, 500);
  cycles(10);
  c = issue(RD_UNIQUE, 30, address(s, first, 2));
  wait_done(b, 2000);
  wait_done(c, 2000);
  foreach (fillers[i])
    wait_done(fillers[i], 2000);
  drain(2000);
  agents.delay_low = 2;
  agents.delay_high = 2;
  $display("hazards: with 21 entries waiting, requests to an evicted region waited %0d and %0d cycles",
           b.done_cycle - b.accept_cycle, c.done_cycle - c.accept_cycle);
endtask

// DR-04 and DR-05: bursts to one bank and to all banks, one message per cycle
task automatic burst_trial(int bank, int gap);
  sf_request burst [$];
  int        sets [16];
  int        regions [16];
  for (int i = 0; i < 16; i++) begin
    sets[i] = 4 * (300 + 16 * gap + i) % 1024 + (bank < 0 ? i % 4 : bank);
    regions[i] = new_region();
    serial(RD_UNIQUE, i, address(sets[i], regions[i], 0));
  end
  drain(1000);
  for (int i = 0; i < 16; i++) begin
    burst.push_back(issue(i % 2 ? RD_SHARED : IO_READ, i % 2 ? 16 + i : i, address(sets[i], regions[i], 0)));
    burst.push_back(issue(RD_SHARED, 31 - i % 8, address(sets[i], regions[i], 1 + gap)));
    cycles(gap);
  end
  foreach (burst[i])
    wait_done(burst[i], 2000);
  drain(2000);
endtask

// Round robin at its bound. After a clk reset the search begins at entry 0,
// and 32 reads accepted while the banks clear their sets take entries 0 to
// 31. Entries 0 to 30 alternate between two other banks, so each is
// eligible when its turn comes, and entry 31 alone goes to "bank". I/O
// reads to the other three banks refill every entry as it is freed. Entry
// 31 must start after exactly 31 starts, one by each other entry, and the
// first outputs follow the starts in order.
task automatic round_robin_trial(int bank);
  sf_request waiting [32];
  sf_request refill [$];
  sf_request order [$];
  int        passed;
  clk_reset_begin();
  cycles(10);
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  for (int e = 0; e < 31; e++)
    waiting[e] = issue(RD_SHARED, e, address(4 * (100 + e) + (bank + 1 + e % 2) % 4, new_region(), 0));
  waiting[31] = issue(RD_SHARED, 31, address(4 * 140 + bank, new_region(), 0));
  for (int i = 0; i < 48; i++)
    refill.push_back(issue(IO_READ, i % 8, address(4 * (150 + i) + (bank + 1 + i % 3) % 4, new_region(), i % 16)));
  wait_link(20);
  wait_ahb_ready();
  wait_power(PWR_ON, 3000);
  foreach (waiting[e])
    wait_done(waiting[e], 2000);
  drain(3000);

  // Lookups in the order of their first outputs, one per cycle
  foreach (waiting[e])
    order.push_back(waiting[e]);
  foreach (refill[i])
    order.push_back(refill[i]);
  order.sort(r) with (r.first_cycle >= 0 ? r.first_cycle : r.done_cycle);
  passed = 0;
  while (passed < order.size() && order[passed] != waiting[31])
    passed++;
  foreach (waiting[e])
    check(waiting[e].accept_cycle < order[0].done_cycle - 8,
          $sformatf("round robin: entry %0d accepted at cycle %0d, after the first start", e, waiting[e].accept_cycle));
  check(passed == 31, $sformatf("round robin: entry 31 in bank %0d started after %0d starts, not 31", bank, passed));
  for (int i = 0; i < 31 && i < passed; i++)
    check(order[i] == waiting[i], $sformatf("round robin: start %0d of the sweep is %s, not entry %0d", i, order[i].name(), i));
  $display("hazards: round robin, entry 31 in bank %0d started after %0d starts, outputs at cycles %0d to %0d",
           bank, passed, order[0].done_cycle, waiting[31].done_cycle);
endtask

// Round robin with a start in the waiting entry's own bank. Entry 15 and
// entry 16 both go to "bank", and the others alternate between two other
// banks. Entry 16 cannot start on the edge after entry 15, and the search
// must wait at it, so that it starts once its bank allows, with exactly one
// start in between and no entry started twice before it.
task automatic round_robin_own_bank_trial(int bank);
  sf_request waiting [32];
  sf_request refill [$];
  sf_request order [$];
  int        passed;
  int        after_own;
  clk_reset_begin();
  cycles(10);
  @(negedge clk);
  rst_n = 1;
  release_cycle = mesh.cycle;
  for (int e = 0; e < 32; e++)
    waiting[e] = issue(RD_SHARED, e, address(4 * (100 + e) + (e == 15 || e == 16 ? bank : (bank + 1 + e % 2) % 4),
                                             new_region(), 0));
  for (int i = 0; i < 48; i++)
    refill.push_back(issue(IO_READ, i % 8, address(4 * (150 + i) + (bank + 1 + i % 3) % 4, new_region(), i % 16)));
  wait_link(20);
  wait_ahb_ready();
  wait_power(PWR_ON, 3000);
  foreach (waiting[e])
    wait_done(waiting[e], 3000);
  drain(3000);

  foreach (waiting[e])
    order.push_back(waiting[e]);
  foreach (refill[i])
    order.push_back(refill[i]);
  order.sort(r) with (r.first_cycle >= 0 ? r.first_cycle : r.done_cycle);
  passed = 0;
  while (passed < order.size() && order[passed] != waiting[16])
    passed++;
  after_own = 0;
  while (after_own < passed && order[passed - 1 - after_own] != waiting[15])
    after_own++;
  check(passed <= 31, $sformatf("round robin: entry 16 in bank %0d started after %0d starts, over the bound of 31", bank, passed));
  for (int i = 0; i < passed; i++)
    check(order[i].opcode == RD_SHARED,
          $sformatf("round robin: %s refilled an entry and started before entry 16 in bank %0d, which waited", order[i].name(), bank));
  check(after_own == 1, $sformatf("round robin: %0d starts between entry 15 and entry 16 in bank %0d, expected 1", after_own, bank));
  $display("hazards: round robin, entry 16 in bank %0d started after %0d starts, %0d of them after entry 15 in its bank, outputs of entries 15 and 16 at cycles %0d and %0d",
           bank, passed, after_own, waiting[15].done_cycle, waiting[16].done_cycle);
endtask

task automatic run_hazards();
  watchdog_cycles = 60000;
  agents.delay_low = 2;
  agents.delay_high = 2;
  start();
  for (int offset = 0; offset < 14; offset += 2)
    set_busy_trial(20 + 4 * offset, offset);
  held_completion_trial();
  evicted_region_trial();
  for (int offset = 1; offset <= 10; offset++)
    late_visibility_trial(800 + 8 * offset, offset);
  crowded_eviction_trial(500, 501);
  burst_trial(1, 0);
  burst_trial(2, 1);
  burst_trial(3, 2);
  burst_trial(-1, 0);
  check_counters("hazards");
  for (int bank = 0; bank < 4; bank++)
    round_robin_trial(bank);
  for (int bank = 0; bank < 4; bank++)
    round_robin_own_bank_trial(bank);
  check_counters("hazards after the round robin trials");
endtask

// ----------------------------------------------------------------------
// Credits, link and dropped messages
// ----------------------------------------------------------------------

task automatic run_credits();
  bit [31:0] lookups_before, lookups_after;
  sf_request held [$];
  sf_request rogue;
  sf_request upgrade [3];
  watchdog_cycles = 60000;
  agents.delay_low = 2;
  agents.delay_high = 5;
  start();

  // Tracker full with completions held, then one class 0 message too many
  mesh.hold_completion_credits = 1;
  for (int i = 0; i < 15; i++)
    held.push_back(issue(IO_READ, i % 8, address(100 + i, new_region(), 0)));
  foreach (held[i])
    wait_done(held[i], 1000);
  held.delete();
  for (int i = 0; i < 32; i++)
    held.push_back(issue(RD_SHARED, i, address(200 + 3 * i, new_region(), 0)));
  cycles(120);
  check(mesh.credits0 == 0 && mesh.requests.size() == 0, "32 requests not all sent");
  reg_expect(REG_STATUS, 32'd0, 32'd2, "tracker busy when full");
  rogue = make(RD_SHARED, 17, address(999, new_region(), 0));
  mesh.send_rogue(rogue.message(), rogue);
  cycles(30);
  reg_expect(REG_ERR_STATUS, 32'd2, 32'h7, "PROTOCOL after a request with no free entry");
  reg_expect(REG_ERR_INFO, {22'd0, 2'd2, 5'd17, RD_SHARED}, '1, "ERR_INFO of a request with no free entry");
  mesh.hold_completion_credits = 0;
  foreach (held[i])
    wait_done(held[i], 2000);
  drain(2000);
  reg_write(REG_ERR_STATUS, 32'd2);

  // Snoop credits withheld while 93 snoops wait, past the 64-entry queue
  for (int l = 0; l < 3; l++)
    for (int a = 0; a < 31; a++)
      void'(issue(RD_SHARED, a, address(50 + l, 7, 0)));
  drain(5000);
  mesh.hold_snoop_credits = 1;
  for (int i = 0; i < 15; i++)
    void'(issue(RD_SHARED, i, address(60 + i, 8, 0)));
  drain(2000);
  for (int i = 0; i < 15; i++)
    void'(issue(RD_UNIQUE, 16 + i, address(60 + i, 8, 0)));
  cycles(100);
  check(mesh.filter_snoop_credits == 0, "filter kept snoop credits");
  for (int l = 0; l < 3; l++)
    upgrade[l] = issue(RD_UNIQUE, 31, address(50 + l, 7, 0));
  for (int i = 0; i < 8; i++)
    void'(issue(IO_READ, i, address(80 + i, 9, 0)));
  cycles(300);
  check(!upgrade[0].completed && !upgrade[1].completed && !upgrade[2].completed, "snooping requests completed with no snoop credit");
  mesh.hold_snoop_credits = 0;
  for (int l = 0; l < 3; l++)
    wait_done(upgrade[l], 5000);
  drain(5000);
  $display("credits: class 1 credits returned %0d to %0d cycles after their response was sent",
           mesh.best_credit1_delay, mesh.worst_credit1_delay);
  check(mesh.best_credit1_delay == 3 && mesh.worst_credit1_delay == 3,
        $sformatf("class 1 credits returned %0d to %0d cycles after their response was sent, not 3",
                  mesh.best_credit1_delay, mesh.worst_credit1_delay));

  // Messages while the link is down are dropped
  reg_write(REG_CTRL, 32'd0);
  while (mesh.link)
    @(posedge clk);
  cycles(4);
  rogue = make(IO_READ, 5, address(990, new_region(), 0));
  mesh.send_rogue(rogue.message(), rogue);
  mesh.send_rogue(request_message(SNP_RESP, 5'd6, 12'd0, 7'd0, 5'd3, 18'd0, 44'd0), null);
  cycles(20);
  reg_expect(REG_ERR_STATUS, 32'd2, 32'h7, "PROTOCOL after messages on a down link");
  reg_expect(REG_ERR_INFO, {22'd0, 2'd1, 5'd5, IO_READ}, '1, "ERR_INFO of a message on a down link");
  reg_write(REG_ERR_STATUS, 32'd2);
  reg_write(REG_CTRL, 32'd1);
  wait_link(200);
  cycles(40);
  check(mesh.pulses0 == 32 && mesh.last_initial_pulse0_cycle - mesh.first_pulse0_cycle == 31,
        $sformatf("%0d class 0 credits returned after the link rose, not 32 in a row", mesh.pulses0));
  check(mesh.pulses1 == 4, $sformatf("%0d class 1 credits returned after the link rose", mesh.pulses1));

  // A response that no entry waits for
  board.unexpected_allowed++;
  mesh.answers.push_back(request_message(SNP_RESP, 5'd11, 12'd0, 7'd0, 5'd21, 18'd0, 44'd0));
  cycles(20);
  reg_expect(REG_ERR_INFO, {22'd0, 2'd3, 5'd11, SNP_RESP}, '1, "ERR_INFO of an unexpected response");
  reg_write(REG_ERR_STATUS, 32'd2);

  // Reserved opcodes complete at once with an error and no lookup
  drain(1000);
  reg_read(REG_LOOKUPS, lookups_before);
  for (int i = 0; i < 6; i++) begin
    void'(issue(i % 2 ? 3'd7 : 3'd6, i, address(130 + i, new_region(), 0)));
    void'(issue(RD_SHARED, i, address(140 + i, new_region(), 0)));
  end
  drain(1000);
  reg_read(REG_LOOKUPS, lookups_after);
  check(lookups_after - lookups_before == 6, $sformatf("%0d lookups for 6 reads and 6 reserved opcodes", lookups_after - lookups_before));
  reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, "no error bit after reserved opcodes");
  check_counters("credits");
endtask

// ----------------------------------------------------------------------
// Random traffic on few sets
// ----------------------------------------------------------------------

task automatic run_random();
  int length = 9000;
  watchdog_cycles = 40000;
  agents.delay_low = 1;
  agents.delay_high = 25;
  start();
  make_pool(3, 5, 3, 11 * seed);
  traffic_on = 1;
  fork
    random_traffic(75, 4);
  join_none
  for (int t = 0; t < length; t += 100) begin
    mesh.hold_snoop_credits = random.chance(10);
    mesh.hold_completion_credits = random.chance(10);
    cycles(random.range(20, 100));
    mesh.hold_snoop_credits = 0;
    mesh.hold_completion_credits = 0;
    cycles(random.range(50, 100));
  end
  traffic_on = 0;
  drain(8000);
  $display("random: %0d requests, %0d snoops, %0d group snoops, %0d region snoops",
           board.accepted_count, board.snoops, board.group_snoops, board.region_snoops);
  check(board.group_snoops != 0 && board.region_snoops != 0, "random traffic made no coarse hit or eviction");
  check_counters("random");
endtask

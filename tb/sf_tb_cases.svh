// ----------------------------------------------------------------------
// sf_tb_cases.svh  Protocol model counterexamples replayed at the ports
// ----------------------------------------------------------------------

// The models hold one bank set with one precise and one coarse way, two
// agents of one group and two regions. A0 and A1 are agents 0 and 1 here,
// and R0 and R1 are two regions of one set. Each case first fills a set of
// eight ways so that the merges and evictions of the model happen on the
// same requests. Fillers come from groups 2 and 3.
localparam int A0 = 0;
localparam int A1 = 1;

int case_spend_set = 300;

// ----------------------------------------------------------------------
// Shared steps
// ----------------------------------------------------------------------

// Use up the completion credits that the filter holds
task automatic spend_completion_credits();
  sf_request fillers [$];
  mesh.hold_completion_credits = 1;
  for (int i = 0; i < 15; i++) begin
    fillers.push_back(issue(IO_READ, i % 8, address(case_spend_set, new_region(), 0)));
    case_spend_set = case_spend_set + 1;
  end
  foreach (fillers[i])
    wait_done(fillers[i], 1000);
  check(mesh.filter_completion_credits == 0, "filter still holds completion credits");
endtask

// A1 reads R1.1 and seven filler lines fill the set, so A0's read of R0.1
// merges R1, whose way is the oldest. A merge of the fillers then makes R1
// the older coarse entry, and six more fillers fill the set again, so that
// the next allocation of R0 evicts R1.
task automatic coarse_region_pair(int s, int r0, int r1);
  int filler = new_region();
  int young = new_region();
  int refill = new_region();
  serial(RD_SHARED, A1, address(s, r1, 1));
  for (int l = 0; l < 7; l++)
    serial(RD_SHARED, 8 + l % 4, address(s, filler, l));
  serial(RD_SHARED, A0, address(s, r0, 1));
  serial(RD_SHARED, 12, address(s, young, 0));
  for (int l = 0; l < 6; l++)
    serial(RD_SHARED, 12 + l % 4, address(s, refill, l));
  drain(1000);
endtask

// ----------------------------------------------------------------------
// 1  Set busy for accesses of any age
// ----------------------------------------------------------------------

// A1 reads R1.1 and A0 reads R1.0 one edge later, and the younger read
// starts first. The older one must see the way that the younger wrote, so
// it merges R1, and the I/O write to R1.0 snoops A0. The steering picks
// entries round robin: a pass request in entry 0 completes just before A1
// arrives, so A1 takes entry 0 and A0 entry 2, while an I/O read in entry 1
// keeps the set busy as both arrive and leaves the pointer above entry 1.
task automatic case_set_busy(int s, int other);
  int        r1 = new_region();
  sf_request pass, leader, older, younger, write;
  for (int l = 2; l < 9; l++)
    serial(RD_SHARED, 8 + l % 4, address(s, r1, l));
  drain(1000);

  pass = issue(IO_READ, 2, address(other, new_region(), 0));
  cycles(6);
  leader = issue(IO_READ, 3, address(s, r1, 9));
  cycles(2);
  older = issue(RD_SHARED, A1, address(s, r1, 1));
  cycles(1);
  younger = issue(RD_SHARED, A0, address(s, r1, 0));
  wait_done(older, 1000);
  wait_done(younger, 1000);
  wait_done(leader, 1000);
  wait_done(pass, 1000);
  check(younger.accept_cycle == older.accept_cycle + 1 && older.accept_cycle == pass.accept_cycle + 8,
        $sformatf("case 1: requests accepted at %0d, %0d, %0d and %0d, not as planned",
                  pass.accept_cycle, leader.accept_cycle, older.accept_cycle, younger.accept_cycle));
  check(younger.done_cycle < older.done_cycle, "case 1: the younger read did not start first");

  write = issue(IO_WRITE, 4, address(s, r1, 0));
  wait_done(write, 1000);
  check(write.seen_agents[A0] || write.seen_groups[A0 / 4], "case 1: I/O write to R1.0 did not snoop A0");
  drain(1000);
  $display("model case 1: younger and older read completed %0d and %0d cycles after the older one was accepted",
           younger.done_cycle - older.accept_cycle, older.done_cycle - older.accept_cycle);
endtask

// ----------------------------------------------------------------------
// 2  Region snoop waits for completions
// ----------------------------------------------------------------------

// A1's coarse hit on R1.0 snoops group 0 and its completion is held by
// cmp_credit while A0's read of R0.0 evicts R1. The region snoop must not
// leave before that completion.
task automatic case_region_snoop_wait(int s);
  int        r0 = new_region();
  int        r1 = new_region();
  sf_request hit, evicting;
  longint    evictions;
  coarse_region_pair(s, r0, r1);
  spend_completion_credits();

  hit = issue(RD_SHARED, A1, address(s, r1, 0));
  wait_first(hit, 500);
  check(hit.coarse, "case 2: A1's read of R1.0 is not a coarse hit");
  evictions = board.evictions;
  evicting = issue(RD_SHARED, A0, address(s, r0, 0));
  cycles(150);
  check(!hit.completed, "case 2: completion left without a completion credit");
  check(board.evictions == evictions, "case 2: region snoop for R1 left before the held completion of R1.0");

  mesh.hold_completion_credits = 0;
  wait_done(hit, 1000);
  wait_done(evicting, 1000);
  check(evicting.expect_evict && evicting.evict_region == hit.region, "case 2: A0's read of R0.0 did not evict R1");
  check(board.evictions == evictions + 1 && hit.done_cycle <= board.eviction_cycle,
        $sformatf("case 2: completion of R1.0 at cycle %0d, region snoop for R1 at cycle %0d",
                  hit.done_cycle, board.eviction_cycle));
  drain(1000);
  $display("model case 2: completion of R1.0 %0d cycles ahead of the region snoop",
           board.eviction_cycle - hit.done_cycle);
endtask

// ----------------------------------------------------------------------
// 3  Region block for entries of any age
// ----------------------------------------------------------------------

// After A1's coarse hit on R1.0, an I/O write to R1.1 waits behind an I/O
// read of that line whose completion is held, and A0's read of R0.0 then
// evicts R1. The older I/O write must wait for the region invalidation,
// and A1 still holds R1.1 until it answers, 60 cycles after the snoop.
task automatic case_region_block(int s);
  int        r0 = new_region();
  int        r1 = new_region();
  sf_request held, write, evicting;
  coarse_region_pair(s, r0, r1);
  serial(RD_SHARED, A1, address(s, r1, 0));
  spend_completion_credits();

  agents.delay_low = 60;
  agents.delay_high = 60;
  held = issue(IO_READ, 5, address(s, r1, 1));
  wait_first(held, 500);
  write = issue(IO_WRITE, A1, address(s, r1, 1));
  cycles(4);
  evicting = issue(RD_SHARED, A0, address(s, r0, 0));
  cycles(150);
  check(!write.completed && !held.completed, "case 3: completion left without a completion credit");

  mesh.hold_completion_credits = 0;
  wait_done(held, 1000);
  wait_done(write, 2000);
  wait_done(evicting, 2000);
  check(write.accept_cycle < evicting.accept_cycle, "case 3: I/O write not older than the evicting read");
  check(board.eviction_cycle > held.done_cycle && write.done_cycle > board.eviction_cycle + 60,
        $sformatf("case 3: I/O write completed at cycle %0d, region snoop for R1 at cycle %0d",
                  write.done_cycle, board.eviction_cycle));
  drain(2000);
  agents.delay_low = 2;
  agents.delay_high = 2;
  $display("model case 3: older I/O write completed %0d cycles after the region snoop",
           write.done_cycle - board.eviction_cycle);
endtask

// ----------------------------------------------------------------------
// 4  Block registered one edge late
// ----------------------------------------------------------------------

// A1's read of R0.0 evicts R1, whose result is registered on the seventh
// edge after acceptance. An I/O write to R1.1, which A1 holds, is accepted
// "offset" edges after that read and must wait for the region invalidation.
task automatic case_block_late(int s, int offset);
  int        r0 = new_region();
  int        r1 = new_region();
  sf_request write, evicting;
  make_full(s, r1, new_region(), new_region(), 0, 3);
  agents.delay_low = 40;
  agents.delay_high = 40;
  evicting = issue(RD_SHARED, A1, address(s, r0, 0));
  cycles(offset);
  write = issue(IO_WRITE, A0, address(s, r1, 1));
  wait_done(evicting, 2000);
  wait_done(write, 2000);
  check(write.accept_cycle == evicting.accept_cycle + offset,
        $sformatf("case 4: I/O write accepted %0d edges after the evicting read, not %0d",
                  write.accept_cycle - evicting.accept_cycle, offset));
  check(write.done_cycle > board.eviction_cycle + 40,
        $sformatf("case 4: I/O write accepted %0d edges after the evicting read completed at cycle %0d, region snoop at cycle %0d",
                  offset, write.done_cycle, board.eviction_cycle));
  drain(2000);
  agents.delay_low = 2;
  agents.delay_high = 2;
  $display("model case 4: I/O write accepted %0d edges after the evicting read completed %0d cycles after the region snoop",
           offset, write.done_cycle - board.eviction_cycle);
endtask

// ----------------------------------------------------------------------
// 5  Abort on a caching request while armed
// ----------------------------------------------------------------------

// A0's read of R0.0 while armed aborts the banks-off entry, so OFF is
// refused until a new ARM, and the filter still tracks A0's copy.
task automatic case_abort_armed(int s);
  int        r0 = new_region();
  sf_request write;
  flush_caches();
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  serial(RD_SHARED, A0, address(s, r0, 0));
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h1F, "case 5: ARMED not cleared by a caching read");
  reg_expect(REG_ERR_STATUS, 32'd4, 32'd4, "case 5: ABORT not set by a caching read while armed");
  reg_expect_error(1, REG_PWR_CMD, 32'd2, 3'b010, "case 5: OFF after the abort");
  cycles(60);
  check(pwr_sf_en, "case 5: pwr_sf_en fell after an OFF without a new ARM");
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h1F, "case 5: state after the refused OFF");
  reg_write(REG_ERR_STATUS, 32'd4);

  write = issue(IO_WRITE, A1, address(s, r0, 0));
  wait_done(write, 1000);
  check(write.seen_agents[A0], "case 5: I/O write to R0.0 did not snoop A0");
endtask

// ----------------------------------------------------------------------
// 6  Wake on a waiting caching entry
// ----------------------------------------------------------------------

// A read accepted after isolation and before OFF is reached must start
// wake once OFF is reached, and then complete.
task automatic case_wake_level(int s);
  int        rises = enable_rises;
  sf_request r;
  flush_caches();
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  reg_write(REG_PWR_CMD, 32'd2);
  while (pwr_sf_en)
    @(posedge clk);
  r = issue(RD_SHARED, A0, address(s, new_region(), 0));
  wait_done(r, 8000);
  check(r.accept_cycle < enable_fall_cycle + off_time, "case 6: read not accepted before OFF was reached");
  check(enable_rises == rises + 1 && r.first_cycle >= good_rise_cycle + 256,
        "case 6: read completed without a wake and the clearing of the sets");
  wait_power(PWR_ON, 3000);
  $display("model case 6: read accepted %0d cycles after pwr_sf_en fell, completed %0d cycles later",
           r.accept_cycle - enable_fall_cycle, r.done_cycle - r.accept_cycle);
endtask

// ----------------------------------------------------------------------
// 7  I/O entries take the no-snoop path
// ----------------------------------------------------------------------

// One I/O read is sent in every cycle from the OFF write until pwr_sf_en
// has fallen, so that reads are accepted before, on and after the edge
// where isolation is asserted. Each must complete with the banks off.
task automatic case_io_stranded(int first_set);
  int        falls = enable_falls;
  int        rises = enable_rises;
  int        isolated = 0;
  bit        refused;
  sf_request stream [$];
  flush_caches();
  reg_write(REG_PWR_CMD, 32'd1);
  wait_armed(2000);
  fork
    ahb.write(REG_PWR_CMD, 32'd2, refused);
  join_none
  for (int i = 0; i < 400 && (enable_falls == falls || mesh.cycle < enable_fall_cycle + 4); i++) begin
    stream.push_back(issue(IO_READ, i % 8, address(first_set + i % 64, new_region(), i % 16)));
    cycles(1);
  end
  check(enable_falls == falls + 1, "case 7: pwr_sf_en did not fall after OFF");
  wait_power(PWR_OFF, 3000);
  drain(2000);
  check(!refused, "case 7: OFF refused while armed");

  // Isolation is asserted on the edge before pwr_sf_en falls, and the
  // rail monitor sees the fall one edge after that
  foreach (stream[i]) begin
    longint offset = stream[i].accept_cycle - (enable_fall_cycle - 2);
    check(stream[i].completed, $sformatf("case 7: %s accepted %0d edges after isolation never completed", stream[i].name(), offset));
    if (offset >= -1 && offset <= 1) begin
      isolated++;
      check(stream[i].no_lookup, $sformatf("case 7: %s accepted %0d edges after isolation was looked up", stream[i].name(), offset));
    end
  end
  $display("model case 7: %0d I/O reads accepted from %0d to %0d edges after isolation, all completed",
           stream.size(), stream[0].accept_cycle - (enable_fall_cycle - 2), stream[$].accept_cycle - (enable_fall_cycle - 2));
  check(isolated == 3, $sformatf("case 7: %0d reads accepted around the isolation edge, expected 3", isolated));
  check(enable_rises == rises, "case 7: the I/O reads woke the banks");
  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_OFF}, 32'h1F, "case 7: state after the I/O reads");

  reg_write(REG_PWR_CMD, 32'd4);
  wait_power(PWR_ON, 3000);
endtask

// ----------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------

task automatic run_model_cases();
  watchdog_cycles = 60000;
  agents.delay_low = 2;
  agents.delay_high = 2;
  regulator.rise_ns = 40.0;
  regulator.fall_ns = 30.0;
  start();
  off_time = 40;
  reg_write(REG_PWR_OFF_TIME, 32'd40);

  case_set_busy(101, 102);
  case_region_snoop_wait(203);
  case_region_block(407);
  for (int offset = 3; offset <= 11; offset++)
    case_block_late(520 + 8 * offset, offset);
  case_abort_armed(705);
  case_wake_level(706);
  case_io_stranded(800);
  check_counters("model_cases");
endtask

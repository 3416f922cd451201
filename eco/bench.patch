diff -ruN a/tb/sf_tb_runs.svh b/tb/sf_tb_runs.svh
--- a/tb/sf_tb_runs.svh
+++ b/tb/sf_tb_runs.svh
@@ -313,6 +313,43 @@
   probe(21, address(s, merged, 1));
 endtask
 
+// Ways 0, 1 and 3 hold the requester's region, and ways 2 and 4 of two
+// other regions tie at age 3, so only the region of way 2 is merged and
+// the region of way 4 stays precise.
+task automatic victim_tie_trial(int s);
+  int        own = new_region();
+  int        first = new_region();
+  int        second = new_region();
+  int        young = new_region();
+  sf_request merged, kept, placed;
+  serial(RD_SHARED, 1, address(s, own, 0));
+  serial(RD_SHARED, 1, address(s, own, 1));
+  serial(RD_SHARED, 5, address(s, first, 0));
+  serial(RD_SHARED, 1, address(s, own, 2));
+  serial(RD_SHARED, 9, address(s, second, 0));
+  for (int l = 0; l < 3; l++)
+    serial(RD_SHARED, 13, address(s, young, l));
+  serial(RD_SHARED, 2, address(s, own, 3));
+
+  merged = issue(RD_UNIQUE, 20, address(s, first, 0));
+  wait_done(merged, 2000);
+  check(merged.seen_groups == 8'b0000_0010 && merged.seen_agents == 0,
+        $sformatf("victim tie in set %0d: read of way 2's line snoops groups %b and agents %h, expected group 1 alone",
+                  s, merged.seen_groups, merged.seen_agents));
+
+  kept = issue(RD_UNIQUE, 21, address(s, second, 0));
+  wait_done(kept, 2000);
+  check(kept.seen_agents == 32'h200 && kept.seen_groups == 0,
+        $sformatf("victim tie in set %0d: read of way 4's line snoops agents %h and groups %b, expected agent 9 alone",
+                  s, kept.seen_agents, kept.seen_groups));
+
+  placed = issue(RD_UNIQUE, 22, address(s, own, 3));
+  wait_done(placed, 2000);
+  check(placed.seen_agents == 32'h4 && placed.seen_groups == 0,
+        $sformatf("victim tie in set %0d: read of the new line snoops agents %h and groups %b, expected agent 2 alone",
+                  s, placed.seen_agents, placed.seen_groups));
+endtask
+
 // An EVICT removes exactly its own agent from a way that agent 6 shares,
 // with a different agent in each way
 task automatic evict_trial(int s);
@@ -332,6 +369,7 @@
     own_merge_trial(fresh_set(bank));
     victim_age_trial(fresh_set(bank));
     victim_lowest_trial(fresh_set(bank));
+    victim_tie_trial(fresh_set(bank));
     evict_trial(fresh_set(bank));
   end
   drain(2000);
@@ -813,10 +851,62 @@
   wait_power(PWR_ON, 3000);
 endtask
 
+// An uncontended class 0 request accepted at edge 0 is started at edge 2,
+// and the state becomes FAILED two edges after the edge that first samples
+// pwr_good low. The bank registers and counts an access only if it was
+// started before the FAILED edge, so one started on that edge is lost.
+function automatic int loss_lookups(int first_low);
+  int start_edge = 2;
+  int failed_edge = first_low + 2;
+  return start_edge < failed_edge ? 1 : 0;
+endfunction
+
+// One read to a fresh line in an idle filter in ON, with pwr_good first
+// sampled low at edge "first_low" counted from the edge that accepts the
+// read. The pin drops in the middle of the cycle before that edge, so a
+// fall t cycles before acceptance is first_low = 1 - t.
+task automatic lookups_loss_case(int first_low);
+  string     name = $sformatf("LOOKUPS case with pwr_good first sampled low at edge %0d", first_low);
+  int        expected = loss_lookups(first_low);
+  bit [31:0] lookups_before, lookups_after;
+  longint    base;
+  longint    fall;
+  sf_request r;
+  reg_expect(REG_PWR_STATUS, {27'd0, 2'b10, PWR_ON}, 32'h1F, $sformatf("%s: state before the read", name));
+  reg_read(REG_LOOKUPS, lookups_before);
+
+  // Released at the negedge of "base", sent on the next edge, accepted at base + 2
+  mesh.hold_requests = 1;
+  r = issue(RD_SHARED, 4, address(850, new_region(), 3));
+  @(negedge clk);
+  base = mesh.cycle + 4;
+  fall = base + 1 + first_low;
+  while (mesh.cycle <= base || mesh.cycle <= fall) begin
+    if (mesh.cycle == base)
+      mesh.hold_requests = 0;
+    if (mesh.cycle == fall) begin
+      regulator.fault = 1;
+      board.failure_cycle = mesh.cycle + 1;
+    end
+    @(negedge clk);
+  end
+  cycles(200);
+  check(r.accept_cycle == base + 2, $sformatf("%s: read accepted on edge %0d, not 0", name, r.accept_cycle - base - 2));
+
+  reg_read(REG_LOOKUPS, lookups_after);
+  $display("%s: LOOKUPS counted %0d, expected %0d", name, lookups_after - lookups_before, expected);
+  check(lookups_after - lookups_before == 32'(expected),
+        $sformatf("%s: LOOKUPS counted %0d, expected %0d", name, lookups_after - lookups_before, expected));
+  check(!r.completed && !r.evaluated, $sformatf("%s: %s was not held after the loss", name, r.name()));
+  reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, $sformatf("%s: state after the loss", name));
+  reg_expect(REG_ERR_STATUS, 32'd1, 32'd1, $sformatf("%s: PWR_LOST after the loss", name));
+  restore_after_loss();
+endtask
+
 // A read for ownership of a line that agents 2 and 3 share is sent alone
 // to the bank, and pwr_good falls "offset" cycles after it is accepted.
-// LOOKUPS tells whether its access started. Outcome: 0 no access started,
-// 1 access in flight and its result discarded, 2 result used.
+// Outcome: 0 not counted by its bank, 1 counted and its result discarded,
+// 2 result used.
 task automatic inflight_loss_trial(int bank, int offset, output int outcome);
   bit [43:0] line = address(640 + bank, new_region(), 5);
   bit [31:0] lookups_before, lookups_after;
@@ -854,8 +944,9 @@
   reg_expect(REG_PWR_STATUS, {27'd0, 2'b00, PWR_FAILED}, 32'h1F, $sformatf("bank %0d offset %0d: state after the loss", bank, offset));
   reg_expect(REG_ERR_STATUS, 32'd1, 32'd1, $sformatf("bank %0d offset %0d: PWR_LOST after the loss", bank, offset));
   started = lookups_after - lookups_before == 1;
-  check(lookups_after - lookups_before <= 1, $sformatf("bank %0d offset %0d: %0d lookups for one request",
-                                                       bank, offset, lookups_after - lookups_before));
+  check(lookups_after - lookups_before == 32'(loss_lookups(offset + 1)),
+        $sformatf("bank %0d offset %0d: LOOKUPS counted %0d, expected %0d", bank, offset,
+                  lookups_after - lookups_before, loss_lookups(offset + 1)));
   if (r.evaluated) begin
     outcome = 2;
     check(started && r.completed, $sformatf("bank %0d offset %0d: %s snooped but %s", bank, offset, r.name(),
@@ -997,6 +1088,101 @@
   check(stopping_waited != 0, "no I/O read accepted before a loss in STOPPING was held");
 endtask
 
+// OFF is written while armed, I/O reads keep the banks busy, and the pin
+// drops in the middle of the cycle after edge "lost" (offset cycles after
+// the write starts). It is first sampled low at lost + 1, the synchronized
+// pwr_good falls at lost + 2, which is the edge of the loss, and the state
+// becomes FAILED at lost + 3. A caching read is accepted "shift" edges after
+// the edge of the loss. Outcome: 0 lost before OFF took effect, 1 lost
+// after it, which is in STOPPING when shift is 0 or more, 2 lost after
+// isolation.
+task automatic abort_loss_trial(int offset, int shift, output int outcome);
+  string     name = $sformatf("abort sweep offset %0d shift %0d", offset, shift);
+  bit [31:0] errors;
+  bit [31:0] status;
+  bit        refused;
+  bit        written = 0;
+  int        falls = enable_falls;
+  int        abort_expected;
+  longint    start;
+  longint    lost;
+  sf_request r;
+  reg_write(REG_PWR_CMD, 32'd1);
+  wait_armed(2000);
+  @(negedge clk);
+  start = mesh.cycle;
+  lost = start + offset;
+  fork
+    begin
+      ahb.write(REG_PWR_CMD, 32'd2, refused);
+      written = 1;
+    end
+  join_none
+
+  // One message a cycle at most, so that each is sent on the next edge
+  while (mesh.cycle <= lost + 4) begin
+    if (mesh.cycle == lost)
+      regulator.fault = 1;
+    if (mesh.cycle == lost + shift)
+      r = issue(RD_SHARED, 6, address(760, new_region(), 2));
+    else if (mesh.cycle < lost && (mesh.cycle - start) % 2 == 0)
+      void'(issue(IO_READ, int'(mesh.cycle % 8), address(700 + int'(mesh.cycle - start), new_region(), 0)));
+    @(negedge clk);
+  end
+  while (!written)
+    @(posedge clk);
+  cycles(200);
+  check(r.accept_cycle == lost + 2 + shift,
+        $sformatf("%s: caching read accepted %0d edges after the loss", name, r.accept_cycle - lost - 2));
+
+  outcome = enable_falls != falls ? 2 : refused ? 0 : 1;
+  reg_read(REG_ERR_STATUS, errors);
+  reg_read(REG_PWR_STATUS, status);
+  check(!r.completed, $sformatf("%s: %s completed after the loss", name, r.name()));
+  if (outcome == 2) begin
+    check(errors[2:0] == 3'b000, $sformatf("%s: error bits %b after a loss in OFF_WAIT", name, errors[2:0]));
+    abort_expected = 0;
+  end else begin
+    check(status[4:0] == {2'b00, PWR_FAILED}, $sformatf("%s: PWR_STATUS %h after the loss", name, status[4:0]));
+    check(errors[0], $sformatf("%s: PWR_LOST not set", name));
+    check(pwr_sf_en, $sformatf("%s: pwr_sf_en fell after the loss", name));
+
+    // Accepted before the edge of the loss, the read aborts. On that edge
+    // and later the loss wins, in STOPPING and in ON with ARMED set alike.
+    abort_expected = shift < 0;
+  end
+  if (abort_expected >= 0)
+    check(errors[2] == abort_expected[0], $sformatf("%s: ABORT %0d, expected %0d, %s", name, errors[2], abort_expected,
+                                                    outcome == 0 ? "lost before OFF" : outcome == 1 ? "lost after OFF" :
+                                                    "lost after isolation"));
+  $display("%s: %20s, ABORT %0d, state %0d", name,
+           outcome == 0 ? "lost before OFF" : outcome == 1 ? "lost after OFF" : "lost after isolation",
+           errors[2], status[2:0]);
+  restore_after_loss();
+endtask
+
+// The loss is swept across the arrival of OFF, and the caching read across
+// the edge of the loss, until both meet in STOPPING
+task automatic abort_loss_sweep();
+  int outcome;
+  int stopping [5];
+  int armed [5];
+  for (int offset = 4; offset <= 13; offset++)
+    for (int shift = -2; shift <= 2; shift++) begin
+      abort_loss_trial(offset, shift, outcome);
+      if (outcome == 1)
+        stopping[shift + 2]++;
+      if (outcome == 0)
+        armed[shift + 2]++;
+    end
+  $display("abort sweep: losses after OFF by shift -2 to 2: %p, before OFF: %p", stopping, armed);
+
+  // One arrival of OFF may share the edge of the loss, so two are needed
+  check(stopping[2] >= 2, $sformatf("abort sweep: %0d reads accepted on the edge of a loss in STOPPING", stopping[2]));
+  check(stopping[1] != 0 && stopping[3] != 0, "abort sweep: no read accepted in STOPPING next to the edge of a loss");
+  check(armed[2] != 0, "abort sweep: no read accepted on the edge of a loss in ON with ARMED set");
+endtask
+
 task automatic run_pwr_lost();
   sf_request had_result [$];
   longint    failed;
@@ -1053,8 +1239,11 @@
   end
   wait_power(PWR_ON, 3000);
   reg_expect(REG_ERR_STATUS, 32'd0, 32'h7, "ERR_STATUS after the reset");
+  for (int first_low = -1; first_low <= 2; first_low++)
+    lookups_loss_case(first_low);
   inflight_loss_sweep();
   stopping_loss_sweep();
+  abort_loss_sweep();
   make_pool(4, 3, 4, 500);
   traffic_on = 1;
   fork
@@ -1570,6 +1759,123 @@
            bank, passed, after_own, waiting[15].done_cycle, waiting[16].done_cycle);
 endtask
 
+// Round robin with the search start stopped above a busy entry. Counting
+// edges from the first start after the reset, entries 0 to 4 start on edges
+// 0 to 4 in banks A, Y, Z, Y and X, and entries 5 to 26 wait behind entry 1
+// on its line. Entry 27 shares the set of entry 0, whose access holds it back
+// up to edge 5. At edge 5 entry 28 is held back by its bank X alone and
+// entry 29 starts, so the search start stops at entry 28. At edge 6 entries
+// 27 and 28 are both eligible, and entry 28 must start. Bank A is "bank",
+// and X, Y and Z are the three after it.
+task automatic round_robin_park_trial(int bank);
+  int        bank_a = bank;
+  int        bank_x = (bank + 1) % 4;
+  int        bank_y = (bank + 2) % 4;
+  int        bank_z = (bank + 3) % 4;
+  int        sweep_banks [5] = '{bank_a, bank_y, bank_z, bank_y, bank_x};
+  int        expected [8] = '{0, 1, 2, 3, 4, 29, 28, 27};
+  int        set_a = 4 * 400 + bank_a;
+  bit [43:0] chain_line;
+  sf_request waiting [30];
+  sf_request order [$];
+  longint    first;
+  clk_reset_begin();
+  cycles(10);
+  @(negedge clk);
+  rst_n = 1;
+  release_cycle = mesh.cycle;
+
+  // Requests in entry order
+  waiting[0] = issue(RD_SHARED, 0, address(set_a, new_region(), 0));
+  for (int e = 1; e < 5; e++)
+    waiting[e] = issue(RD_SHARED, e, address(4 * (400 + e) + sweep_banks[e], new_region(), 0));
+  chain_line = waiting[1].addr;
+  for (int e = 5; e < 27; e++)
+    waiting[e] = issue(IO_READ, e % 8, chain_line);
+  waiting[27] = issue(RD_SHARED, 27, address(set_a, new_region(), 0));
+  waiting[28] = issue(RD_SHARED, 28, address(4 * 428 + bank_x, new_region(), 0));
+  waiting[29] = issue(RD_SHARED, 29, address(4 * 429 + bank_y, new_region(), 0));
+  wait_link(20);
+  wait_ahb_ready();
+  wait_power(PWR_ON, 3000);
+  foreach (waiting[e])
+    wait_done(waiting[e], 3000);
+  drain(3000);
+
+  // First outputs of the entries that start on the first seven edges, and of entry 27
+  foreach (expected[i])
+    order.push_back(waiting[expected[i]]);
+  order.sort(r) with (r.first_cycle >= 0 ? r.first_cycle : r.done_cycle);
+  first = order[0].first_cycle >= 0 ? order[0].first_cycle : order[0].done_cycle;
+  foreach (waiting[e])
+    check(waiting[e].accept_cycle < first - 8,
+          $sformatf("round robin park: entry %0d accepted at cycle %0d, after the first start", e, waiting[e].accept_cycle));
+  foreach (expected[i])
+    check(order[i] == waiting[expected[i]],
+          $sformatf("round robin park: output %0d after the reset in banks from %0d is %s, not entry %0d",
+                    i, bank, order[i].name(), expected[i]));
+  for (int i = 0; i < 7; i++) begin
+    longint seen = waiting[expected[i]].first_cycle >= 0 ? waiting[expected[i]].first_cycle : waiting[expected[i]].done_cycle;
+    check(seen == first + i, $sformatf("round robin park: entry %0d in banks from %0d shows its output at cycle %0d, expected %0d",
+                                       expected[i], bank, seen, first + i));
+  end
+  $display("hazards: round robin park, banks from %0d, entries 28 and 27 output at cycles %0d and %0d", bank,
+           waiting[28].done_cycle, waiting[27].done_cycle);
+endtask
+
+// Round robin on the edge after a start to an entry's own set. Counting
+// edges from the first start after the reset, entries 0 to 5 start on edges
+// 0 to 5 in banks Y, X, Y, X, Y and A, and entries 6 to 26 wait behind entry
+// 2 on its line. Entry 27 shares the set of entry 5, entry 28 that of entry
+// 1, entry 29 is alone in bank Z and entry 30 in bank A. At edge 6 entry 29
+// starts. The search passes entry 27, which counts as held back by its bank
+// alone on the edge after the start to its set, and entry 28, whose set is
+// still in flight, so it stops at entry 27. At edge 7 entry 28 is the first
+// eligible entry from there, and entry 30 follows once bank A is free.
+task automatic round_robin_set_edge_trial(int bank);
+  int        bank_a = bank;
+  int        bank_x = (bank + 1) % 4;
+  int        bank_y = (bank + 2) % 4;
+  int        bank_z = (bank + 3) % 4;
+  int        banks [6] = '{bank_y, bank_x, bank_y, bank_x, bank_y, bank_a};
+  int        expected [9] = '{0, 1, 2, 3, 4, 5, 29, 28, 30};
+  bit [43:0] chain_line;
+  sf_request waiting [31];
+  sf_request order [$];
+  clk_reset_begin();
+  cycles(10);
+  @(negedge clk);
+  rst_n = 1;
+  release_cycle = mesh.cycle;
+
+  // Requests in entry order
+  for (int e = 0; e < 6; e++)
+    waiting[e] = issue(RD_SHARED, e, address(4 * (500 + e) + banks[e], new_region(), 0));
+  chain_line = waiting[2].addr;
+  for (int e = 6; e < 27; e++)
+    waiting[e] = issue(IO_READ, e % 8, chain_line);
+  waiting[27] = issue(RD_SHARED, 27, address(4 * 505 + bank_a, new_region(), 0));
+  waiting[28] = issue(RD_SHARED, 28, address(4 * 501 + bank_x, new_region(), 0));
+  waiting[29] = issue(RD_SHARED, 29, address(4 * 529 + bank_z, new_region(), 0));
+  waiting[30] = issue(RD_SHARED, 30, address(4 * 530 + bank_a, new_region(), 0));
+  wait_link(20);
+  wait_ahb_ready();
+  wait_power(PWR_ON, 3000);
+  foreach (waiting[e])
+    wait_done(waiting[e], 3000);
+  drain(3000);
+
+  foreach (expected[i])
+    order.push_back(waiting[expected[i]]);
+  order.sort(r) with (r.first_cycle >= 0 ? r.first_cycle : r.done_cycle);
+  foreach (expected[i])
+    check(order[i] == waiting[expected[i]],
+          $sformatf("round robin set edge: output %0d after the reset in banks from %0d is %s, not entry %0d",
+                    i, bank, order[i].name(), expected[i]));
+  $display("hazards: round robin set edge, banks from %0d, entries 28 and 30 output at cycles %0d and %0d", bank,
+           waiting[28].done_cycle, waiting[30].done_cycle);
+endtask
+
 task automatic run_hazards();
   watchdog_cycles = 60000;
   agents.delay_low = 2;
@@ -1591,6 +1897,10 @@
     round_robin_trial(bank);
   for (int bank = 0; bank < 4; bank++)
     round_robin_own_bank_trial(bank);
+  for (int bank = 0; bank < 4; bank++)
+    round_robin_park_trial(bank);
+  for (int bank = 0; bank < 4; bank++)
+    round_robin_set_edge_trial(bank);
   check_counters("hazards after the round robin trials");
 endtask
 

--- a/tb/tse_ref_pkg.sv
+++ b/tb/tse_ref_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] ADDRESS_DUPLICATES = 12'h048;
   localparam logic [11:0] ADDRESS_STRAY_ACKS = 12'h04C;
   localparam logic [11:0] ADDRESS_COMPLETIONS = 12'h050;
+  localparam int CONTROL_MASK_HOLD = 16;
 
   // run state
   longint cycle;
@@ -132,6 +133,8 @@
     logic [15:0] segment_masks [CLUSTERS][$];
     logic [15:0] sync_mask [CLUSTERS];
     longint sync_cycle [CLUSTERS];
+    logic [15:0] upload_slices [CLUSTERS][$];
+    bit segment_failed;
     longint ack_cycle [CORES];
     longint last_ack;
   endclass
@@ -183,6 +186,7 @@
 
   // APB register mirror and mask values that may be in force
   logic [15:0] quiet_cycles_register = QUIET_CYCLES_DEFAULT;
+  bit mask_hold_register;
   logic [63:0] domain_register [4] = '{default: '1};
 
   class mask_value_c;
@@ -213,6 +217,7 @@
   endfunction
 
   function automatic void init_masks();
+    mask_hold_register = 0;
     for (int d = 0; d < 4; d++) begin
       domain_register[d] = '1;
       mask_history[d].delete();
@@ -225,11 +230,23 @@
   longint release_cycle;
   longint quiet_until;
 
+  // rst_n leaves the shadow masks all ones, and the full update after the
+  // release keeps them so while it carries MASK_HOLD.
+  function automatic void clk_reset_masks();
+    if (mask_hold_register) begin
+      for (int d = 0; d < 4; d++) begin
+        add_mask_value(d, '1);
+      end
+    end
+  endfunction
+
   function automatic void clk_reset_released();
     release_cycle = cycle;
     quiet_until = cycle + longint'(quiet_cycles_register);
   endfunction
 
+  // Mask words written under MASK_HOLD come into force together, with the
+  // update that clears it.
   function automatic void apb_written(logic [11:0] address, logic [31:0] data);
     int domain;
     if (address == ADDRESS_CONTROL) begin
@@ -237,6 +254,12 @@
       if (cycle < quiet_until && release_cycle + longint'(data[15:0]) < quiet_until) begin
         quiet_until = release_cycle + longint'(data[15:0]);
       end
+      if (mask_hold_register && !data[CONTROL_MASK_HOLD]) begin
+        for (int d = 0; d < 4; d++) begin
+          add_mask_value(d, domain_register[d]);
+        end
+      end
+      mask_hold_register = data[CONTROL_MASK_HOLD];
     end else if (address >= ADDRESS_DOMAIN && address < ADDRESS_DOMAIN + 12'h020 && address[1:0] == 0) begin
       domain = (address - ADDRESS_DOMAIN) / 8;
       if (address[2]) begin
@@ -244,12 +267,15 @@
       end else begin
         domain_register[domain][31:0] = data;
       end
-      add_mask_value(domain, domain_register[domain]);
+      if (!mask_hold_register) begin
+        add_mask_value(domain, domain_register[domain]);
+      end
     end
   endfunction
 
   function automatic void presetn_asserted();
     quiet_cycles_register = QUIET_CYCLES_DEFAULT;
+    mask_hold_register = 0;
     for (int d = 0; d < 4; d++) begin
       domain_register[d] = '1;
       add_mask_value(d, '1);
@@ -392,6 +418,10 @@
     logic [15:0] mask;
     bit matched;
     item.checked[cluster] = 1;
+    item.upload_slices[cluster].delete();
+    repeat (batch.uploads.size()) begin
+      item.upload_slices[cluster].push_back('0);
+    end
     foreach (item.segment_entries[cluster][i]) begin
       seen = item.segment_entries[cluster][i];
       mask = item.segment_masks[cluster][i];
@@ -401,10 +431,12 @@
         if (batch.uploads[position] == seen
             && slice_allowed(seen, batch.originator, cluster, mask, batch.close_cycle, limit_cycle)) begin
           matched = 1;
+          item.upload_slices[cluster][position] = mask;
         end else if (!slice_allowed(batch.uploads[position], batch.originator, cluster, '0,
                                     batch.close_cycle, limit_cycle)) begin
           fail($sformatf("cluster %0d tag %0d: %s: expected entry %h (upload %0d), saw %h mask %h",
                          cluster, item.tag, batch_name(batch), batch.uploads[position], position, seen, mask));
+          item.segment_failed = 1;
           return;
         end
         position++;
@@ -412,6 +444,7 @@
       if (!matched) begin
         fail($sformatf("cluster %0d tag %0d: %s: unexpected entry %h mask %h", cluster, item.tag,
                        batch_name(batch), seen, mask));
+        item.segment_failed = 1;
         return;
       end
     end
@@ -419,6 +452,7 @@
       if (!slice_allowed(batch.uploads[position], batch.originator, cluster, '0, batch.close_cycle, limit_cycle)) begin
         fail($sformatf("cluster %0d tag %0d: %s: entry %h (upload %0d) missing before sync", cluster,
                        item.tag, batch_name(batch), batch.uploads[position], position));
+        item.segment_failed = 1;
         return;
       end
       position++;
@@ -589,6 +623,82 @@
     end
   endfunction
 
+  // domain entries judged whole, and batches whose domain entries went out
+  // under two values of one mask
+  int whole_checked;
+  int split_batches;
+
+  // Each domain entry must reach the cores of one mask value in force,
+  // whole, and never a half of one value with the other half of another.
+  // Slices judged one cluster at a time cannot show such a mix.
+  function automatic void check_whole(instance_c item, longint presented);
+    batch_c batch = item.batch;
+    longint limit_cycle = -1;
+    logic [63:0] targets;
+    int domain;
+    bit found;
+    bit common [4][$];
+    bit split;
+    if (item.segment_failed) begin
+      return;
+    end
+    for (int c = 0; c < CLUSTERS; c++) begin
+      if (item.has_segment[c] && item.sync_cycle[c] > limit_cycle) begin
+        limit_cycle = item.sync_cycle[c];
+      end
+    end
+    if (limit_cycle < 0) begin
+      limit_cycle = presented;
+    end
+    for (int d = 0; d < 4; d++) begin
+      foreach (mask_history[d][h]) begin
+        common[d].push_back(1);
+      end
+    end
+
+    foreach (batch.uploads[i]) begin
+      if (!is_domain_scope(batch.uploads[i])) begin
+        continue;
+      end
+      targets = '0;
+      for (int c = 0; c < CLUSTERS; c++) begin
+        if (item.has_segment[c]) begin
+          targets[c * 16 +: 16] = item.upload_slices[c][i];
+        end
+      end
+      domain = int'(batch.uploads[i][ENTRY_SCOPE_LSB +: 4]) - int'(SCOPE_DOMAIN0);
+      whole_checked++;
+      found = 0;
+      foreach (mask_history[domain][h]) begin
+        if (mask_history[domain][h].first <= limit_cycle
+            && (mask_history[domain][h].last < 0 || mask_history[domain][h].last >= batch.close_cycle)
+            && mask_history[domain][h].value == targets) begin
+          found = 1;
+        end else begin
+          common[domain][h] = 0;
+        end
+      end
+      if (!found) begin
+        fail($sformatf("tag %0d: %s: entry %h (upload %0d) reached cores %h, no whole DOMAIN%0d mask in force",
+                       item.tag, batch_name(batch), batch.uploads[i], i, targets, domain));
+        return;
+      end
+    end
+
+    // count the batches that no single value of a mask explains
+    split = 0;
+    for (int d = 0; d < 4; d++) begin
+      found = 0;
+      foreach (common[d][h]) begin
+        found |= common[d][h];
+      end
+      split |= !found;
+    end
+    if (split) begin
+      split_batches++;
+    end
+  endfunction
+
   function automatic void completion(int cluster, int core, int tag, longint presented);
     int originator = cluster * CORES_PER_CLUSTER + core;
     batch_c batch;
@@ -668,6 +778,7 @@
       end
     end
 
+    check_whole(item, presented);
     check_completion_order(batch, item, presented);
     last_latency = presented - item.last_ack;
     completed_cycle[originator] = presented;
@@ -786,6 +897,9 @@
     post_queue[cluster][core].push_back(item);
   endfunction
 
+  // scope argument of queue_batch for a random domain code per entry
+  localparam int ANY_DOMAIN = -2;
+
   // Queue one batch of distinct pages; scope -1 picks a random code per entry.
   function automatic int queue_batch(int cluster, int core, int size, int scope = 0, int duplicate_percent = 0);
     int key = next_key++;
@@ -796,7 +910,11 @@
       if (duplicate_percent > 0 && i > 0 && chance(duplicate_percent)) begin
         entry = entries[random_below(entries.size())];
       end else begin
-        scope_code = scope < 0 ? 4'(random_below(16)) : 4'(scope);
+        if (scope == ANY_DOMAIN) begin
+          scope_code = SCOPE_DOMAIN0 + 4'(random_below(4));
+        end else begin
+          scope_code = scope < 0 ? 4'(random_below(16)) : 4'(scope);
+        end
         entry = make_entry(scope_code, 4'(random_below(15)), 16'(random64()), key,
                            {15'(random64()), 5'(i)});
       end
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -295,6 +295,52 @@
     write_register(ADDRESS_DOMAIN + 12'(8 * domain + 4), mask[63:32]);
   endtask
 
+  function automatic logic [31:0] control_word(input logic [15:0] quiet_cycles, input bit hold);
+    return {15'h0, hold, quiet_cycles};
+  endfunction
+
+  // Rewrite masks as software must: set MASK_HOLD, write the words, clear
+  // MASK_HOLD, with no polling. The halves go in a random order with a
+  // random wait after each write, so that batches start between them.
+  task automatic write_masks_held(input logic [63:0] masks [4], input bit [3:0] domains, input int gap);
+    int order [$];
+    int pick;
+    int word;
+    write_register(ADDRESS_CONTROL, control_word(quiet_cycles_register, 1));
+    for (int d = 0; d < 4; d++) begin
+      if (domains[d]) begin
+        order.push_back(2 * d);
+        order.push_back(2 * d + 1);
+      end
+    end
+
+    // shuffle the words with the run's own generator
+    for (int i = order.size() - 1; i > 0; i--) begin
+      pick = random_below(i + 1);
+      word = order[i];
+      order[i] = order[pick];
+      order[pick] = word;
+    end
+    foreach (order[i]) begin
+      write_register(ADDRESS_DOMAIN + 12'(4 * order[i]), masks[order[i] / 2][32 * (order[i] % 2) +: 32]);
+      wait_cycles(random_below(gap + 1));
+    end
+    write_register(ADDRESS_CONTROL, control_word(quiet_cycles_register, 0));
+  endtask
+
+  // Post a batch of three entries for each domain, each from its own
+  // cluster, and let them complete.
+  task automatic probe_domains(input int turn, input string what);
+    int errors_before = errors;
+    for (int d = 0; d < 4; d++) begin
+      void'(queue_batch((d + turn) % CLUSTERS, (5 * d + turn) % CORES_PER_CLUSTER, 3, int'(SCOPE_DOMAIN0) + d));
+    end
+    wait_idle(4000, what);
+    if (errors != errors_before) begin
+      $display("[%0d] %s: probe failed %0d checks", cycle, what, errors - errors_before);
+    end
+  endtask
+
   // Poll STATUS until no update is in flight, so that every value written
   // so far has landed in the clk domain.
   task automatic wait_update_idle();
@@ -329,6 +375,7 @@
     reset_checks = 0;
     core_in_reset = 0;
     rst_n = 1;
+    clk_reset_masks();
     config_landed();
     clk_reset_released();
 
@@ -709,8 +756,13 @@
     check_counters("latency");
   endtask
 
+  // Run the random run's feed of posts while this is set. It is kept here
+  // because a forked process sees a copy of the task's automatic variables.
+  bit feeding;
+
   task automatic run_random();
     logic [63:0] masks [4];
+    int split_before;
     for (int d = 0; d < 4; d++) begin
       masks[d] = random64() | (64'h1 << random_below(64));
     end
@@ -730,8 +782,45 @@
       write_domain(random_below(4), random64() | (64'h1 << random_below(64)));
       $display("[%0d] random: domain mask rewritten in traffic", cycle);
     end
+
+    // drain the rewrites without MASK_HOLD
     wait_update_idle();
+    wait_idle(40000, "random, rewrites without MASK_HOLD");
+    split_before = split_batches;
+
+    // Rewrite masks under MASK_HOLD eight times while long batches of domain
+    // entries are fed in. The hub is then busy at each switch, and some
+    // batches go out under both values of a rewritten mask.
+    feeding = 1;
+    fork
+      while (feeding) begin
+        if (posts_waiting() < 150) begin
+          for (int c = 0; c < CLUSTERS; c++) begin
+            void'(queue_batch(c, random_below(CORES_PER_CLUSTER), random_range(12, 20), ANY_DOMAIN, 15));
+          end
+        end
+        wait_cycles(10);
+      end
+    join_none
+    for (int i = 0; i < 8; i++) begin
+      bit [3:0] domains;
+      wait_cycles(100 + random_below(300));
+      domains = 4'(1 + random_below(15));
+      for (int d = 0; d < 4; d++) begin
+        masks[d] = random64() | (64'h1 << random_below(64));
+      end
+      write_masks_held(masks, domains, 150);
+      $display("[%0d] random: domains %b rewritten under MASK_HOLD in traffic", cycle, domains);
+    end
+    wait_update_idle();
+    feeding = 0;
     wait_idle(40000, "random");
+    $display("[%0d] random: %0d domain entries judged whole, %0d batches sent under two values of a mask", cycle,
+             whole_checked, split_batches);
+    $display("[%0d] random: %0d batches in flight at a switch under MASK_HOLD", cycle, split_batches - split_before);
+    if (split_batches == split_before) begin
+      fail("random: no batch was in flight at a switch of masks under MASK_HOLD");
+    end
     check_counters("random");
   endtask
 
@@ -1421,6 +1510,167 @@
     end
     wait_idle(3000, "config, after rst_n");
     check_counters("config, after rst_n");
+    held_across_halves();
+    held_batch_at_switch();
+    check_counters("config, mask hold");
+  endtask
+
+  // A batch of 16 domain 0 entries is in flight at the switch. Every egress
+  // is held, so the hub stops once outputs 0 and 2 run out of credits. The
+  // low half is rewritten under MASK_HOLD, three flits are let out so that
+  // three more entries go under the mask in force, then the high half is
+  // written and MASK_HOLD cleared, and the rest of the batch goes out under
+  // the new mask. Every sync arrives after the clearing write, so only the
+  // check of whole masks can tell an entry sent to {old HI, new LO}.
+  task automatic held_batch_at_switch();
+    logic [63:0] old_mask = 64'h0000_000F_0000_000F;
+    logic [63:0] new_mask = 64'h0000_00F0_0000_00F0;
+    logic [15:0] quiet = quiet_cycles_register;
+    int split_before = split_batches;
+    int key;
+    write_domain(0, old_mask);
+    wait_update_idle();
+    for (int c = 0; c < CLUSTERS; c++) begin
+      egress_hold[c] = 1;
+    end
+    key = next_key++;
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      queue_post(2, 6, make_entry(SCOPE_DOMAIN0, 4'h2, 16'h0066, key, 20'(i)), i == QUEUE_DEPTH - 1);
+    end
+    wait_cycles(200);
+
+    // low half under MASK_HOLD, then three flits out
+    write_register(ADDRESS_CONTROL, control_word(quiet, 1));
+    write_register(ADDRESS_DOMAIN, new_mask[31:0]);
+    wait_update_idle();
+    egress_hold[0] = 0;
+    egress_hold[2] = 0;
+    wait_cycles(3);
+    egress_hold[0] = 1;
+    egress_hold[2] = 1;
+    wait_cycles(100);
+
+    // high half, clear MASK_HOLD, and let the rest out
+    write_register(ADDRESS_DOMAIN + 4, new_mask[63:32]);
+    write_register(ADDRESS_CONTROL, control_word(quiet, 0));
+    wait_update_idle();
+    for (int c = 0; c < CLUSTERS; c++) begin
+      egress_hold[c] = 0;
+    end
+    wait_idle(3000, "config, batch in flight at the switch");
+    if (split_batches == split_before) begin
+      fail("config: the batch in flight at the switch went out under one mask value");
+    end
+    $display("[%0d] config: %0d domain entries judged whole, %0d batches sent under two values of a mask", cycle,
+             whole_checked, split_batches);
+  endtask
+
+  function automatic batch_c outstanding_by_key(input int originator, input int key);
+    foreach (outstanding[originator][i]) begin
+      if (outstanding[originator][i].key == key) begin
+        return outstanding[originator][i];
+      end
+    end
+    return null;
+  endfunction
+
+  // Core 3 opens batch B while all 24 tags are busy and closes it after
+  // MASK_HOLD is set, so B waits in the hub. Both halves of domains 0 and 1
+  // are then rewritten, and a tag frees between the low and the high
+  // half-updates, so B is multicast in between. Domain 0 moves from cores of
+  // the low half to cores of the high half, so {old HI, new LO} is empty and
+  // would miss them all. B must reach the old masks whole, and batches after
+  // the update that clears MASK_HOLD the new ones.
+  task automatic held_across_halves();
+    logic [63:0] old_masks [4];
+    logic [63:0] new_masks [4];
+    int key;
+    batch_c held;
+    logic [15:0] quiet = quiet_cycles_register;
+    longint start;
+    old_masks[0] = 64'h0000_0000_00F0_0F00;
+    old_masks[1] = 64'h0000_FFFF_0000_FFFF;
+    new_masks[0] = 64'h00F0_0F00_0000_0000;
+    new_masks[1] = 64'hFFFF_0000_FFFF_0000;
+    prime_cores();
+    write_domain(0, old_masks[0]);
+    write_domain(1, old_masks[1]);
+    wait_update_idle();
+
+    // take every tag, one of them with a batch for cluster 3 alone
+    for (int c = 0; c < CLUSTERS; c++) begin
+      ack_hold[c] = 1;
+    end
+    void'(queue_batch(3, 5, 1, SCOPE_CLUSTER));
+    for (int i = 1; i < BATCHES_IN_FLIGHT; i++) begin
+      void'(queue_batch(1 + i % 2, i / 2, 1, SCOPE_CLUSTER));
+    end
+    wait_cycles(300);
+
+    // open batch B of core 3
+    key = next_key++;
+    for (int i = 0; i < 5; i++) begin
+      queue_post(0, 3, make_entry(i % 2 == 0 ? SCOPE_DOMAIN0 : SCOPE_DOMAIN1, 4'h1, 16'h0033, key, 20'(i)), 0);
+    end
+    wait_cycles(100);
+
+    // Close B under MASK_HOLD. Posts are never held, so B must close and
+    // wait in the hub for a tag.
+    write_register(ADDRESS_CONTROL, 32'hFFFF_0000 | 32'(quiet));
+    expect_register(ADDRESS_CONTROL, 32'h0001_0000 | 32'(quiet), "CONTROL with MASK_HOLD set");
+    queue_post(0, 3, make_entry(SCOPE_DOMAIN1, 4'h1, 16'h0033, key, 20'(5)), 1);
+    wait_cycles(200);
+    held = outstanding_by_key(3, key);
+    if (held == null) begin
+      fail("config: batch B of core 3 did not close under MASK_HOLD");
+      write_register(ADDRESS_CONTROL, 32'(quiet));
+      for (int c = 0; c < CLUSTERS; c++) begin
+        ack_hold[c] = 0;
+      end
+      return;
+    end
+    if (held.bound) begin
+      fail("config: batch B was multicast although every tag was busy");
+    end
+
+    // low halves under MASK_HOLD, landed before a tag frees
+    write_register(ADDRESS_DOMAIN, new_masks[0][31:0]);
+    write_register(ADDRESS_DOMAIN + 8, new_masks[1][31:0]);
+    wait_update_idle();
+    if (held.bound) begin
+      fail("config: batch B was multicast before a tag was freed");
+    end
+
+    // free cluster 3's tag, and let B go out between the half-updates
+    ack_hold[3] = 0;
+    start = cycle;
+    while (!held.bound && cycle - start < 500) begin
+      @(negedge clk);
+    end
+    if (!held.bound) begin
+      fail("config: batch B was not multicast once a tag was freed");
+    end
+    wait_cycles(100);
+    $display("[%0d] config: batch B multicast %0d cycles after a tag was freed, between the half-updates", cycle,
+             multicast_cycles[multicast_cycles.size() - 1] - start);
+
+    // high halves, then clear MASK_HOLD
+    write_register(ADDRESS_DOMAIN + 4, new_masks[0][63:32]);
+    write_register(ADDRESS_DOMAIN + 12, new_masks[1][63:32]);
+    expect_register(ADDRESS_CONTROL, 32'h0001_0000 | 32'(quiet), "CONTROL with MASK_HOLD set");
+    write_register(ADDRESS_CONTROL, 32'hFFFE_0000 | 32'(quiet));
+    expect_register(ADDRESS_CONTROL, 32'(quiet), "CONTROL with MASK_HOLD cleared");
+    wait_update_idle();
+    for (int c = 0; c < CLUSTERS; c++) begin
+      ack_hold[c] = 0;
+    end
+    wait_idle(5000, "config, batch B between the half-updates");
+
+    // after the clearing update every batch uses the new masks
+    for (int i = 0; i < 8; i++) begin
+      void'(queue_batch(i % 4, 8 + i, 2, int'(SCOPE_DOMAIN0) + (i % 2)));
+    end
+    wait_idle(3000, "config, new masks after MASK_HOLD");
   endtask
 
   // Post sixteen entries without a last flag on every core, so that every
@@ -1581,6 +1831,69 @@
     check_counters("reset_clk, second");
     reset_in_update_clk();
     check_counters("reset_clk, updates cut");
+    reset_clk_under_hold();
+    check_counters("reset_clk, mask hold");
+  endtask
+
+  // rst_n with MASK_HOLD set leaves the shadow masks all ones, because the
+  // full update after the release carries MASK_HOLD, until an update clears
+  // it. The same holds when MASK_HOLD and the mask words are written while
+  // the core domain is in reset. MASK_HOLD cleared during the reset lets the
+  // full update load the words at once.
+  task automatic reset_clk_under_hold();
+    logic [63:0] narrow [4] = '{64'h0000_0000_0000_0F0F, 64'h00FF_0000_0000_FF00, 64'h0F00_F000_00F0_000F,
+                                64'h8000_0000_0000_0001};
+    logic [63:0] pending [4] = '{64'hF000_0000_0000_0000, 64'h0000_0000_0FF0_0000, 64'h0000_000F_F000_0000,
+                                 64'h0001_0000_8000_0000};
+    ingress_stall_percent = 0;
+    for (int d = 0; d < 4; d++) begin
+      write_domain(d, narrow[d]);
+    end
+    wait_update_idle();
+    probe_domains(0, "reset_clk, narrow masks");
+
+    // MASK_HOLD and two new masks written before rst_n
+    write_register(ADDRESS_CONTROL, control_word(32, 1));
+    write_domain(0, pending[0]);
+    write_domain(2, pending[2]);
+    assert_clk_reset();
+    #80.0;
+    release_clk_reset();
+    wait_update_idle();
+    expect_register(ADDRESS_CONTROL, control_word(32, 1), "CONTROL after rst_n with MASK_HOLD set");
+    probe_domains(1, "reset_clk, all ones under MASK_HOLD after rst_n");
+    write_register(ADDRESS_CONTROL, control_word(32, 0));
+    wait_update_idle();
+    probe_domains(2, "reset_clk, masks loaded as MASK_HOLD clears");
+    $display("[%0d] reset_clk: masks all ones after rst_n until MASK_HOLD cleared", cycle);
+
+    // MASK_HOLD and two new masks written during rst_n
+    assert_clk_reset();
+    repeat (4) @(posedge pclk);
+    write_register(ADDRESS_CONTROL, control_word(32, 1));
+    write_domain(1, pending[1]);
+    write_domain(3, pending[3]);
+    #40.0;
+    release_clk_reset();
+    wait_update_idle();
+    probe_domains(3, "reset_clk, all ones with MASK_HOLD written in rst_n");
+    write_register(ADDRESS_CONTROL, control_word(32, 0));
+    wait_update_idle();
+    probe_domains(0, "reset_clk, masks written in rst_n loaded as MASK_HOLD clears");
+
+    // MASK_HOLD cleared during rst_n
+    write_register(ADDRESS_CONTROL, control_word(32, 1));
+    for (int d = 0; d < 4; d++) begin
+      write_domain(d, narrow[d]);
+    end
+    assert_clk_reset();
+    repeat (4) @(posedge pclk);
+    write_register(ADDRESS_CONTROL, control_word(32, 0));
+    #40.0;
+    release_clk_reset();
+    wait_update_idle();
+    probe_domains(1, "reset_clk, masks loaded by the full update after MASK_HOLD cleared in rst_n");
+    $display("[%0d] reset_clk: MASK_HOLD written during rst_n carried by the full update", cycle);
   endtask
 
   // Cut a mask update with presetn at each clk cycle from the pclk edge
@@ -1725,6 +2038,40 @@
     check_counters("reset_apb");
     reset_in_update_apb();
     check_counters("reset_apb, updates cut");
+    reset_apb_under_hold();
+    check_counters("reset_apb, mask hold");
+  endtask
+
+  // presetn with MASK_HOLD set clears it with the rest of CONTROL and sets
+  // the mask words to all ones, which the full update after the release
+  // loads. A mask word written afterwards, with no write to CONTROL, must
+  // then take effect.
+  task automatic reset_apb_under_hold();
+    logic [63:0] narrow [4] = '{64'h0000_00F0_0000_0F00, 64'h0000_0000_F00F_0000, 64'h0F00_0000_0000_00F0,
+                                64'h0000_0001_8000_0000};
+    ingress_stall_percent = 0;
+    for (int d = 0; d < 4; d++) begin
+      write_domain(d, narrow[d]);
+    end
+    wait_update_idle();
+    probe_domains(2, "reset_apb, narrow masks");
+    write_register(ADDRESS_CONTROL, control_word(32, 1));
+    write_domain(1, ~narrow[1]);
+    write_domain(3, ~narrow[3]);
+    repeat (3) @(posedge pclk);
+    #0.3;
+    assert_apb_reset();
+    repeat (8) @(posedge pclk);
+    #0.2;
+    release_apb_reset();
+    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after presetn with MASK_HOLD set");
+    expect_register(ADDRESS_DOMAIN + 12, '1, "DOMAIN1_MASK_HI after presetn with MASK_HOLD set");
+    wait_update_idle();
+    probe_domains(3, "reset_apb, all ones after presetn with MASK_HOLD set");
+    write_domain(2, narrow[0]);
+    wait_update_idle();
+    probe_domains(0, "reset_apb, mask written after presetn cleared MASK_HOLD");
+    $display("[%0d] reset_apb: presetn cleared MASK_HOLD, masks all ones, then the next mask write landed", cycle);
   endtask
 
   task automatic run_reset_both();
@@ -1803,6 +2150,33 @@
       wait_idle(4000, $sformatf("reset_both, presetn %0d pclk cycles after rst_n release", offset));
     end
     check_counters("reset_both");
+    reset_both_under_hold();
+    check_counters("reset_both, mask hold");
+  endtask
+
+  // Both resets with MASK_HOLD set behave as presetn: MASK_HOLD reads 0, the
+  // masks are all ones, and the next mask write lands with no CONTROL write.
+  task automatic reset_both_under_hold();
+    logic [63:0] narrow = 64'h0000_0F00_00F0_0000;
+    ingress_stall_percent = 0;
+    write_domain(3, 64'h0000_0000_0000_F00F);
+    wait_update_idle();
+    probe_domains(1, "reset_both, narrow mask");
+    write_register(ADDRESS_CONTROL, control_word(32, 1));
+    write_domain(0, narrow);
+    write_domain(3, ~narrow);
+    assert_clk_reset();
+    assert_apb_reset();
+    #80.0;
+    release_clk_reset();
+    release_apb_reset();
+    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after both resets with MASK_HOLD set");
+    wait_update_idle();
+    probe_domains(2, "reset_both, all ones after both resets with MASK_HOLD set");
+    write_domain(0, narrow);
+    wait_update_idle();
+    probe_domains(3, "reset_both, mask written after both resets cleared MASK_HOLD");
+    $display("[%0d] reset_both: both resets cleared MASK_HOLD, then the next mask write landed", cycle);
   endtask
 
   // ------------------------------------------------------------------

--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -1415,6 +1415,7 @@
     wait_idle(15000, "egress_stall, output 1 short of credits");
     cluster_stall_percent[1] = 0;
     check_counters("egress_stall");
+    held_entries();
   endtask
 
   task automatic run_config();
@@ -2179,6 +2180,227 @@
     $display("[%0d] reset_both: both resets cleared MASK_HOLD, then the next mask write landed", cycle);
   endtask
 
+  // Record every egress flit and every ack lane taken at the mesh while
+  // mesh_watch is set. The record is made at the ports, so that the bench
+  // still runs with a netlist in place of any level.
+  typedef struct {
+    longint cycle;
+    int cluster;
+    logic [EGRESS_BITS-1:0] data;
+  } egress_seen_t;
+
+  typedef struct {
+    longint cycle;
+    int core;
+    int tag;
+  } ack_seen_t;
+
+  bit mesh_watch;
+  egress_seen_t egress_seen [$];
+  ack_seen_t ack_seen [$];
+
+  always @(posedge clk) begin
+    if (mesh_watch) begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        if (egress_valid[c] && egress_ready[c]) begin
+          egress_seen.push_back('{cycle, c, egress_data[c]});
+        end
+        if (ack_valid[c] && ack_ready[c]) begin
+          for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
+            if (ack_data[c][ACK_LANE_BITS * k + ACK_LANE_BITS - 1]) begin
+              ack_seen.push_back('{cycle, c * CORES_PER_CLUSTER + k, int'(ack_data[c][ACK_LANE_BITS * k +: TAG_BITS])});
+            end
+          end
+        end
+      end
+    end
+  end
+
+  // The held entry of the flit_mask run, its poster and the cores of
+  // DOMAIN3_MASK before and after the rewrite
+  localparam logic [63:0] HELD_ENTRY = 64'h5200_03E9_D382_6A3C;
+  localparam int HELD_POSTER = 18;
+  localparam int OLD_CORE = 23;
+  localparam int NEW_CORE = 47;
+
+  function automatic logic [63:0] core_mask(input int core);
+    return 64'h1 << core;
+  endfunction
+
+  // count the syncs seen at a cluster before a cycle
+  function automatic int syncs_before(input int cluster, input longint limit);
+    int count = 0;
+    foreach (egress_seen[i]) begin
+      if (egress_seen[i].cluster == cluster && egress_seen[i].cycle < limit
+          && egress_seen[i].data[EGRESS_SYNC_BIT]) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Play the held-entry sequence once. A batch of core 1 takes every credit
+  // of output 0 while egress0 is held, so core 18's scope-5 entry waits in
+  // the hub while DOMAIN3_MASK moves from core 23 to core 47. The entry, its
+  // sync and the completion must then follow the new mask.
+  task automatic held_entry_pass(input string what, input bit under_hold);
+    logic [15:0] quiet = quiet_cycles_register;
+    logic [63:0] new_mask = core_mask(NEW_CORE);
+    int held_tag = -1;
+    int seen_new = 0;
+    int slice = NEW_CORE / CORES_PER_CLUSTER;
+    int poster_cluster = HELD_POSTER / CORES_PER_CLUSTER;
+    int poster_core = HELD_POSTER % CORES_PER_CLUSTER;
+    longint switch_at;
+    longint release_at;
+    longint ack_at = -1;
+    longint completion_at = -1;
+    int key;
+
+    // set the old mask and hold egress0
+    ack_delay_min = 2;
+    ack_delay_max = 5;
+    prime_cores();
+    write_domain(3, core_mask(OLD_CORE));
+    wait_update_idle();
+    egress_seen.delete();
+    ack_seen.delete();
+    mesh_watch = 1;
+    egress_hold[0] = 1;
+
+    // fill output 0's credits with core 1's nine entries and sync
+    key = next_key++;
+    for (int i = 0; i < 9; i++) begin
+      queue_post(0, 1, make_entry(SCOPE_ALL, 4'h1, 16'h0011, key, 20'(i)), i == 8);
+    end
+    wait_cycles(60);
+
+    // post core 18's entry
+    queue_post(poster_cluster, poster_core, HELD_ENTRY, 1);
+    wait_cycles(200);
+
+    // Check that core 18's entry waits in the hub. Core 1's sync has left on
+    // clusters 1 to 3, so output 0 has no credit left, and the entry has been
+    // posted but reached no cluster.
+    switch_at = cycle;
+    if (outstanding[HELD_POSTER].size() != 1 || post_queue[poster_cluster][poster_core].size() != 0) begin
+      fail($sformatf("%s: entry %h of core %0d not posted before the mask write", what, HELD_ENTRY, HELD_POSTER));
+    end
+    for (int c = 1; c < CLUSTERS; c++) begin
+      if (syncs_before(c, switch_at) != 1) begin
+        fail($sformatf("%s: %0d syncs at cluster %0d before the mask write, expected core 1's alone", what,
+                       syncs_before(c, switch_at), c));
+      end
+    end
+    $display("[%0d] %s: entry %h of core %0d waits in the hub, DOMAIN3 on core %0d", cycle, what, HELD_ENTRY,
+             HELD_POSTER, OLD_CORE);
+
+    // move DOMAIN3 to core 47
+    if (under_hold) begin
+      write_register(ADDRESS_CONTROL, control_word(quiet, 1));
+      write_register(ADDRESS_DOMAIN + 12'(8 * 3), new_mask[31:0]);
+      write_register(ADDRESS_DOMAIN + 12'(8 * 3 + 4), new_mask[63:32]);
+      write_register(ADDRESS_CONTROL, control_word(quiet, 0));
+    end else begin
+      write_domain(3, new_mask);
+    end
+    wait_update_idle();
+    wait_cycles(50);
+    $display("[%0d] %s: DOMAIN3 moved to core %0d, letting egress0 go", cycle, what, NEW_CORE);
+    release_at = cycle;
+    egress_hold[0] = 0;
+    wait_idle(3000, what);
+    mesh_watch = 0;
+
+    // expect the entry at core 47 alone
+    foreach (egress_seen[i]) begin
+      if (!egress_seen[i].data[EGRESS_SYNC_BIT] && egress_seen[i].data[EGRESS_ENTRY_LSB +: 64] == HELD_ENTRY) begin
+        held_tag = int'(egress_seen[i].data[EGRESS_TAG_LSB +: TAG_BITS]);
+        if (egress_seen[i].cluster == slice
+            && egress_seen[i].data[EGRESS_MASK_LSB +: 16] == new_mask[slice * 16 +: 16]) begin
+          seen_new++;
+        end else begin
+          fail($sformatf("%s: held entry %h reached cluster %0d with mask %h, expected core %0d alone", what,
+                         HELD_ENTRY, egress_seen[i].cluster, egress_seen[i].data[EGRESS_MASK_LSB +: 16], NEW_CORE));
+        end
+        if (egress_seen[i].cycle < release_at) begin
+          fail($sformatf("%s: held entry %h reached cluster %0d at cycle %0d, before egress0 was let go", what,
+                         HELD_ENTRY, egress_seen[i].cluster, egress_seen[i].cycle));
+        end
+      end
+    end
+    if (seen_new != 1) begin
+      fail($sformatf("%s: held entry %h reached core %0d %0d times, expected once", what, HELD_ENTRY, NEW_CORE,
+                     seen_new));
+    end
+    if (held_tag < 0) begin
+      fail($sformatf("%s: held entry %h reached no core", what, HELD_ENTRY));
+      return;
+    end
+
+    // expect its sync at core 47 alone
+    seen_new = 0;
+    foreach (egress_seen[i]) begin
+      if (egress_seen[i].data[EGRESS_SYNC_BIT] && egress_seen[i].cycle >= switch_at
+          && int'(egress_seen[i].data[EGRESS_TAG_LSB +: TAG_BITS]) == held_tag) begin
+        if (egress_seen[i].cluster == slice
+            && egress_seen[i].data[EGRESS_MASK_LSB +: 16] == new_mask[slice * 16 +: 16]) begin
+          seen_new++;
+        end else if (egress_seen[i].data[EGRESS_MASK_LSB +: 16] != '0) begin
+          fail($sformatf("%s: sync of core %0d's batch (tag %0d) reached cluster %0d with mask %h, expected core %0d",
+                         what, HELD_POSTER, held_tag, egress_seen[i].cluster,
+                         egress_seen[i].data[EGRESS_MASK_LSB +: 16], NEW_CORE));
+        end
+      end
+    end
+    if (seen_new != 1) begin
+      fail($sformatf("%s: sync of core %0d's batch (tag %0d) reached core %0d %0d times, expected once", what,
+                     HELD_POSTER, held_tag, NEW_CORE, seen_new));
+    end
+
+    // expect the completion to core 18 after core 47's ack
+    foreach (ack_seen[i]) begin
+      if (ack_seen[i].core == NEW_CORE && ack_seen[i].tag == held_tag && ack_at < 0) begin
+        ack_at = ack_seen[i].cycle;
+      end
+    end
+    foreach (egress_seen[i]) begin
+      if (egress_seen[i].cluster == poster_cluster && egress_seen[i].data[EGRESS_CPL_VALID_BIT]
+          && int'(egress_seen[i].data[EGRESS_CPL_CORE_LSB +: 4]) == poster_core
+          && int'(egress_seen[i].data[EGRESS_CPL_TAG_LSB +: TAG_BITS]) == held_tag && completion_at < 0) begin
+        completion_at = egress_seen[i].cycle;
+      end
+    end
+    if (completion_at < 0) begin
+      fail($sformatf("%s: no completion of tag %0d reached core %0d", what, held_tag, HELD_POSTER));
+    end else if (ack_at < 0) begin
+      fail($sformatf("%s: completion to core %0d at cycle %0d, but core %0d never acked tag %0d", what, HELD_POSTER,
+                     completion_at, NEW_CORE, held_tag));
+    end else if (completion_at <= ack_at) begin
+      fail($sformatf("%s: completion to core %0d at cycle %0d, not after core %0d's ack at cycle %0d", what,
+                     HELD_POSTER, completion_at, NEW_CORE, ack_at));
+    end
+    $display("[%0d] %s: tag %0d, core %0d acked at cycle %0d, completion to core %0d at cycle %0d", cycle, what,
+             held_tag, NEW_CORE, ack_at, HELD_POSTER, completion_at);
+  endtask
+
+  // Play the held-entry sequence after rst_n with plain mask writes, then
+  // again after rst_n with the new mask written under MASK_HOLD.
+  task automatic held_entries();
+    ingress_interleave = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      string what;
+      what = pass == 0 ? "flit_mask, plain writes" : "flit_mask, MASK_HOLD";
+      assert_clk_reset();
+      #80.0;
+      release_clk_reset();
+      wait_update_idle();
+      $display("[%0d] %s: rst_n released", cycle, what);
+      held_entry_pass(what, pass == 1);
+      check_counters(what);
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // main
 

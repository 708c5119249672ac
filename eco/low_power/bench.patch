--- a/tb/tse_mesh_agent.sv
+++ b/tb/tse_mesh_agent.sv
@@ -198,7 +198,8 @@
       flit = '0;
       any = 0;
       for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
-        if (!ack_hold[CLUSTER] && ack_queue[CLUSTER][k].size() != 0 && ack_queue[CLUSTER][k][0].due <= cycle) begin
+        if (!ack_hold[CLUSTER] && !ack_core_hold[CLUSTER * CORES_PER_CLUSTER + k] && ack_queue[CLUSTER][k].size() != 0
+            && ack_queue[CLUSTER][k][0].due <= cycle) begin
           ack_lane[k] = ack_queue[CLUSTER][k].pop_front();
           flit[ACK_LANE_BITS * k +: ACK_LANE_BITS] = {1'b1, 5'(ack_lane[k].tag)};
           any = 1;
--- a/tb/tse_ref_pkg.sv
+++ b/tb/tse_ref_pkg.sv
@@ -93,6 +93,7 @@
   bit egress_hold [CLUSTERS];
   bit ingress_hold [CLUSTERS];
   bit ack_hold [CLUSTERS];
+  bit ack_core_hold [CORES];
   int cluster_stall_percent [CLUSTERS];
   int ingress_stall_longest [CLUSTERS];
   int parity_error_percent = 0;
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -783,6 +783,66 @@
     end
     wait_idle(2000, "latency");
     check_counters("latency");
+    late_ack_lanes();
+    check_counters("latency, late acks");
+  endtask
+
+  // Hold one core's ack well beyond the ack-to-completion bound of 11
+  // cycles while the other cores of its cluster ack at once.
+  localparam int LATE_ACK_CYCLES = 40;
+
+  // Let every core in turn ack last, twice. Each batch is alone in the
+  // engine, so it takes tag 0, and the cluster sends the other lanes' acks
+  // in one flit with the late lane at 0, tag field included. A late lane's
+  // valid that reached the hub stuck at 1 would then clear that core's bit
+  // of tag 0, and the batch would complete before the core acked. In the
+  // second pass the late ack of the first is still the last flit held in
+  // the payload registers of the station and of the hub's ack port, which
+  // load only with a valid, so a valid taken as 1 would replay it.
+  task automatic late_ack_lanes();
+    int late;
+    int originator;
+    int unsigned count_before;
+    longint start;
+    ack_delay_min = 0;
+    ack_delay_max = 0;
+    for (int c = 0; c < CLUSTERS; c++) begin
+      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
+        for (int pass = 0; pass < 2; pass++) begin
+          late = c * CORES_PER_CLUSTER + k;
+          originator = c * CORES_PER_CLUSTER + (k + 1) % CORES_PER_CLUSTER;
+          count_before = total_completions;
+          ack_core_hold[late] = 1;
+          void'(queue_batch(c, originator % CORES_PER_CLUSTER, 1, SCOPE_CLUSTER));
+
+          // wait until only the late core's ack is owed
+          start = cycle;
+          while (ack_queue[c][k].size() == 0 || acks_waiting() != 1) begin
+            @(negedge clk);
+            if (cycle - start > 1000) begin
+              fail($sformatf("latency: acks of core %0d's batch other than core %0d's were not taken", originator,
+                             late));
+              break;
+            end
+          end
+          wait_cycles(LATE_ACK_CYCLES);
+          if (total_completions != count_before) begin
+            fail($sformatf("latency: core %0d's batch completed while core %0d still held its ack", originator,
+                           late));
+          end
+
+          // release the late ack and expect the completion within the bound
+          ack_core_hold[late] = 0;
+          wait_core_idle(originator, 1000);
+          if (last_latency > 11) begin
+            fail($sformatf("latency: %0d cycles from core %0d's late ack to completion, above 11", last_latency,
+                           late));
+          end
+        end
+      end
+    end
+    $display("[%0d] latency: each of the %0d cores acked last twice, %0d cycles after the rest of its cluster",
+             cycle, CORES, LATE_ACK_CYCLES);
   endtask
 
   // Run the random run's feed of posts while this is set. It is kept here
@@ -1972,6 +2032,70 @@
     check_counters("reset_clk, mask hold");
     reset_clk_quiet_time();
     check_counters("reset_clk, quiet time");
+    reset_with_table_full();
+    check_counters("reset_clk, every ack owed");
+  endtask
+
+  // Take every tag with batches for all cores and hold every ack, so that
+  // each row of the clusters' expected-ack tables is full, with more
+  // batches waiting for a tag, then assert rst_n. The owed acks go in the
+  // quiet time. After it nothing is in flight, so an ack for any lane
+  // and tag must be dropped and counted as a stray ack, which holds only if
+  // rst_n cleared the tables. Traffic then runs as before.
+  task automatic reset_with_table_full();
+    int owed;
+    longint start;
+    ingress_stall_percent = 0;
+    ack_delay_min = 0;
+    ack_delay_max = 0;
+    for (int c = 0; c < CLUSTERS; c++) begin
+      ack_hold[c] = 1;
+    end
+    for (int i = 0; i < BATCHES_IN_FLIGHT; i++) begin
+      void'(queue_batch(i % CLUSTERS, i / CLUSTERS, 1, SCOPE_ALL));
+    end
+
+    // wait for every sync to reach every cluster
+    start = cycle;
+    while (acks_waiting() < BATCHES_IN_FLIGHT * CORES) begin
+      @(negedge clk);
+      if (cycle - start > 3000) begin
+        fail($sformatf("reset_clk: only %0d of %0d acks owed with every tag in use", acks_waiting(),
+                       BATCHES_IN_FLIGHT * CORES));
+        break;
+      end
+    end
+
+    // queue more batches, which wait in the hub for a tag
+    random_traffic(2, 6, 0, -1);
+    start = cycle;
+    while (posts_waiting() != 0) begin
+      @(negedge clk);
+      if (cycle - start > 1000) begin
+        fail("reset_clk: posts behind the full tags were not taken");
+        break;
+      end
+    end
+    owed = acks_waiting();
+    if (batches_outstanding() <= BATCHES_IN_FLIGHT) begin
+      fail("reset_clk: no batch waits for a tag at rst_n");
+    end
+    $display("[%0d] reset_clk: rst_n asserted with every tag in use, %0d acks owed and %0d batches waiting", cycle,
+             owed, batches_outstanding() - BATCHES_IN_FLIGHT);
+    assert_clk_reset();
+    #80.0;
+    total_stale_acks = 0;
+    release_clk_reset();
+    for (int c = 0; c < CLUSTERS; c++) begin
+      ack_hold[c] = 0;
+    end
+    wait_update_idle();
+    stray_sweep("reset_clk, acks after the quiet time");
+    if (total_stale_acks != owed) begin
+      fail($sformatf("reset_clk: %0d of the %0d acks owed across rst_n were dropped", total_stale_acks, owed));
+    end
+    random_traffic(4, 8, 0, -1);
+    wait_idle(20000, "reset_clk, traffic after every ack owed");
   endtask
 
   // presetn returns QUIET_CYCLES to its reset value, then rst_n alone cuts

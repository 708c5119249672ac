--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -643,6 +643,10 @@
     bank_hand_over(3);
     bank_kept();
     bank_hand_over(2);
+    bank_wait(4, 14);
+    bank_wait(1, 11);
+    bank_wait(2, 12);
+    bank_wait(3, 13);
   endtask
 
   // Take every tag from one cluster with the acks held, then post eight
@@ -727,6 +731,117 @@
     $display("[%0d] single_cluster: clusters 0 and 3 keep their banks, 4 batches every %0d cycles", cycle, period);
   endtask
 
+  // Record, at the ports, the cycle in which each cluster takes the last
+  // entry of a batch while close_watch is set.
+  bit close_watch;
+  longint closes [CLUSTERS][$];
+
+  always @(posedge clk) begin
+    if (close_watch) begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        if (ingress_valid[c] && ingress_ready[c] && ingress_data[c][INGRESS_LAST_BIT]) begin
+          closes[c].push_back(cycle);
+        end
+      end
+    end
+  end
+
+  // Largest number of grants to other ports before a port that waits for a
+  // bank is granted (specification, Bank hand-over)
+  localparam int WAIT_BOUND = 15;
+
+  // Core 0 of clusters 0 and 1 each post a batch of size entries, one entry
+  // a cycle, every period cycles, cluster 1 half a period after cluster 0,
+  // and every sync is acked 3 cycles after it is taken. After 40 periods
+  // core 0 of cluster 2 posts one 4-entry batch. Clusters 0 and 1 keep
+  // posting until it is multicast, or for 3,000 cycles. Clusters and
+  // stations are alike, so a batch of cluster 0 or 1 that closed after
+  // cluster 2's and is multicast before it was granted while cluster 2
+  // waited for a bank: there may be at most WAIT_BOUND of them.
+  task automatic bank_wait(input int size, input int period);
+    localparam int WAITER = 2 * CORES_PER_CLUSTER;
+    int key;
+    int ahead = 0;
+    int waiter_at = -1;
+    int closed_before [2] = '{0, 0};
+    int sent_before [2] = '{0, 0};
+    longint waiter_close;
+    longint posted = 0;
+    longint last_post;
+    ack_delay_min = 3;
+    ack_delay_max = 3;
+    multicast_originators.delete();
+    multicast_cycles.delete();
+    foreach (closes[c]) begin
+      closes[c].delete();
+    end
+    close_watch = 1;
+
+    for (int t = 0; t < 40 * period + 3000 && waiter_at < 0; t++) begin
+      for (int p = 0; p < 2; p++) begin
+        if (t >= p * (period / 2) && (t - p * (period / 2)) % period == 0) begin
+          key = next_key++;
+          for (int i = 0; i < size; i++) begin
+            queue_post(p, 0, make_entry(SCOPE_CLUSTER, 4'h0, 16'h0044, key, 20'(i)), i == size - 1);
+          end
+          posted++;
+        end
+      end
+      if (t == 40 * period) begin
+        key = next_key++;
+        for (int i = 0; i < 4; i++) begin
+          queue_post(2, 0, make_entry(SCOPE_CLUSTER, 4'h0, 16'h0044, key, 20'(i)), i == 3);
+        end
+      end
+      @(posedge clk);
+      last_post = cycle;
+      foreach (multicast_originators[i]) begin
+        if (multicast_originators[i] == WAITER) begin
+          waiter_at = i;
+        end
+      end
+    end
+    wait_idle(5000, $sformatf("single_cluster, bank wait with %0d-entry batches", size));
+    close_watch = 0;
+
+    foreach (multicast_originators[i]) begin
+      if (multicast_originators[i] == WAITER) begin
+        waiter_at = i;
+      end
+    end
+    if (closes[2].size() != 1 || waiter_at < 0) begin
+      fail($sformatf("single_cluster: bank wait with %0d-entry batches, cluster 2 closed %0d batches, %0s multicast",
+                     size, closes[2].size(), waiter_at < 0 ? "none" : "one"));
+      return;
+    end
+    waiter_close = closes[2][0];
+    for (int p = 0; p < 2; p++) begin
+      foreach (closes[p][i]) begin
+        if (closes[p][i] <= waiter_close) begin
+          closed_before[p]++;
+        end
+      end
+      for (int i = 0; i < waiter_at; i++) begin
+        if (multicast_originators[i] == p * CORES_PER_CLUSTER) begin
+          sent_before[p]++;
+        end
+      end
+      if (sent_before[p] > closed_before[p]) begin
+        ahead += sent_before[p] - closed_before[p];
+      end
+    end
+    $display("[%0d] single_cluster: bank wait with %0d-entry batches every %0d cycles, %0d posted, %0d batches of clusters 0 and 1 closed after cluster 2's and went ahead of it",
+             cycle, size, period, posted, ahead);
+    if (multicast_cycles[waiter_at] > last_post) begin
+      fail($sformatf("single_cluster: bank wait with %0d-entry batches, cluster 2's batch multicast only after clusters 0 and 1 stopped",
+                     size));
+    end
+    if (ahead > WAIT_BOUND) begin
+      fail($sformatf("single_cluster: bank wait with %0d-entry batches, %0d batches of clusters 0 and 1 went ahead of cluster 2's, more than %0d",
+                     size, ahead, WAIT_BOUND));
+    end
+  endtask
+
   // Two clusters that post at once each stream into a bank of their own,
   // and either alone sustains one 16-entry batch every 17 cycles, so
   // uploads arrive at twice the multicast's rate. The multicast must then

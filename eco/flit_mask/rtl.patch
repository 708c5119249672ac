--- a/rtl/tse_hub_mcast.sv
+++ b/rtl/tse_hub_mcast.sv
@@ -64,7 +64,9 @@
   logic                  flit_sync_q;
   logic [TAG_BITS-1:0]   flit_tag_q;
   logic [ENTRY_BITS-1:0] flit_entry_q;
-  logic [CORES-1:0]      flit_targets_q;
+  logic                  flit_all_q;
+  logic [CLUSTERS-1:0]   flit_cluster_q;
+  logic [3:0]            flit_domain_q;
   logic [CORES-1:0]      union_q;
 
   // advance the stages back to front
@@ -168,28 +170,29 @@
     end
   end
 
-  // compute the target set of the entry
+  // select the target set of the entry
   // The SRAM holds its read word until the next read, so a stalled entry
   // stays valid on read_data.
   logic [ENTRY_BITS-1:0] entry;
   logic [3:0]            scope;
-  logic [CORES-1:0]      targets;
+  logic                  select_all;
+  logic [CLUSTERS-1:0]   select_cluster;
+  logic [3:0]            select_domain;
 
   assign entry = read_data[data_bank_q];
   assign scope = entry[ENTRY_SCOPE_LSB +: 4];
 
   always_comb begin
+    select_all = 1'b0;
+    select_cluster = '0;
+    select_domain = '0;
     case (scope)
-      SCOPE_CLUSTER: begin
-        for (int c = 0; c < CLUSTERS; c++) begin
-          targets[c*CORES_PER_CLUSTER +: CORES_PER_CLUSTER] = {CORES_PER_CLUSTER{data_cluster_q == 2'(c)}};
-        end
-      end
-      SCOPE_DOMAIN0: targets = config_domain_mask[0*CORES +: CORES];
-      SCOPE_DOMAIN1: targets = config_domain_mask[1*CORES +: CORES];
-      SCOPE_DOMAIN2: targets = config_domain_mask[2*CORES +: CORES];
-      SCOPE_DOMAIN3: targets = config_domain_mask[3*CORES +: CORES];
-      default: targets = '1;
+      SCOPE_CLUSTER: select_cluster[data_cluster_q] = 1'b1;
+      SCOPE_DOMAIN0: select_domain[0] = 1'b1;
+      SCOPE_DOMAIN1: select_domain[1] = 1'b1;
+      SCOPE_DOMAIN2: select_domain[2] = 1'b1;
+      SCOPE_DOMAIN3: select_domain[3] = 1'b1;
+      default: select_all = 1'b1;
     endcase
   end
 
@@ -210,9 +213,7 @@
     end
   end
 
-  // entry, targets and union of the batch, gated on a load
-  // The sync takes the union of all entries before it and clears it for the
-  // next batch.
+  // entry and target select, gated on a load
   logic flit_clk;
 
   tse_clock_gate u_flit_gate (
@@ -225,16 +226,57 @@
   always_ff @(posedge flit_clk) begin
     if (!reset_n) begin
       flit_entry_q <= '0;
-      flit_targets_q <= '0;
-      union_q <= '0;
+      flit_all_q <= 1'b0;
+      flit_cluster_q <= '0;
+      flit_domain_q <= '0;
     end else if (data_sync_q) begin
       flit_entry_q <= '0;
-      flit_targets_q <= union_q;
-      union_q <= '0;
+      flit_all_q <= 1'b0;
+      flit_cluster_q <= '0;
+      flit_domain_q <= '0;
     end else begin
       flit_entry_q <= entry;
-      flit_targets_q <= targets;
-      union_q <= union_q | targets;
+      flit_all_q <= select_all;
+      flit_cluster_q <= select_cluster;
+      flit_domain_q <= select_domain;
+    end
+  end
+
+  // offer the targets under the masks in force
+  // A held flit can wait for credits across a mask update, so the masks are
+  // applied in the cycle the outputs take it rather than at the load. A sync
+  // selects no scope and offers the union.
+  always_comb begin
+    for (int i = 0; i < CORES; i++) begin
+      flit_targets[i] = flit_all_q
+                        | flit_cluster_q[i / CORES_PER_CLUSTER]
+                        | (flit_domain_q[0] & config_domain_mask[0*CORES + i])
+                        | (flit_domain_q[1] & config_domain_mask[1*CORES + i])
+                        | (flit_domain_q[2] & config_domain_mask[2*CORES + i])
+                        | (flit_domain_q[3] & config_domain_mask[3*CORES + i])
+                        | (flit_sync_q & union_q[i]);
+    end
+  end
+
+  // collect the targets taken for the batch
+  // The sync offers the union of the entries taken before it and clears it
+  // for the next batch as it is taken.
+  logic union_clk;
+
+  tse_clock_gate u_union_gate (
+    .clk       (clk),
+    .enable    (flit_taken | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (union_clk)
+  );
+
+  always_ff @(posedge union_clk) begin
+    if (!reset_n) begin
+      union_q <= '0;
+    end else if (flit_sync_q) begin
+      union_q <= '0;
+    end else begin
+      union_q <= union_q | flit_targets;
     end
   end
 
@@ -242,7 +284,6 @@
   assign flit_sync = flit_sync_q;
   assign flit_tag = flit_tag_q;
   assign flit_entry = flit_entry_q;
-  assign flit_targets = flit_targets_q;
 
   // Arm the checks once reset has been held for several cycles. From a
   // random start state the registered reset chain, up to five flops deep,
@@ -262,9 +303,53 @@
     end
   end
 
+  // target set of a scope under the given masks, for the checks
+  function automatic logic [CORES-1:0] scope_targets(input logic [3:0] scope_code, input logic [1:0] cluster,
+                                                     input logic [4*CORES-1:0] masks);
+    logic [CORES-1:0] result;
+    case (scope_code)
+      SCOPE_CLUSTER: begin
+        result = '0;
+        result[cluster*CORES_PER_CLUSTER +: CORES_PER_CLUSTER] = '1;
+      end
+      SCOPE_DOMAIN0: result = masks[0*CORES +: CORES];
+      SCOPE_DOMAIN1: result = masks[1*CORES +: CORES];
+      SCOPE_DOMAIN2: result = masks[2*CORES +: CORES];
+      SCOPE_DOMAIN3: result = masks[3*CORES +: CORES];
+      default: result = '1;
+    endcase
+    return result;
+  endfunction
+
+  // track the held entry's cluster and the targets taken, for the checks
+  logic [1:0]       check_cluster_q;
+  logic [CORES-1:0] check_taken_q;
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      check_cluster_q <= '0;
+      check_taken_q <= '0;
+    end else begin
+      if (flit_load) begin
+        check_cluster_q <= data_cluster_q;
+      end
+      if (flit_taken) begin
+        check_taken_q <= flit_sync_q ? '0 : (check_taken_q | flit_targets);
+      end
+    end
+  end
+
   // check invariants
   flit_held: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
-    (flit_valid_q && !flit_taken) |=> (flit_valid_q && $stable(flit_entry_q) && $stable(flit_targets_q) && $stable(flit_tag_q)));
+    (flit_valid_q && !flit_taken) |=>
+      (flit_valid_q && $stable(flit_sync_q) && $stable(flit_entry_q) && $stable(flit_tag_q)));
+
+  entry_targets_in_force: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
+    (flit_valid_q && !flit_sync_q) |->
+      (flit_targets == scope_targets(flit_entry_q[ENTRY_SCOPE_LSB +: 4], check_cluster_q, config_domain_mask)));
+
+  sync_targets_taken: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
+    (flit_valid_q && flit_sync_q) |-> (flit_targets == check_taken_q));
 
   start_spaced: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
     issue_alloc_q |-> !start);

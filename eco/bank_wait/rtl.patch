--- a/rtl/tse_hub_upload.sv
+++ b/rtl/tse_hub_upload.sv
@@ -65,6 +65,7 @@
   logic                          grant_valid_q;
   logic [1:0]                    grant_port_q;
   logic                          grant_bank_q;
+  logic                          grant_kept_q;
 
   // compare request and grant counts
   // Two free-running counts keep the adders off the grant path. They never
@@ -81,7 +82,9 @@
   // no bank is open, an owner gets grants ahead only until it has had
   // RUN_LIMIT grants in its bank, so the bank is handed over after its
   // streams end. The limit lets short batches from one cluster overlap
-  // their grant round trips without starving the others.
+  // their grant round trips without starving the others. An owner chosen
+  // in the cycle its last stream ends keeps its bank, so that grant counts
+  // in the same run.
   logic [BANKS-1:0]    has_free;
   logic [BANKS-1:0]    open_bank;
   logic                open_any;
@@ -112,7 +115,9 @@
   // A choice is registered and applied in the next cycle, and no choice is
   // made while one is pending, so the arbiter never sees stale state. This
   // keeps the choice off the state update path at the cost of one grant
-  // every other cycle at most.
+  // every other cycle at most. A choice made during a hand-over, while a port
+  // waits and no bank is open, leaves the pointer where it is, so that the
+  // owners' grants cannot move it past a waiting port.
   logic       choice_valid;
   logic [1:0] choice_port;
 
@@ -148,13 +153,17 @@
       grant_valid_q <= 1'b0;
       grant_port_q <= '0;
       grant_bank_q <= 1'b0;
+      grant_kept_q <= 1'b0;
       round_robin_q <= '0;
     end else begin
       grant_valid_q <= choice_valid;
       if (choice_valid) begin
         grant_port_q <= choice_port;
         grant_bank_q <= choice_bank;
-        round_robin_q <= choice_port + 2'd1;
+        grant_kept_q <= owns_q[choice_port];
+        if (!hand_over) begin
+          round_robin_q <= choice_port + 2'd1;
+        end
       end
     end
   end
@@ -236,7 +245,7 @@
         if (grant_select[c]) begin
           owns_q[c] <= 1'b1;
           own_bank_q[c] <= grant_bank_q;
-          if (!owns_q[c]) begin
+          if (!owns_q[c] && !grant_kept_q) begin
             run_q[c] <= 3'd1;
           end else if (run_q[c] != 3'(RUN_LIMIT)) begin
             run_q[c] <= run_q[c] + 3'd1;

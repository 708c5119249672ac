--- a/rtl/tse_apb_regs.sv
+++ b/rtl/tse_apb_regs.sv
@@ -23,6 +23,7 @@
   input  logic                 update_ack,
   output logic [15:0]          quiet_cycles,
   output logic [4*CORES-1:0]   domain_mask,
+  output logic                 mask_hold,
   input  logic [5*32-1:0]      counter_snapshot
 );
 
@@ -69,6 +70,7 @@
 
   logic [15:0]             quiet_cycles_q;
   logic [4*CORES-1:0]      domain_mask_q;
+  logic                    mask_hold_q;
   logic [5*32-1:0]         counter_q;
   logic                    counter_load;
   logic                    counter_clk;
@@ -100,6 +102,7 @@
     read_data = '0;
     if (hit_control) begin
       read_data[15:0] = quiet_cycles_q;
+      read_data[16] = mask_hold_q;
     end
     if (hit_status) begin
       read_data[0] = busy_q | owed_q;
@@ -160,14 +163,18 @@
   assign apb_pslverr = pslverr_q;
   assign apb_prdata = prdata_q;
 
-  // configuration registers
+  // Configuration registers. CONTROL[16], MASK_HOLD, freezes the clk-domain
+  // masks: every update carries it, and the shadow masks load only at an
+  // update that has it clear.
   always_ff @(posedge pclk) begin
     if (!presetn) begin
       quiet_cycles_q <= QUIET_CYCLES_DEFAULT;
+      mask_hold_q <= 1'b0;
       domain_mask_q <= '1;
     end else if (write_done && !access_error) begin
       if (hit_control) begin
         quiet_cycles_q <= apb_pwdata[15:0];
+        mask_hold_q <= apb_pwdata[16];
       end
       for (int word = 0; word < DOMAIN_WORDS; word++) begin
         if (hit_domain && domain_index == 3'(word)) begin
@@ -179,6 +186,7 @@
 
   assign quiet_cycles = quiet_cycles_q;
   assign domain_mask = domain_mask_q;
+  assign mask_hold = mask_hold_q;
 
   // synchronize the returning toggle
   tse_sync u_ack_sync (
@@ -256,7 +264,7 @@
     $changed(request_q) |-> $past(ack_sync == request_q));
 
   data_stable_in_flight: assert property (@(posedge pclk) disable iff (!handshake_rst_n || !checks_armed)
-    busy_q |=> ($stable(quiet_cycles_q) && $stable(domain_mask_q)));
+    busy_q |=> ($stable(quiet_cycles_q) && $stable(mask_hold_q) && $stable(domain_mask_q)));
 
   // bound the wait states of a held write
   assign write_held = access_phase & !pready_q & presetn;
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -81,6 +81,7 @@
   logic                update_ack;
   logic [15:0]         quiet_cycles;
   logic [4*CORES-1:0]  domain_mask;
+  logic                mask_hold;
   logic [5*32-1:0]     counter_values;
   logic [5*32-1:0]     counter_snapshot;
 
@@ -170,6 +171,7 @@
     .update_ack       (update_ack),
     .quiet_cycles     (quiet_cycles),
     .domain_mask      (domain_mask),
+    .mask_hold        (mask_hold),
     .counter_snapshot (counter_snapshot)
   );
 
@@ -183,6 +185,7 @@
     .update_ack            (update_ack),
     .quiet_cycles          (quiet_cycles),
     .domain_mask           (domain_mask),
+    .mask_hold             (mask_hold),
     .counter_values        (counter_values),
     .counter_snapshot      (counter_snapshot),
     .config_ingress_enable (config_ingress_enable),
--- a/rtl/tse_top_config.sv
+++ b/rtl/tse_top_config.sv
@@ -13,6 +13,7 @@
   output logic                 update_ack,
   input  logic [15:0]          quiet_cycles,
   input  logic [4*CORES-1:0]   domain_mask,
+  input  logic                 mask_hold,
   input  logic [5*32-1:0]      counter_values,
   output logic [5*32-1:0]      counter_snapshot,
 
@@ -61,8 +62,10 @@
 
   assign update_ack = request_seen_q;
 
-  // domain mask shadow
-  assign mask_load = capture | !rst_n;
+  // Domain mask shadow. An update that carries MASK_HOLD leaves the masks
+  // as they are, so that the update clearing it loads all four in one cycle.
+  // MASK_HOLD stays still while an update is in flight, like the masks.
+  assign mask_load = (capture & !mask_hold) | !rst_n;
 
   tse_clock_gate u_mask_gate (
     .clk       (clk),
@@ -140,6 +143,9 @@
   quiet_until_enabled: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     !config_ingress_enable |-> config_quiet);
 
+  masks_kept_under_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    (capture && mask_hold) |=> $stable(config_domain_mask));
+
   enable_on_landing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     $rose(config_ingress_enable) |-> $past(capture));
 

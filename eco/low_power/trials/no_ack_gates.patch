diff -ruN a/rtl/tse_cluster.sv b/rtl/tse_cluster.sv
--- a/rtl/tse_cluster.sv
+++ b/rtl/tse_cluster.sv
@@ -107,6 +107,7 @@
   tse_cluster_queue u_queue (
     .clk                (clk),
     .rst_n              (rst_n_q),
+    .scan_en            (scan_en),
     .post_valid         (post_valid),
     .post_core          (post_core),
     .post_last          (post_last),
@@ -153,6 +154,7 @@
   tse_cluster_acks u_acks (
     .clk              (clk),
     .rst_n            (rst_n_q),
+    .scan_en          (scan_en),
     .config_quiet     (config_quiet_q),
     .ack_valid        (ack_valid),
     .ack_ready        (ack_ready),
diff -ruN a/rtl/tse_cluster_acks.sv b/rtl/tse_cluster_acks.sv
--- a/rtl/tse_cluster_acks.sv
+++ b/rtl/tse_cluster_acks.sv
@@ -5,6 +5,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
   input  logic                     config_quiet,
 
   input  logic                     ack_valid,
@@ -35,6 +36,8 @@
   logic [LANES-1:0]        stray_q;
   logic [ACK_BITS-1:0]     forward_data;
   logic [4:0]              stray_count;
+  logic                    expected_load;
+  logic                    expected_clk;
 
   // ack port flops
   always_ff @(posedge clk) begin
@@ -79,9 +82,19 @@
     end
   end
 
+  // Gate the table. Bits clear only on a taken ack and set only on a sync.
+  assign expected_load = taken | sync_valid | !rst_n;
+
+  tse_clock_gate u_expected_gate (
+    .clk       (clk),
+    .enable    (expected_load),
+    .scan_en   (scan_en),
+    .gated_clk (expected_clk)
+  );
+
   // Clear forwarded bits and set the bits of a new sync. A set wins over a
   // clear of the same bit, which can only come from a stale ack.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge expected_clk) begin
     if (!rst_n) begin
       for (int tag = 0; tag < BATCHES_IN_FLIGHT; tag++) begin
         expected_q[tag] <= '0;
diff -ruN a/rtl/tse_cluster_queue.sv b/rtl/tse_cluster_queue.sv
--- a/rtl/tse_cluster_queue.sv
+++ b/rtl/tse_cluster_queue.sv
@@ -5,6 +5,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   input  logic                     post_valid,
   input  logic [3:0]               post_core,
@@ -60,6 +61,11 @@
   logic                       read_bank_q;
   logic [ENTRY_BITS-1:0]      bank_data [2];
 
+  logic                       state_load;
+  logic                       state_clk;
+  logic                       flag_load;
+  logic                       flag_clk;
+
   // Admit a post unless its queue is full. Each core decides its own write,
   // which keeps the wide per-core updates off the shared accept path.
   always_comb begin
@@ -193,8 +199,19 @@
     end
   end
 
+  // Gate the per-core state. It changes only on a write, a read by the
+  // running stream or a claim at a stream start.
+  assign state_load = post_write | stream_active_q | stream_start | !rst_n;
+
+  tse_clock_gate u_state_gate (
+    .clk       (clk),
+    .enable    (state_load),
+    .scan_en   (scan_en),
+    .gated_clk (state_clk)
+  );
+
   // update per-core state
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (!rst_n) begin
       for (int core = 0; core < CORES_LOCAL; core++) begin
         count_q[core] <= '0;
@@ -230,8 +247,18 @@
     end
   end
 
+  // gate the batch-end flags on writes
+  assign flag_load = post_write | !rst_n;
+
+  tse_clock_gate u_flag_gate (
+    .clk       (clk),
+    .enable    (flag_load),
+    .scan_en   (scan_en),
+    .gated_clk (flag_clk)
+  );
+
   // mark batch ends
-  always_ff @(posedge clk) begin
+  always_ff @(posedge flag_clk) begin
     if (!rst_n) begin
       for (int core = 0; core < CORES_LOCAL; core++) begin
         last_flag_q[core] <= '0;
@@ -249,6 +276,7 @@
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     tse_sram_128x64 u_sram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .write_enable  (post_write & (post_core[3] == bank[0])),
       .write_address ({post_core[2:0], tail_q[post_core]}),
       .write_data    (post_entry),
diff -ruN a/rtl/tse_hub.sv b/rtl/tse_hub.sv
--- a/rtl/tse_hub.sv
+++ b/rtl/tse_hub.sv
@@ -99,10 +99,16 @@
     upload_data_q[1] <= cluster1_upload_data;
     upload_data_q[2] <= cluster2_upload_data;
     upload_data_q[3] <= cluster3_upload_data;
+  end
+
+  always_ff @(posedge clk) begin
     ack_data_q[0] <= cluster0_ack_data;
     ack_data_q[1] <= cluster1_ack_data;
     ack_data_q[2] <= cluster2_ack_data;
     ack_data_q[3] <= cluster3_ack_data;
+  end
+
+  always_ff @(posedge clk) begin
     domain_mask_q <= config_domain_mask;
   end
 
@@ -122,6 +128,7 @@
   tse_hub_upload u_upload (
     .clk             (clk),
     .reset_n         (reset_n),
+    .scan_en         (scan_en),
     .request         (request_q),
     .upload_valid    (upload_valid_q),
     .upload_data     (upload_data_q),
@@ -146,6 +153,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_bank
     tse_sram_128x64 u_sram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .write_enable  (write_enable[b]),
       .write_address (write_address[b]),
       .write_data    (write_data[b]),
diff -ruN a/rtl/tse_hub_upload.sv b/rtl/tse_hub_upload.sv
--- a/rtl/tse_hub_upload.sv
+++ b/rtl/tse_hub_upload.sv
@@ -5,6 +5,7 @@
 (
   input  logic                   clk,
   input  logic                   reset_n,
+  input  logic                   scan_en,
 
   // upload ports, registered at the port
   input  logic [CLUSTERS-1:0]    request,
@@ -280,6 +281,8 @@
   logic [6:0]            write_address_q [BANKS];
   logic [ENTRY_BITS-1:0] write_data_q [BANKS];
   logic [5:0]            write_originator_q [BANKS];
+  logic [BANKS-1:0]      write_load;
+  logic [BANKS-1:0]      write_clk;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -293,13 +296,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int b = 0; b < BANKS; b++) begin
-      if (owned_q[b] && stream_write[owner_q[b]]) begin
-        write_address_q[b] <= {stream_slot[owner_q[b]][2:0], write_index_q[owner_q[b]]};
-        write_data_q[b] <= upload_data[owner_q[b]][ENTRY_BITS-1:0];
-        write_originator_q[b] <= {owner_q[b], upload_data[owner_q[b]][UPLOAD_CORE_LSB +: 4]};
-      end
+  // gate each bank's write registers on its load
+  for (genvar b = 0; b < BANKS; b++) begin : g_write
+    assign write_load[b] = owned_q[b] & stream_write[owner_q[b]];
+
+    tse_clock_gate u_write_gate (
+      .clk       (clk),
+      .enable    (write_load[b]),
+      .scan_en   (scan_en),
+      .gated_clk (write_clk[b])
+    );
+
+    always_ff @(posedge write_clk[b]) begin
+      write_address_q[b] <= {stream_slot[owner_q[b]][2:0], write_index_q[owner_q[b]]};
+      write_data_q[b] <= upload_data[owner_q[b]][ENTRY_BITS-1:0];
+      write_originator_q[b] <= {owner_q[b], upload_data[owner_q[b]][UPLOAD_CORE_LSB +: 4]};
     end
   end
 
@@ -339,7 +350,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // gate the slot records on a push
+  logic push_any;
+  logic push_clk;
+
+  assign push_any = |push;
+
+  tse_clock_gate u_push_gate (
+    .clk       (clk),
+    .enable    (push_any),
+    .scan_en   (scan_en),
+    .gated_clk (push_clk)
+  );
+
+  always_ff @(posedge push_clk) begin
     for (int b = 0; b < BANKS; b++) begin
       if (push[b]) begin
         queue_q[queue_tail_q + 4'(push_second[b])] <= push_slot[b];
diff -ruN a/rtl/tse_sram_128x64.sv b/rtl/tse_sram_128x64.sv
--- a/rtl/tse_sram_128x64.sv
+++ b/rtl/tse_sram_128x64.sv
@@ -2,6 +2,7 @@
 
 module tse_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -10,9 +11,29 @@
   output logic [63:0] read_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Gate each macro clock pin by its own port enable. The macro acts on an
+  // edge only with that enable high, so the gated port behaves the same.
+  // The x5 cell drives the 25 fF pin, where an x1 would give a slow edge.
+  ICGx5_ASAP7_75t_R u_read_gate (
+    .CLK  (clk),
+    .ENA  (read_enable),
+    .SE   (scan_en),
+    .GCLK (read_clk)
+  );
+
+  ICGx5_ASAP7_75t_R u_write_gate (
+    .CLK  (clk),
+    .ENA  (write_enable),
+    .SE   (scan_en),
+    .GCLK (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/tse_station.sv b/rtl/tse_station.sv
--- a/rtl/tse_station.sv
+++ b/rtl/tse_station.sv
@@ -2,18 +2,22 @@
 
 module tse_station #(
   parameter int VALID_BITS = 1,
-  parameter int DATA_BITS = 1
+  parameter int DATA_BITS = 1,
+  parameter int LOW_BITS = DATA_BITS
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
   input  logic [VALID_BITS-1:0] valid_in,
   input  logic [DATA_BITS-1:0]  data_in,
+  input  logic [1:0]            data_load,
   output logic [VALID_BITS-1:0] valid_out,
   output logic [DATA_BITS-1:0]  data_out
 );
 
   logic [VALID_BITS-1:0] valid_q;
   logic [DATA_BITS-1:0]  data_q;
+  logic [1:0]            data_clk;
 
   // valid and pulse bits
   always_ff @(posedge clk) begin
@@ -25,9 +29,32 @@
   end
 
   // Leave the payload without reset, so it needs no reset fan-out and the
-  // far side reads it only with a valid bit.
-  always_ff @(posedge clk) begin
-    data_q <= data_in;
+  // far side reads it only with a valid bit. Each part of the payload loads
+  // only with its own valid (data_load), and holds stale data otherwise.
+  tse_clock_gate u_low_gate (
+    .clk       (clk),
+    .enable    (data_load[0]),
+    .scan_en   (scan_en),
+    .gated_clk (data_clk[0])
+  );
+
+  always_ff @(posedge data_clk[0]) begin
+    data_q[LOW_BITS-1:0] <= data_in[LOW_BITS-1:0];
+  end
+
+  if (LOW_BITS < DATA_BITS) begin : g_high
+    tse_clock_gate u_high_gate (
+      .clk       (clk),
+      .enable    (data_load[1]),
+      .scan_en   (scan_en),
+      .gated_clk (data_clk[1])
+    );
+
+    always_ff @(posedge data_clk[1]) begin
+      data_q[DATA_BITS-1:LOW_BITS] <= data_in[DATA_BITS-1:LOW_BITS];
+    end
+  end else begin : g_single
+    assign data_clk[1] = 1'b0;
   end
 
   assign valid_out = valid_q;
diff -ruN a/rtl/tse_top.sv b/rtl/tse_top.sv
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -207,48 +207,60 @@
   // stations, cluster to hub
   tse_station #(
     .VALID_BITS (4),
-    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
+    .DATA_BITS  (UPLOAD_BITS + ACK_BITS),
+    .LOW_BITS   (ACK_BITS)
   ) u_station_up0 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({cluster_upload_request[0], cluster_upload_valid[0], cluster_mcast_credit[0], cluster_ack_valid[0]}),
     .data_in   ({cluster_upload_data[0], cluster_ack_data[0]}),
+    .data_load ({cluster_upload_valid[0], cluster_ack_valid[0]}),
     .valid_out ({hub_upload_request[0], hub_upload_valid[0], hub_mcast_credit[0], hub_ack_valid[0]}),
     .data_out  ({hub_upload_data[0], hub_ack_data[0]})
   );
 
   tse_station #(
     .VALID_BITS (4),
-    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
+    .DATA_BITS  (UPLOAD_BITS + ACK_BITS),
+    .LOW_BITS   (ACK_BITS)
   ) u_station_up1 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({cluster_upload_request[1], cluster_upload_valid[1], cluster_mcast_credit[1], cluster_ack_valid[1]}),
     .data_in   ({cluster_upload_data[1], cluster_ack_data[1]}),
+    .data_load ({cluster_upload_valid[1], cluster_ack_valid[1]}),
     .valid_out ({hub_upload_request[1], hub_upload_valid[1], hub_mcast_credit[1], hub_ack_valid[1]}),
     .data_out  ({hub_upload_data[1], hub_ack_data[1]})
   );
 
   tse_station #(
     .VALID_BITS (4),
-    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
+    .DATA_BITS  (UPLOAD_BITS + ACK_BITS),
+    .LOW_BITS   (ACK_BITS)
   ) u_station_up2 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({cluster_upload_request[2], cluster_upload_valid[2], cluster_mcast_credit[2], cluster_ack_valid[2]}),
     .data_in   ({cluster_upload_data[2], cluster_ack_data[2]}),
+    .data_load ({cluster_upload_valid[2], cluster_ack_valid[2]}),
     .valid_out ({hub_upload_request[2], hub_upload_valid[2], hub_mcast_credit[2], hub_ack_valid[2]}),
     .data_out  ({hub_upload_data[2], hub_ack_data[2]})
   );
 
   tse_station #(
     .VALID_BITS (4),
-    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
+    .DATA_BITS  (UPLOAD_BITS + ACK_BITS),
+    .LOW_BITS   (ACK_BITS)
   ) u_station_up3 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({cluster_upload_request[3], cluster_upload_valid[3], cluster_mcast_credit[3], cluster_ack_valid[3]}),
     .data_in   ({cluster_upload_data[3], cluster_ack_data[3]}),
+    .data_load ({cluster_upload_valid[3], cluster_ack_valid[3]}),
     .valid_out ({hub_upload_request[3], hub_upload_valid[3], hub_mcast_credit[3], hub_ack_valid[3]}),
     .data_out  ({hub_upload_data[3], hub_ack_data[3]})
   );
@@ -260,8 +272,10 @@
   ) u_station_down0 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({hub_upload_grant[0], hub_mcast_valid[0]}),
     .data_in   (hub_mcast_data[0]),
+    .data_load ({1'b0, hub_mcast_valid[0]}),
     .valid_out ({cluster_upload_grant[0], cluster_mcast_valid[0]}),
     .data_out  (cluster_mcast_data[0])
   );
@@ -272,8 +286,10 @@
   ) u_station_down1 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({hub_upload_grant[1], hub_mcast_valid[1]}),
     .data_in   (hub_mcast_data[1]),
+    .data_load ({1'b0, hub_mcast_valid[1]}),
     .valid_out ({cluster_upload_grant[1], cluster_mcast_valid[1]}),
     .data_out  (cluster_mcast_data[1])
   );
@@ -284,8 +300,10 @@
   ) u_station_down2 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({hub_upload_grant[2], hub_mcast_valid[2]}),
     .data_in   (hub_mcast_data[2]),
+    .data_load ({1'b0, hub_mcast_valid[2]}),
     .valid_out ({cluster_upload_grant[2], cluster_mcast_valid[2]}),
     .data_out  (cluster_mcast_data[2])
   );
@@ -296,8 +314,10 @@
   ) u_station_down3 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .scan_en   (scan_en),
     .valid_in  ({hub_upload_grant[3], hub_mcast_valid[3]}),
     .data_in   (hub_mcast_data[3]),
+    .data_load ({1'b0, hub_mcast_valid[3]}),
     .valid_out ({cluster_upload_grant[3], cluster_mcast_valid[3]}),
     .data_out  (cluster_mcast_data[3])
   );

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
@@ -146,6 +171,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_bank
     tse_sram_128x64 u_sram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .write_enable  (write_enable[b]),
       .write_address (write_address[b]),
       .write_data    (write_data[b]),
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

--- a/rtl/tse_pkg.sv
+++ b/rtl/tse_pkg.sv
@@ -69,6 +69,6 @@
   localparam int ACK_LANE_BITS = 6;
 
   // configuration defaults
-  localparam logic [15:0] QUIET_CYCLES_DEFAULT = 16'd512;
+  localparam logic [15:0] QUIET_CYCLES_DEFAULT = 16'd602;
 
 endpackage

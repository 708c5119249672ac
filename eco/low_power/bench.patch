--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -2457,3 +2457,103 @@
   end
 
 endmodule
+
+// Gated SRAM clocks. A macro clock pin may rise only in a cycle whose port
+// enable is high, because the bench never raises scan_en. An unknown enable
+// is left to the four-state checks.
+module tse_sram_clock_check (
+  input logic rclk,
+  input logic wclk,
+  input logic ren_in,
+  input logic wen_in
+);
+
+  // report the first edge of each pin only
+  bit read_reported;
+  bit write_reported;
+
+  always @(posedge rclk) begin
+    if (rclk === 1'b1 && ren_in === 1'b0 && !read_reported) begin
+      read_reported = 1;
+      $error("%m: rclk rose with ren_in low, so the read clock is not gated by its enable");
+    end
+  end
+
+  always @(posedge wclk) begin
+    if (wclk === 1'b1 && wen_in === 1'b0 && !write_reported) begin
+      write_reported = 1;
+      $error("%m: wclk rose with wen_in low, so the write clock is not gated by its enable");
+    end
+  end
+
+endmodule
+
+// Clock gates. The bench holds scan_en low, so every gate's SE must be low.
+// The gates of registers that reset clears must also stay open while reset
+// is held, or the reset never reaches their registers.
+module tse_clock_gate_check (
+  input logic CLK,
+  input logic ENA,
+  input logic SE
+);
+
+  // The bench's rst_n reaches the cluster's registers three clk edges late,
+  // through the top's synchronizer and the cluster's own flop.
+  localparam int RESET_DELAY_EDGES = 4;
+
+  bit reset_gate;
+  int reset_edges;
+  bit scan_reported;
+  bit reset_reported;
+
+  // find the gate by its instance name, which a flat netlist keeps
+  function automatic bit named(string path, string part);
+    for (int i = 0; i + part.len() <= path.len(); i++) begin
+      if (path.substr(i, i + part.len() - 1) == part) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  initial begin
+    reset_gate = named($sformatf("%m"), "u_expected_gate") || named($sformatf("%m"), "u_state_gate")
+                 || named($sformatf("%m"), "u_flag_gate");
+  end
+
+  always @(posedge CLK) begin
+    reset_edges <= tse_tb.rst_n ? 0 : reset_edges + 1;
+  end
+
+  // report the first finding of each kind only
+  always @(negedge CLK) begin
+    if (SE !== tse_tb.scan_en && !scan_reported) begin
+      scan_reported = 1;
+      $error("%m: SE is %b with scan_en %b", SE, tse_tb.scan_en);
+    end
+    if (reset_gate && reset_edges >= RESET_DELAY_EDGES && ENA === 1'b0 && SE === 1'b0 && !reset_reported) begin
+      reset_reported = 1;
+      $error("%m: clock gate closed %0d clk edges into reset, so reset does not reach its registers", reset_edges);
+    end
+  end
+
+endmodule
+
+bind fakeregfile_128x64 tse_sram_clock_check u_sram_clock_check (
+  .rclk   (rclk),
+  .wclk   (wclk),
+  .ren_in (ren_in),
+  .wen_in (wen_in)
+);
+
+bind ICGx1_ASAP7_75t_R tse_clock_gate_check u_clock_gate_check (
+  .CLK (CLK),
+  .ENA (ENA),
+  .SE  (SE)
+);
+
+bind ICGx5_ASAP7_75t_R tse_clock_gate_check u_clock_gate_check (
+  .CLK (CLK),
+  .ENA (ENA),
+  .SE  (SE)
+);

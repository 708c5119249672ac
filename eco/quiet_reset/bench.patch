--- a/tb/tse_ref_pkg.sv
+++ b/tb/tse_ref_pkg.sv
@@ -184,8 +184,11 @@
   longint last_latency;
   longint worst_latency;
 
-  // APB register mirror and mask values that may be in force
-  logic [15:0] quiet_cycles_register = QUIET_CYCLES_DEFAULT;
+  // APB register mirror and mask values that may be in force. The bench
+  // sets the reset value of QUIET_CYCLES from a constant of its own, because
+  // a model that took it from the design's package would agree with any value.
+  logic [15:0] quiet_cycles_reset;
+  logic [15:0] quiet_cycles_register;
   bit mask_hold_register;
   logic [63:0] domain_register [4] = '{default: '1};
 
@@ -274,7 +277,7 @@
   endfunction
 
   function automatic void presetn_asserted();
-    quiet_cycles_register = QUIET_CYCLES_DEFAULT;
+    quiet_cycles_register = quiet_cycles_reset;
     mask_hold_register = 0;
     for (int d = 0; d < 4; d++) begin
       domain_register[d] = '1;
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -15,6 +15,14 @@
   real watchdog_ns = 150000.0;
   bit finished;
 
+  // Reset value of QUIET_CYCLES. The bench keeps its own copy, because one
+  // taken from the design's package would agree with any reset value.
+  localparam logic [15:0] QUIET_CYCLES_RESET = 16'd602;
+
+  // QUIET_CYCLES written during rst_n to find the ports' share of the
+  // measured quiet time
+  localparam int QUIET_CYCLES_PROGRAMMED = 200;
+
   // clocks and resets
   logic clk = 0;
   logic pclk = 0;
@@ -192,6 +200,27 @@
     cycle++;
   end
 
+  // First ingress_ready and first multicast flit after the last rst_n release
+  longint ingress_open_cycle = -1;
+  longint multicast_start_cycle = -1;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      ingress_open_cycle = -1;
+      multicast_start_cycle = -1;
+    end else begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        if (ingress_ready[c] && ingress_open_cycle < 0) begin
+          ingress_open_cycle = cycle;
+        end
+        if (egress_valid[c] && multicast_start_cycle < 0
+            && (egress_data[c][EGRESS_SYNC_BIT] || egress_data[c][EGRESS_MASK_LSB +: 16] != '0)) begin
+          multicast_start_cycle = cycle;
+        end
+      end
+    end
+  end
+
   // watchdog
   initial begin
     #1;
@@ -422,7 +451,7 @@
     if (status[1] !== 1'b1) begin
       fail($sformatf("STATUS %h: CORE_IN_RESET clear while rst_n is held", status));
     end
-    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after reset");
+    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "CONTROL after reset");
     expect_register(ADDRESS_DOMAIN, '1, "DOMAIN0_MASK_LO after reset");
     write_register(ADDRESS_CONTROL, quiet_cycles);
     for (int d = 0; d < 4; d++) begin
@@ -1754,10 +1783,118 @@
     end
   endtask
 
+  // Load traffic with slow acks and return once batches are in flight and
+  // posts still wait, so that a reset asserted next cuts them.
+  task automatic traffic_in_flight(input string what);
+    longint start = cycle;
+    ingress_stall_percent = 0;
+    ack_delay_min = 20;
+    ack_delay_max = 80;
+    random_traffic(12, 10, 0, -1);
+    while (acks_waiting() < 20 || batches_outstanding() == 0 || posts_waiting() == 0) begin
+      @(negedge clk);
+      if (cycle - start > 3000) begin
+        fail($sformatf("%s: no traffic in flight to cut", what));
+        return;
+      end
+    end
+    $display("[%0d] %s: reset asserted with %0d posts waiting, %0d batches in flight, %0d acks owed", cycle, what,
+             posts_waiting(), batches_outstanding(), acks_waiting());
+  endtask
+
+  // Queue a one-entry batch on one core of every cluster while rst_n is
+  // held, so that every cluster presents a post through the release and a
+  // batch waits in the hub when the quiet time ends.
+  task automatic posts_through_release(input int turn);
+    for (int c = 0; c < CLUSTERS; c++) begin
+      void'(queue_batch(c, (turn + 5 * c) % CORES_PER_CLUSTER, 1, SCOPE_CLUSTER));
+    end
+  endtask
+
+  task automatic expect_posts_presented(input string what);
+    @(posedge clk);
+    for (int c = 0; c < CLUSTERS; c++) begin
+      if (!ingress_valid[c]) begin
+        fail($sformatf("%s: cluster %0d presented no post in the first clk cycle after rst_n", what, c));
+      end
+    end
+  endtask
+
+  // Read CONTROL in the first pclk cycle after presetn, which the caller has
+  // just released. It must hold the reset value, with MASK_HOLD clear.
+  task automatic expect_control_at_release(input string what);
+    logic [31:0] data;
+    apb_setup(ADDRESS_CONTROL, 0, '0, 1);
+    first_access_done(data);
+    if (data !== 32'(QUIET_CYCLES_RESET)) begin
+      fail($sformatf("%s: CONTROL read in the first pclk cycle after presetn gave %h, expected %h", what, data,
+                     32'(QUIET_CYCLES_RESET)));
+    end
+  endtask
+
+  // Wait for the first multicast after the last rst_n release and return
+  // the cycles from the opening of ingress to it. A batch waits in the hub
+  // by then, so the multicast starts as soon as the quiet time allows.
+  task automatic quiet_length(input string what, output int length);
+    longint start = cycle;
+    length = -1;
+    while (multicast_start_cycle < 0) begin
+      @(negedge clk);
+      if (cycle - start > 4000) begin
+        fail($sformatf("%s: no multicast within 4000 cycles after rst_n", what));
+        return;
+      end
+    end
+    if (ingress_open_cycle < 0 || ingress_open_cycle > multicast_start_cycle) begin
+      fail($sformatf("%s: multicast at cycle %0d before ingress opened", what, multicast_start_cycle));
+      return;
+    end
+    length = int'(multicast_start_cycle - ingress_open_cycle);
+    $display("[%0d] %s: ingress opened at cycle %0d, first multicast %0d cycles later", cycle, what,
+             ingress_open_cycle, length);
+  endtask
+
+  // rst_n alone in traffic, with QUIET_CYCLES_PROGRAMMED written while the
+  // core domain is in reset, so that the full update after the release
+  // carries it. The cycles measured beyond it are the ports' share.
+  task automatic quiet_port_share(input string what, output int share);
+    int length;
+    traffic_in_flight(what);
+    assert_clk_reset();
+    fork
+      #100.0;
+      begin
+        repeat (5) @(posedge pclk);
+        write_register(ADDRESS_CONTROL, QUIET_CYCLES_PROGRAMMED);
+        posts_through_release(1);
+      end
+    join
+    release_clk_reset();
+    expect_posts_presented(what);
+    quiet_length(what, length);
+    share = length - QUIET_CYCLES_PROGRAMMED;
+    if (length >= 0 && share < 0) begin
+      fail($sformatf("%s: first multicast %0d cycles after ingress opened, inside the quiet time of %0d", what,
+                     length, QUIET_CYCLES_PROGRAMMED));
+    end
+    wait_idle(20000, what);
+  endtask
+
+  task automatic expect_quiet_reset(input string what, input int share);
+    int length;
+    quiet_length(what, length);
+    if (length >= 0 && length - share != int'(QUIET_CYCLES_RESET)) begin
+      fail($sformatf("%s: quiet time of %0d cycles after rst_n, expected the reset value %0d", what,
+                     length - share, QUIET_CYCLES_RESET));
+    end
+    $display("[%0d] %s: quiet time %0d cycles, %0d measured less %0d at the ports", cycle, what, length - share,
+             length, share);
+  endtask
+
   task automatic run_reset_clk();
     int waits;
     logic [31:0] status;
-    boot(QUIET_CYCLES_DEFAULT, default_masks);
+    boot(QUIET_CYCLES_RESET, default_masks);
     ingress_interleave = 1;
     ingress_stall_percent = 20;
     ack_delay_min = 100;
@@ -1797,7 +1934,7 @@
     release_clk_reset();
 
     // APB write in the first pclk cycle after release
-    write_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), 1);
+    write_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), 1);
     $display("[%0d] reset_clk: rst_n released after 80 ns", cycle);
     wait_update_idle();
     random_traffic(4, 8, 0, -1);
@@ -1833,6 +1970,45 @@
     check_counters("reset_clk, updates cut");
     reset_clk_under_hold();
     check_counters("reset_clk, mask hold");
+    reset_clk_quiet_time();
+    check_counters("reset_clk, quiet time");
+  endtask
+
+  // presetn returns QUIET_CYCLES to its reset value, then rst_n alone cuts
+  // traffic. The quiet time after the release, measured at the ports less
+  // their share, must equal the reset value.
+  task automatic reset_clk_quiet_time();
+    int share;
+    quiet_port_share("reset_clk, programmed quiet time", share);
+
+    // presetn alone in traffic, no CONTROL write after it
+    traffic_in_flight("reset_clk, presetn before rst_n");
+    @(posedge pclk);
+    #0.3;
+    assert_apb_reset();
+    repeat (8) @(posedge pclk);
+    #0.2;
+    release_apb_reset();
+    expect_control_at_release("reset_clk, presetn before rst_n");
+    wait_update_idle();
+    wait_idle(20000, "reset_clk, presetn before rst_n");
+
+    // rst_n alone in traffic, posts presented through the release
+    traffic_in_flight("reset_clk, quiet time at the reset value");
+    assert_clk_reset();
+    fork
+      #100.0;
+      begin
+        repeat (RESET_GRACE_CYCLES + 1) @(posedge clk);
+        posts_through_release(2);
+      end
+    join
+    release_clk_reset();
+    expect_posts_presented("reset_clk, quiet time at the reset value");
+    expect_quiet_reset("reset_clk, quiet time at the reset value", share);
+    wait_idle(20000, "reset_clk, quiet time at the reset value");
+    write_register(ADDRESS_CONTROL, 32);
+    wait_update_idle();
   endtask
 
   // rst_n with MASK_HOLD set leaves the shadow masks all ones, because the
@@ -1947,7 +2123,7 @@
         0: begin
           apb_setup(ADDRESS_CONTROL, 0, '0, 1);
           first_access_done(data);
-          if (data !== 32'(QUIET_CYCLES_DEFAULT)) begin
+          if (data !== 32'(QUIET_CYCLES_RESET)) begin
             fail($sformatf("reset_apb: CONTROL read in the first pclk cycle after presetn gave %h", data));
           end
         end
@@ -1963,6 +2139,9 @@
           first_access_done(data);
         end
       endcase
+      if (offset % 3 != 0) begin
+        expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "reset_apb: CONTROL after presetn in an update");
+      end
 
       // the counters come back with the full update
       wait_update_idle();
@@ -2026,7 +2205,15 @@
       repeat (8) @(posedge pclk);
       #0.2;
       release_apb_reset();
-      write_register(ADDRESS_CONTROL, 32, 1);
+
+      // a read of CONTROL or a write of the cut mask word in the first pclk cycle
+      if (offset % 2 == 0) begin
+        expect_control_at_release("reset_apb");
+      end else begin
+        write_register(ADDRESS_DOMAIN + 12'(8 * domain), 32'hFFFF_FFFF, 1);
+        expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "reset_apb: CONTROL after presetn");
+      end
+      write_register(ADDRESS_CONTROL, 32);
       expect_register(ADDRESS_DOMAIN + 12'(8 * domain + 4), '1, "mask HI after presetn");
       wait_update_idle();
       void'(queue_batch(probe / 16, probe % 16, 1, int'(SCOPE_DOMAIN0) + domain));
@@ -2064,7 +2251,7 @@
     repeat (8) @(posedge pclk);
     #0.2;
     release_apb_reset();
-    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after presetn with MASK_HOLD set");
+    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "CONTROL after presetn with MASK_HOLD set");
     expect_register(ADDRESS_DOMAIN + 12, '1, "DOMAIN1_MASK_HI after presetn with MASK_HOLD set");
     wait_update_idle();
     probe_domains(3, "reset_apb, all ones after presetn with MASK_HOLD set");
@@ -2091,12 +2278,13 @@
     #80.0;
     release_clk_reset();
     release_apb_reset();
-    write_register(ADDRESS_CONTROL, 32, 1);
+    expect_control_at_release("reset_both, together");
+    write_register(ADDRESS_CONTROL, 32);
     $display("[%0d] reset_both: both resets released together", cycle);
     wait_update_idle();
 
-    // the first write landed, the mask is back to all ones in both domains
-    expect_register(ADDRESS_CONTROL, 32, "CONTROL written in the first pclk cycle after both resets");
+    // the write landed, the mask is back to all ones in both domains
+    expect_register(ADDRESS_CONTROL, 32, "CONTROL written after both resets");
     expect_register(ADDRESS_DOMAIN + 8, '1, "DOMAIN1_MASK_LO after both resets");
     expect_register(ADDRESS_DOMAIN + 12, '1, "DOMAIN1_MASK_HI after both resets");
     probe = 16 * random_below(4) + random_below(16);
@@ -2112,7 +2300,8 @@
     release_clk_reset();
     #31.0;
     release_apb_reset();
-    write_register(ADDRESS_CONTROL, 32, 1);
+    expect_control_at_release("reset_both, rst_n first");
+    write_register(ADDRESS_CONTROL, 32);
     $display("[%0d] reset_both: overlapping resets, rst_n first", cycle);
     wait_update_idle();
     wait_cycles(300);
@@ -2125,7 +2314,8 @@
     release_apb_reset();
     #23.0;
     release_clk_reset();
-    write_register(ADDRESS_CONTROL, 32, 1);
+    expect_control_at_release("reset_both, presetn first");
+    write_register(ADDRESS_CONTROL, 32);
     $display("[%0d] reset_both: overlapping resets, presetn first", cycle);
     wait_update_idle();
     wait_idle(20000, "reset_both, overlapping");
@@ -2143,7 +2333,13 @@
       repeat (8) @(posedge pclk);
       #0.3;
       release_apb_reset();
-      write_register(ADDRESS_CONTROL, 32, 1);
+      if (offset % 2 == 0) begin
+        expect_control_at_release("reset_both, presetn after rst_n");
+      end else begin
+        write_register(ADDRESS_DOMAIN + 24, 32'hFFFF_FFFF, 1);
+        expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "reset_both: CONTROL after presetn");
+      end
+      write_register(ADDRESS_CONTROL, 32);
       probe = 16 * (offset % 4) + 2 * offset;
       void'(queue_batch(probe / 16, probe % 16, 2, SCOPE_DOMAIN3));
       wait_update_idle();
@@ -2152,6 +2348,39 @@
     check_counters("reset_both");
     reset_both_under_hold();
     check_counters("reset_both, mask hold");
+    reset_both_quiet_time();
+    check_counters("reset_both, quiet time");
+  endtask
+
+  // Both resets together in traffic, released in one step just after a
+  // pclk edge. CONTROL is read in the first pclk cycle and posts are
+  // presented through the release. The full update carries the reset value,
+  // which must then be the quiet time.
+  task automatic reset_both_quiet_time();
+    int share;
+    quiet_port_share("reset_both, programmed quiet time", share);
+    traffic_in_flight("reset_both, quiet time at the reset value");
+    assert_clk_reset();
+    assert_apb_reset();
+    fork
+      #100.0;
+      begin
+        repeat (RESET_GRACE_CYCLES + 1) @(posedge clk);
+        posts_through_release(3);
+      end
+    join
+    @(posedge pclk);
+    #0.2;
+    release_clk_reset();
+    release_apb_reset();
+    fork
+      expect_posts_presented("reset_both, quiet time at the reset value");
+      expect_control_at_release("reset_both, quiet time at the reset value");
+    join
+    expect_quiet_reset("reset_both, quiet time at the reset value", share);
+    wait_idle(20000, "reset_both, quiet time at the reset value");
+    write_register(ADDRESS_CONTROL, 32);
+    wait_update_idle();
   endtask
 
   // Both resets with MASK_HOLD set behave as presetn: MASK_HOLD reads 0, the
@@ -2170,7 +2399,7 @@
     #80.0;
     release_clk_reset();
     release_apb_reset();
-    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after both resets with MASK_HOLD set");
+    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_RESET), "CONTROL after both resets with MASK_HOLD set");
     wait_update_idle();
     probe_domains(2, "reset_both, all ones after both resets with MASK_HOLD set");
     write_domain(0, narrow);
@@ -2184,6 +2413,8 @@
 
   initial begin
     logic [31:0] name_hash;
+    quiet_cycles_reset = QUIET_CYCLES_RESET;
+    quiet_cycles_register = QUIET_CYCLES_RESET;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end

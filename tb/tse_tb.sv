// Duiker-TSE top-level testbench

`timescale 1ns / 1ps

module tse_tb;

  import tse_pkg::*;
  import tse_ref_pkg::*;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns = 1.176;
  real pclk_offset_ns;
  real watchdog_ns = 150000.0;
  bit finished;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // APB
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan is off in functional runs
  logic                       scan_en = 0;
  logic                       scan_mode = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // mesh links
  logic                    ingress_valid [CLUSTERS];
  logic                    ingress_ready [CLUSTERS];
  logic [INGRESS_BITS-1:0] ingress_data [CLUSTERS];
  logic                    egress_valid [CLUSTERS];
  logic                    egress_ready [CLUSTERS];
  logic [EGRESS_BITS-1:0]  egress_data [CLUSTERS];
  logic                    ack_valid [CLUSTERS];
  logic                    ack_ready [CLUSTERS];
  logic [ACK_BITS-1:0]     ack_data [CLUSTERS];

  tse_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ingress0_valid (ingress_valid[0]),
    .ingress0_ready (ingress_ready[0]),
    .ingress0_data  (ingress_data[0]),
    .egress0_valid  (egress_valid[0]),
    .egress0_ready  (egress_ready[0]),
    .egress0_data   (egress_data[0]),
    .ack0_valid     (ack_valid[0]),
    .ack0_ready     (ack_ready[0]),
    .ack0_data      (ack_data[0]),
    .ingress1_valid (ingress_valid[1]),
    .ingress1_ready (ingress_ready[1]),
    .ingress1_data  (ingress_data[1]),
    .egress1_valid  (egress_valid[1]),
    .egress1_ready  (egress_ready[1]),
    .egress1_data   (egress_data[1]),
    .ack1_valid     (ack_valid[1]),
    .ack1_ready     (ack_ready[1]),
    .ack1_data      (ack_data[1]),
    .ingress2_valid (ingress_valid[2]),
    .ingress2_ready (ingress_ready[2]),
    .ingress2_data  (ingress_data[2]),
    .egress2_valid  (egress_valid[2]),
    .egress2_ready  (egress_ready[2]),
    .egress2_data   (egress_data[2]),
    .ack2_valid     (ack_valid[2]),
    .ack2_ready     (ack_ready[2]),
    .ack2_data      (ack_data[2]),
    .ingress3_valid (ingress_valid[3]),
    .ingress3_ready (ingress_ready[3]),
    .ingress3_data  (ingress_data[3]),
    .egress3_valid  (egress_valid[3]),
    .egress3_ready  (egress_ready[3]),
    .egress3_data   (egress_data[3]),
    .ack3_valid     (ack_valid[3]),
    .ack3_ready     (ack_ready[3]),
    .ack3_data      (ack_data[3])
  );

  for (genvar c = 0; c < CLUSTERS; c++) begin : mesh
    tse_mesh_agent #(.CLUSTER(c)) agent (
      .clk           (clk),
      .rst_n         (rst_n),
      .ingress_valid (ingress_valid[c]),
      .ingress_ready (ingress_ready[c]),
      .ingress_data  (ingress_data[c]),
      .egress_valid  (egress_valid[c]),
      .egress_ready  (egress_ready[c]),
      .egress_data   (egress_data[c]),
      .ack_valid     (ack_valid[c]),
      .ack_ready     (ack_ready[c]),
      .ack_data      (ack_data[c])
    );
  end

  // APB responses are known in every access phase
  apb_known: assert property (@(posedge pclk) disable iff (!outputs_judged || !presetn)
                              apb_psel && apb_penable |-> !$isunknown({apb_pready, apb_pslverr}))
    else $error("APB pready or pslverr unknown in an access phase");

  // Reads never wait, except in the first 60 ns after presetn rises, while
  // the release passes the four flops of the reset synchronizer.
  localparam real APB_RELEASE_NS = 60.0;
  realtime presetn_rise_time = -1.0;

  always @(posedge presetn) begin
    presetn_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && !apb_pwrite && !apb_pready
        && (presetn_rise_time < 0 || $realtime - presetn_rise_time > APB_RELEASE_NS)) begin
      fail($sformatf("APB read of %h waited", apb_paddr));
    end
  end

  // apb_pready must be clear by the fourth pclk edge after presetn falls:
  // two plain flops behind the reset synchronizer and the synchronous clear.
  localparam int APB_CLEAR_EDGES = 3;
  realtime presetn_fall_time;
  int presetn_edges = -1;

  always @(negedge presetn) begin
    if (outputs_judged) begin
      presetn_fall_time = $realtime;
      presetn_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      presetn_edges = -1;
    end else if (presetn_edges >= 0 && $realtime > presetn_fall_time) begin
      presetn_edges++;
      if (presetn_edges > APB_CLEAR_EDGES && apb_pready) begin
        fail($sformatf("apb_pready high at pclk edge %0d after presetn fell", presetn_edges));
      end
    end
  end

  // port trace of APB, at each pclk edge
  always @(posedge pclk) begin
    if (trace && (apb_psel || apb_pready)) begin
      $display("[%0d] APB edge: psel %b penable %b pwrite %b paddr %h prdata %h pready %b pslverr %b", cycle,
               apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_prdata, apb_pready, apb_pslverr);
    end
  end

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(pclk_offset_ns);
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // The cycle number changes at the falling edge, so every process that
  // wakes on a rising edge sees the same value.
  always @(negedge clk) begin
    cycle++;
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // APB master. Inputs change 1 ns after a pclk edge, because the
  // simulator turns nonblocking assignments in initial processes into
  // blocking ones, which would race the design's flops at the edge.
  task automatic apb_setup(input logic [11:0] address, input logic write, input logic [31:0] data,
                           input bit at_once);
    if (!at_once) begin
      @(posedge pclk);
      #1.0;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
  endtask

  task automatic apb_idle();
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           output int waits, input bit at_once = 0);
    if (!expect_error) begin
      apb_written(address, data);
    end
    apb_setup(address, 1, data, at_once);
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB write of %h to %h never completed", data, address));
        break;
      end
    end
    if (trace) begin
      $display("[%0d] APB write %h: %h, %0d waits, pslverr %b", cycle, address, data, waits, apb_pslverr);
    end
    if (apb_pslverr !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, apb_pslverr, expect_error));
    end
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    int waits = 0;
    apb_setup(address, 0, '0, 0);
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB read of %h never completed", address));
        break;
      end
    end
    data = apb_prdata;
    if (trace) begin
      $display("[%0d] APB read %h: %h, pslverr %b", cycle, address, data, apb_pslverr);
    end
    if (apb_pslverr !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, apb_pslverr, expect_error));
    end
    apb_idle();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit at_once = 0);
    int waits;
    apb_write(address, data, 0, waits, at_once);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data, 0);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic write_domain(input int domain, input logic [63:0] mask);
    write_register(ADDRESS_DOMAIN + 12'(8 * domain), mask[31:0]);
    write_register(ADDRESS_DOMAIN + 12'(8 * domain + 4), mask[63:32]);
  endtask

  // Poll STATUS until no update is in flight, so that every value written
  // so far has landed in the clk domain.
  task automatic wait_update_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDRESS_STATUS, status, 0);
      if (!status[0]) begin
        config_landed();
        return;
      end
    end
    fail("STATUS.UPDATE_BUSY stays set");
  endtask

  // resets
  task automatic assert_clk_reset();
    rst_n = 0;
    core_in_reset = 1;
    ack_ready_expected = 0;
    fork
      begin
        repeat (RESET_GRACE_CYCLES) @(posedge clk);
        if (!rst_n) begin
          clk_reset_flush();
          reset_checks = 1;
        end
      end
    join_none
  endtask

  task automatic release_clk_reset();
    reset_checks = 0;
    core_in_reset = 0;
    rst_n = 1;
    config_landed();
    clk_reset_released();

    // acks are never held back once the clusters are out of reset
    fork
      begin
        repeat (20) @(posedge clk);
        if (rst_n) begin
          ack_ready_expected = 1;
        end
      end
    join_none
  endtask

  task automatic assert_apb_reset();
    presetn = 0;
    presetn_asserted();
  endtask

  task automatic release_apb_reset();
    presetn = 1;
  endtask

  // Hold both resets from time zero, program the registers while the core
  // domain is still in reset, then release rst_n.
  task automatic boot(input int quiet_cycles, input logic [63:0] masks [4]);
    logic [31:0] status;
    init_masks();
    clk_reset_flush();

    // Judge no mesh or APB output before the reset has had its minimum
    // length, because the design starts from any state and the reset passes
    // through the synchronizers and the partitions' port flops first.
    repeat (8) @(posedge pclk);
    repeat (RESET_GRACE_CYCLES) @(posedge clk);
    reset_checks = 1;
    outputs_judged = 1;
    core_in_reset = 1;
    repeat (8 + random_below(3)) @(posedge pclk);
    #(0.1 + 0.01 * random_below(300));
    release_apb_reset();
    repeat (3) @(posedge pclk);
    apb_read(ADDRESS_STATUS, status, 0);
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS %h: CORE_IN_RESET clear while rst_n is held", status));
    end
    expect_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), "CONTROL after reset");
    expect_register(ADDRESS_DOMAIN, '1, "DOMAIN0_MASK_LO after reset");
    write_register(ADDRESS_CONTROL, quiet_cycles);
    for (int d = 0; d < 4; d++) begin
      if (masks[d] != '1) begin
        write_domain(d, masks[d]);
      end
    end
    #(0.1 + 0.01 * random_below(900));
    release_clk_reset();
    $display("[%0d] boot: resets released, quiet time %0d cycles", cycle, quiet_cycles);
    wait_update_idle();
    apb_read(ADDRESS_STATUS, status, 0);
    if (status[1] !== 1'b0) begin
      fail($sformatf("STATUS %h: CORE_IN_RESET still set after rst_n release", status));
    end
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    longint start = cycle;
    while (!idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d posts, %0d batches, %0d acks waiting)", what, limit,
                       posts_waiting(), batches_outstanding(), acks_waiting()));
        return;
      end
    end
    wait_cycles(20);
    $display("[%0d] %s: idle, %0d completions so far", cycle, what, total_completions);
  endtask

  task automatic wait_core_idle(input int originator, input int limit);
    longint start = cycle;
    while (post_queue[originator / 16][originator % 16].size() != 0 || open_batch[originator] != null
           || outstanding[originator].size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("core %0d: batch not completed after %0d cycles", originator, limit));
        return;
      end
    end
  endtask

  // Snapshot the counters through APB and compare them with the model.
  task automatic check_counters(input string what);
    int waits;
    wait_cycles(30);
    apb_write(ADDRESS_SNAPSHOT, 0, 0, waits);
    wait_update_idle();
    expect_register(ADDRESS_POSTS, count_posts, {what, ": POSTS"});
    expect_register(ADDRESS_PARITY_ERRORS, count_parity_errors, {what, ": PARITY_ERRORS"});
    expect_register(ADDRESS_DUPLICATES, count_duplicates, {what, ": DUPLICATES"});
    expect_register(ADDRESS_STRAY_ACKS, count_stray_acks, {what, ": STRAY_ACKS"});
    expect_register(ADDRESS_COMPLETIONS, count_completions, {what, ": COMPLETIONS"});
    $display("[%0d] %s: counters posts %0d parity %0d duplicates %0d stray %0d completions %0d", cycle, what,
             count_posts, count_parity_errors, count_duplicates, count_stray_acks, count_completions);
  endtask

  // Mean cycles per completion between two completion counts.
  task automatic measure_rate(input int warm_up, input int count, output real mean);
    longint start_cycle;
    int start_count;
    longint start = cycle;
    while (total_completions < warm_up) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail("throughput: warm-up completions never came");
        mean = 0.0;
        return;
      end
    end
    start_cycle = cycle;
    start_count = total_completions;
    while (total_completions < warm_up + count) begin
      @(negedge clk);
      if (cycle - start > 80000) begin
        fail("throughput: measured completions never came");
        mean = 0.0;
        return;
      end
    end
    mean = real'(cycle - start_cycle) / real'(total_completions - start_count);
    $display("[%0d] throughput: %0d completions in %0d cycles", cycle, total_completions - start_count,
             cycle - start_cycle);
  endtask

  // traffic tasks

  // Post one single-entry batch from every core, so that the flush that
  // replaces each core's first post after rst_n is out of the way.
  task automatic prime_cores();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        void'(queue_batch(c, k, 1, int'(SCOPE_CLUSTER)));
      end
    end
    wait_idle(4000, "first posts after reset");
  endtask

  task automatic random_traffic(input int batches_per_cluster, input int max_size, input int duplicate_percent,
                                input int scope);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < batches_per_cluster; b++) begin
        void'(queue_batch(c, random_below(CORES_PER_CLUSTER), random_range(1, max_size),
                          scope, duplicate_percent));
      end
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    final_check();
    $display("[%0d] %s: completion order checked at %0d completions", cycle, test_name, order_checked);
    if (errors == 0) begin
      $display("[%0d] %s: %0d completions, all checks passed", cycle, test_name, total_completions);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d checks failed", cycle, test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // runs

  logic [63:0] default_masks [4] = '{default: '1};

  task automatic run_workload();
    real mean;
    boot(32, default_masks);
    ingress_interleave = 0;
    ack_delay_min = 0;
    ack_delay_max = 1;
    for (int b = 0; b < 3; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
          void'(queue_batch(c, k, 16, -1));
        end
      end
    end
    $display("[%0d] workload: %0d posts queued on all clusters", cycle, posts_waiting());
    measure_rate(24, 96, mean);
    $display("FIGURE batch_cycles %0.2f", mean);
    if (mean > 17.0) begin
      fail($sformatf("workload: %0.2f cycles a batch, above 17", mean));
    end
    wait_idle(20000, "workload");
    check_counters("workload");
  endtask

  task automatic run_single_cluster();
    real mean;
    boot(32, default_masks);
    ingress_interleave = 0;
    ack_delay_min = 0;
    ack_delay_max = 1;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        void'(queue_batch(1, k, 16, -1));
      end
    end
    $display("[%0d] single_cluster: %0d posts queued on cluster 1", cycle, posts_waiting());
    measure_rate(8, 48, mean);
    $display("[%0d] single_cluster: %0.2f cycles a batch", cycle, mean);
    $display("FIGURE single_cluster_batch_cycles %0.2f", mean);
    if (mean > 17.0) begin
      fail($sformatf("single_cluster: %0.2f cycles a batch, above 17", mean));
    end
    wait_idle(20000, "single_cluster");
    check_counters("single_cluster");

    // repeat with every pair of clusters
    for (int first = 0; first < CLUSTERS; first++) begin
      for (int second = first + 1; second < CLUSTERS; second++) begin
        cluster_pair(first, second);
      end
    end
    check_counters("single_cluster, pairs");
    bank_hand_over(3);
    bank_kept();
    bank_hand_over(2);
  endtask

  // Take every tag from one cluster with the acks held, then post eight
  // single-entry batches from each of the other three at once. Uploads
  // fill the slots in grant order and are multicast in that order once the
  // acks flow. Counted from the port after the tag taker, the first port
  // waits from the start, so the second and third get banks 0 and 1 and four
  // grants each. Bank 0 opens first and goes to the waiting port, the next
  // round-robin, and bank 1 to the second port. The third then waits while
  // the other two have four grants each, and takes bank 0 back with the
  // first port following in bank 1. Run once from cluster 3 and once from
  // cluster 2, so that every port is an owner with a neighbour waiting.
  task automatic bank_hand_over(input int taker);
    int order [24] = '{1, 2, 1, 2, 1, 2, 1, 2, 3, 1, 3, 1, 3, 1, 3, 1, 2, 3, 2, 3, 2, 3, 2, 3};
    int expected;
    string seen = "";
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1;
    end
    for (int i = 0; i < BATCHES_IN_FLIGHT; i++) begin
      void'(queue_batch(taker, i % CORES_PER_CLUSTER, 1, SCOPE_CLUSTER));
    end
    wait_cycles(300);
    multicast_originators.delete();
    multicast_cycles.delete();

    // post from three clusters at once
    for (int k = 0; k < 8; k++) begin
      for (int c = 1; c < CLUSTERS; c++) begin
        void'(queue_batch((taker + c) % CLUSTERS, k, 1, SCOPE_CLUSTER));
      end
    end
    wait_cycles(400);
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 0;
    end
    wait_idle(5000, "single_cluster, bank hand-over");

    // compare the grant order
    foreach (multicast_originators[i]) begin
      seen = {seen, $sformatf(" %0d", multicast_originators[i] / CORES_PER_CLUSTER)};
    end
    $display("[%0d] single_cluster: bank hand-over after cluster %0d, order of clusters:%s", cycle, taker, seen);
    if (multicast_originators.size() != 24) begin
      fail($sformatf("single_cluster: %0d batches seen in the hand-over, expected 24", multicast_originators.size()));
    end
    foreach (multicast_originators[i]) begin
      expected = (taker + order[i % 24]) % CLUSTERS;
      if (i < 24 && multicast_originators[i] / CORES_PER_CLUSTER != expected) begin
        fail($sformatf("single_cluster: batch %0d of the hand-over after cluster %0d from cluster %0d, expected %0d",
                       i, taker, multicast_originators[i] / CORES_PER_CLUSTER, expected));
        break;
      end
    end
  endtask

  // Clusters 0 and 3 post single-entry batches and nobody waits for a bank,
  // so neither bank is handed over and each cluster is held back only by
  // its two grants in flight. The multicast then repeats with a period of
  // four batches, two from each cluster. A hand-over stretches one period.
  task automatic bank_kept();
    longint period;
    multicast_originators.delete();
    multicast_cycles.delete();
    for (int k = 0; k < 12; k++) begin
      void'(queue_batch(0, k, 1, SCOPE_CLUSTER));
      void'(queue_batch(3, k, 1, SCOPE_CLUSTER));
    end
    wait_idle(5000, "single_cluster, banks kept");
    if (multicast_cycles.size() != 24) begin
      fail($sformatf("single_cluster: %0d batches seen with banks kept, expected 24", multicast_cycles.size()));
      return;
    end
    period = multicast_cycles[4] - multicast_cycles[0];
    for (int i = 0; i + 4 < 24; i++) begin
      if (multicast_cycles[i + 4] - multicast_cycles[i] != period) begin
        fail($sformatf("single_cluster: batch %0d of clusters 0 and 3 came %0d cycles after batch %0d, not %0d",
                       i + 4, multicast_cycles[i + 4] - multicast_cycles[i], i, period));
        break;
      end
    end
    $display("[%0d] single_cluster: clusters 0 and 3 keep their banks, 4 batches every %0d cycles", cycle, period);
  endtask

  // Two clusters that post at once each stream into a bank of their own,
  // and either alone sustains one 16-entry batch every 17 cycles, so
  // uploads arrive at twice the multicast's rate. The multicast must then
  // never wait for an upload, which keeps it at 17 cycles a batch (16
  // entries and the sync). A hub that lets the pair share one bank pays
  // for each hand-over of that bank and falls behind.
  task automatic cluster_pair(input int first, input int second);
    real mean;
    for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
      void'(queue_batch(first, k, 16, -1));
      void'(queue_batch(second, k, 16, -1));
    end
    measure_rate(total_completions + 4, 24, mean);
    $display("[%0d] single_cluster: clusters %0d and %0d, %0.2f cycles a batch", cycle, first, second, mean);
    if (mean > 17.0) begin
      fail($sformatf("single_cluster: clusters %0d and %0d at once, %0.2f cycles a batch, above 17", first, second,
                     mean));
    end
    wait_idle(5000, $sformatf("single_cluster, clusters %0d and %0d", first, second));
  endtask

  task automatic run_latency();
    int clusters [10] = '{0, 1, 2, 3, 0, 1, 2, 3, 2, 0};
    int cores [10] = '{0, 5, 9, 15, 12, 3, 7, 1, 14, 8};
    int sizes [10] = '{1, 16, 4, 1, 7, 2, 16, 3, 1, 5};
    int scopes [10] = '{0, 1, 2, 5, 9, 1, 3, 0, 4, 1};
    logic [63:0] masks [4] = '{64'h0000_0000_0000_F00F, 64'h0F0F_0000_0000_00FF, 64'h8000_0000_8000_0001,
                              64'hFFFF_0000_0000_0000};
    int originator;
    int unsigned count_before;
    boot(32, masks);
    ack_delay_min = 0;
    ack_delay_max = 3;
    worst_latency = 0;
    wait_cycles(100);
    for (int i = 0; i < 10; i++) begin
      originator = clusters[i] * 16 + cores[i];
      count_before = total_completions;
      void'(queue_batch(clusters[i], cores[i], sizes[i], scopes[i]));
      wait_core_idle(originator, 3000);
      if (total_completions != count_before + 1) begin
        fail("latency: batch did not complete exactly once");
      end
      $display("[%0d] latency: core %0d, %0d entries, scope %0d: %0d cycles from last ack to completion", cycle,
               originator, sizes[i], scopes[i], last_latency);
      if (last_latency > worst_latency) begin
        worst_latency = last_latency;
      end
      wait_cycles(30);
    end
    $display("FIGURE ack_to_completion_cycles %0d", worst_latency);
    if (worst_latency > 11) begin
      fail($sformatf("latency: %0d cycles from last ack to completion, above 11", worst_latency));
    end
    wait_idle(2000, "latency");
    check_counters("latency");
  endtask

  task automatic run_random();
    logic [63:0] masks [4];
    for (int d = 0; d < 4; d++) begin
      masks[d] = random64() | (64'h1 << random_below(64));
    end
    boot(40, masks);
    order_checks = 0;
    ingress_interleave = chance(50);
    ingress_stall_percent = 30;
    egress_stall_percent = 25;
    ack_delay_min = 0;
    ack_delay_max = 250;
    random_traffic(30, 20, 15, -1);
    $display("[%0d] random: %0d posts queued, interleave %0d", cycle, posts_waiting(), ingress_interleave);

    // rewrite masks while batches are in flight
    for (int i = 0; i < 3; i++) begin
      wait_cycles(300 + random_below(400));
      write_domain(random_below(4), random64() | (64'h1 << random_below(64)));
      $display("[%0d] random: domain mask rewritten in traffic", cycle);
    end
    wait_update_idle();
    wait_idle(40000, "random");
    check_counters("random");
  endtask

  task automatic run_duplicates();
    int key;
    logic [63:0] a, b, c, d, e;
    int originator;
    boot(32, default_masks);
    ingress_interleave = 0;

    // closing entry equal to an earlier one (R1)
    key = next_key++;
    a = make_entry(SCOPE_ALL, 4'h0, 16'h0005, key, 20'h01000);
    b = make_entry(SCOPE_ALL, 4'h0, 16'h0005, key, 20'h02000);
    queue_post(0, 5, a, 0);
    queue_post(0, 5, b, 0);
    queue_post(0, 5, a, 1);

    // sixteenth entry equal to an earlier one, batch closed by count
    key = next_key++;
    for (int i = 0; i < 15; i++) begin
      queue_post(1, 6, make_entry(SCOPE_CLUSTER, 4'h1, 16'h0006, key, 20'(i)), 0);
    end
    queue_post(1, 6, make_entry(SCOPE_CLUSTER, 4'h1, 16'h0006, key, 20'd3), 0);

    // ordinary duplicates, some back to back
    key = next_key++;
    a = make_entry(SCOPE_DOMAIN1, 4'h2, 16'h0100, key, 20'h00010);
    b = make_entry(SCOPE_DOMAIN1, 4'h2, 16'h0100, key, 20'h00020);
    c = make_entry(SCOPE_DOMAIN1, 4'h2, 16'h0100, key, 20'h00030);
    d = make_entry(SCOPE_DOMAIN1, 4'h2, 16'h0100, key, 20'h00040);
    queue_post(2, 2, a, 0);
    queue_post(2, 2, b, 0);
    queue_post(2, 2, a, 0);
    queue_post(2, 2, a, 0);
    queue_post(2, 2, c, 0);
    queue_post(2, 2, b, 0);
    queue_post(2, 2, d, 1);

    // one entry four times
    key = next_key++;
    e = make_entry(SCOPE_CLUSTER, 4'h3, 16'h0200, key, 20'h00777);
    repeat (3) queue_post(3, 9, e, 0);
    queue_post(3, 9, e, 1);

    // same entries in two consecutive batches of one core: the CAM is cleared
    key = next_key++;
    a = make_entry(SCOPE_ALL, 4'h0, 16'h0300, key, 20'h00100);
    b = make_entry(SCOPE_ALL, 4'h0, 16'h0300, key, 20'h00200);
    repeat (2) begin
      queue_post(0, 11, a, 0);
      queue_post(0, 11, b, 1);
    end

    // two full batches of one core with the same sixteen entries
    key = next_key++;
    repeat (2) begin
      for (int i = 0; i < 16; i++) begin
        queue_post(3, 4, make_entry(SCOPE_ALL, 4'h2, 16'h0600, key, 20'(i)), i == 15);
      end
    end

    // on every cluster, a batch closed by count and a duplicate of the
    // thirteenth upload
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      key = next_key++;
      for (int i = 0; i < 16; i++) begin
        queue_post(cluster, 14, make_entry(SCOPE_CLUSTER, 4'h4, 16'h0700, key, 20'(i)), 0);
      end
      key = next_key++;
      for (int i = 0; i < 13; i++) begin
        queue_post(cluster, 15, make_entry(SCOPE_CLUSTER, 4'h5, 16'h0800, key, 20'(i)), 0);
      end
      queue_post(cluster, 15, make_entry(SCOPE_CLUSTER, 4'h5, 16'h0800, key, 20'd12), 0);
      queue_post(cluster, 15, make_entry(SCOPE_CLUSTER, 4'h5, 16'h0800, key, 20'd13), 0);
      queue_post(cluster, 15, make_entry(SCOPE_CLUSTER, 4'h5, 16'h0800, key, 20'd14), 1);
    end

    // entries that differ only in scope or ASID are kept
    key = next_key++;
    a = make_entry(SCOPE_ALL, 4'h0, 16'h0400, key, 20'h00500);
    queue_post(1, 12, a, 0);
    queue_post(1, 12, {4'(SCOPE_CLUSTER), a[59:0]}, 0);
    queue_post(1, 12, {a[63:56], 16'h0401, a[39:0]}, 0);
    queue_post(1, 12, a, 1);

    // a batch of seventeen posts splits after sixteen, and the CAM restarts
    key = next_key++;
    for (int i = 0; i < 15; i++) begin
      queue_post(2, 13, make_entry(SCOPE_ALL, 4'h1, 16'h0500, key, 20'(i)), 0);
    end
    a = make_entry(SCOPE_ALL, 4'h1, 16'h0500, key, 20'h00099);
    queue_post(2, 13, a, 0);
    queue_post(2, 13, a, 0);
    queue_post(2, 13, make_entry(SCOPE_ALL, 4'h1, 16'h0500, key, 20'h000AA), 1);

    $display("[%0d] duplicates: directed batches queued", cycle);
    wait_idle(5000, "duplicates, directed");
    check_counters("duplicates, directed");

    // random batches with duplicates from every cluster at once
    ingress_interleave = 1;
    random_traffic(12, 16, 40, -1);
    wait_idle(20000, "duplicates, random");
    if (count_duplicates < 20) begin
      fail($sformatf("duplicates: only %0d duplicates posted", count_duplicates));
    end
    check_counters("duplicates, random");
  endtask

  // Hold every ack while the tags fill up. Each pair is a batch with
  // targets and a second one of the same core, most often with no targets
  // (domain 3 is empty), which is done at its sync but must wait for the
  // first. The acks are then released on all clusters at once.
  //
  // In rounds 0 and 1 the pairs are posted one at a time from cores whose
  // numbers have bits 0 and 2 clear, so that with the lowest free tag taken
  // first the first batch of each pair sits on every even tag, and behind a
  // filler on every odd tag. Each pair targets its own cluster, so that four
  // batches become ready in each cycle after the release and the oldest must
  // go first. Later rounds post pairs and fillers from random cores with
  // random scopes, and every second one sends its acks after random delays
  // instead of holding them.
  task automatic tags_exhausted(input int round);
    int cores [3] = '{0, 8, 10};
    bit directed = round < 2;
    int fillers = directed ? round : random_below(4);
    int pairs = directed ? 12 - round : random_range(9, 12);
    int cluster;
    int core;
    int scopes [4] = '{int'(SCOPE_CLUSTER), int'(SCOPE_ALL), int'(SCOPE_DOMAIN0), int'(SCOPE_DOMAIN1)};
    bit slow = !directed && round % 2 == 1;
    int unsigned count_before = total_completions;
    ack_delay_min = 0;
    ack_delay_max = slow ? 250 : 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = !slow;
    end
    for (int i = 0; i < fillers; i++) begin
      void'(queue_batch(directed ? 3 : random_below(CLUSTERS), directed ? 15 : random_below(CORES_PER_CLUSTER),
                        random_range(1, 3), directed ? int'(SCOPE_CLUSTER) : scopes[random_below(4)]));
      if (directed) begin
        wait_cycles(40);
      end
    end
    for (int i = 0; i < pairs; i++) begin
      if (directed) begin
        cluster = i % CLUSTERS;
        core = cores[i / CLUSTERS];
        void'(queue_batch(cluster, core, 1 + i % 3, SCOPE_CLUSTER));
        void'(queue_batch(cluster, core, 1, SCOPE_DOMAIN3));
        wait_cycles(40);
      end else begin
        cluster = random_below(CLUSTERS);
        core = random_below(CORES_PER_CLUSTER);
        void'(queue_batch(cluster, core, random_range(1, 3), scopes[random_below(4)]));
        void'(queue_batch(cluster, core, 1, chance(70) ? int'(SCOPE_DOMAIN3) : scopes[random_below(4)]));
      end
    end
    wait_cycles(directed ? 100 : 500);
    if (!slow && total_completions != count_before) begin
      fail($sformatf("full_queue: %0d completions while every ack was held", total_completions - count_before));
    end
    $display("[%0d] full_queue: round %0d, %0d fillers and %0d pairs in flight, acks released", cycle, round,
             fillers, pairs);
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 0;
    end
    wait_idle(5000, $sformatf("full_queue, all tags in use, round %0d", round));
  endtask

  // Reuse a low tag while a higher one is still in flight. Tags 0 to older
  // are filled one at a time with acks held: the batch on the reused tag
  // targets cluster 3 alone, the one on the older tag cluster 1 alone, and
  // the rest are fillers from cluster 0. Cluster 3's acks free the reused
  // tag, which then takes batch C: a batch of the older tag's core with no
  // targets, or a batch for cluster 2 (or 1). Batch D for cluster 3 follows
  // on the next tag. Clusters 1 and 2 are released together, so that the
  // older batch and C are ready in the same cycle, and D's acks come 30
  // cycles later, so that D must not pass a ready C. Fillers for cores 21
  // and 32 (domain 2) with C for cluster 1 leave C's ack from core 21
  // behind a dozen others, while the fillers wait for cluster 2 to the end.
  task automatic tag_reuse(input int reused, input int older, input bit same_core, input int filler_scope,
                           input int other_cluster = 2);
    int unsigned count_before;
    ack_delay_min = 0;
    ack_delay_max = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1;
    end
    for (int t = 0; t <= older; t++) begin
      if (t == reused) begin
        void'(queue_batch(3, 1, 1, SCOPE_CLUSTER));
      end else if (t == older) begin
        void'(queue_batch(1, 2, 2, SCOPE_CLUSTER));
      end else begin
        void'(queue_batch(0, t % CORES_PER_CLUSTER, 1, filler_scope));
      end
      wait_cycles(40);
    end
    ack_hold[3] = 0;
    wait_cycles(80);
    ack_hold[3] = 1;
    count_before = total_completions;
    if (same_core) begin
      void'(queue_batch(1, 2, 1, SCOPE_DOMAIN3));
    end else begin
      void'(queue_batch(other_cluster, 3, 2, SCOPE_CLUSTER));
    end
    wait_cycles(40);
    void'(queue_batch(3, 4, 1, SCOPE_CLUSTER));
    wait_cycles(60);
    if (total_completions != count_before) begin
      fail($sformatf("full_queue: tag %0d reused, %0d completions while the acks were held", reused,
                     total_completions - count_before));
    end
    ack_hold[1] = 0;
    ack_hold[other_cluster] = 0;
    wait_cycles(30);
    ack_hold[3] = 0;
    wait_cycles(60);
    ack_hold[0] = 0;
    ack_hold[2] = 0;
    wait_idle(5000, $sformatf("full_queue, tag %0d reused while tag %0d is in flight", reused, older));
  endtask

  // Fill every tag and every hub slot from clusters 1 to 3 while acks are
  // held, so that cluster 0 gets no grant while two batches of eight close
  // on each of its cores, which fills every queue, and a third batch waits
  // at its ingress. Once the acks flow, cluster 0 must drain its cores
  // round-robin for the first two rounds.
  task automatic drain_order();
    int order [$];
    for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
      void'(queue_batch(0, k, 1, SCOPE_CLUSTER));
    end
    wait_idle(3000, "full_queue, cluster 0 primed");
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1;
    end
    for (int i = 0; i < 42; i++) begin
      void'(queue_batch(1 + i % 3, i / 3, 1, SCOPE_CLUSTER));
    end
    wait_cycles(400);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        void'(queue_batch(0, k, round < 2 ? 8 : 4, SCOPE_CLUSTER));
      end
    end
    wait_cycles(400);
    multicast_originators.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 0;
    end
    wait_idle(8000, "full_queue, cluster 0 drain");

    // check the rotation over cluster 0's cores
    foreach (multicast_originators[i]) begin
      if (multicast_originators[i] < CORES_PER_CLUSTER) begin
        order.push_back(multicast_originators[i]);
      end
    end
    if (order.size() != 3 * CORES_PER_CLUSTER) begin
      fail($sformatf("full_queue: %0d batches of cluster 0 seen multicast, expected %0d", order.size(),
                     3 * CORES_PER_CLUSTER));
    end
    for (int i = 1; i < order.size() && i < 2 * CORES_PER_CLUSTER; i++) begin
      if (order[i] != (order[i - 1] + 1) % CORES_PER_CLUSTER) begin
        fail($sformatf("full_queue: cluster 0 drained core %0d after core %0d, not round-robin", order[i],
                       order[i - 1]));
        break;
      end
    end
    $display("[%0d] full_queue: cluster 0 drained %0d batches, from core %0d", cycle, order.size(),
             order.size() > 0 ? order[0] : -1);
  endtask

  // Hold every ack while one batch from each of clusters 0 to 2 takes every
  // tag, then post one batch from each of cluster 3's cores. The hub has a
  // slot for each of these sixteen, so all of them are uploaded while
  // multicast waits for a tag. Batches that clusters 0 to 2 post after that
  // find no free slot until multicast moves on, so they arrive later and must
  // be multicast after all sixteen. Earlier rounds have used every slot, so
  // a slot that is never given back shows here.
  task automatic slots_in_order();
    int later = 0;
    int position = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1;
    end

    // take every tag
    for (int i = 0; i < BATCHES_IN_FLIGHT; i++) begin
      void'(queue_batch(i % 3, i / 3, 1, SCOPE_CLUSTER));
    end
    wait_cycles(300);
    multicast_originators.delete();

    // fill every batch slot from cluster 3
    for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
      void'(queue_batch(3, k, 1, SCOPE_CLUSTER));
    end
    wait_cycles(400);
    for (int c = 0; c < 3; c++) begin
      void'(queue_batch(c, 12, 1, SCOPE_CLUSTER));
    end
    wait_cycles(200);
    $display("[%0d] full_queue: %0d tags and %0d slots filled, %0d later batches waiting, acks released", cycle,
             BATCHES_IN_FLIGHT, BATCH_SLOTS, 3);
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 0;
    end
    wait_idle(5000, "full_queue, every slot in use");

    // check that the slot holders went first
    foreach (multicast_originators[i]) begin
      if (multicast_originators[i] / CORES_PER_CLUSTER == 3) begin
        position++;
        if (later != 0) begin
          fail($sformatf("full_queue: batch of core %0d multicast after %0d later batches, though it had a slot",
                         multicast_originators[i], later));
        end
      end else begin
        later++;
      end
    end
    if (position != CORES_PER_CLUSTER || later != 3) begin
      fail($sformatf("full_queue: %0d slot holders and %0d later batches seen multicast, expected %0d and 3",
                     position, later, CORES_PER_CLUSTER));
    end
    $display("[%0d] full_queue: %0d slot holders multicast ahead of %0d later batches", cycle, position, later);
  endtask

  task automatic run_full_queue();
    int key;
    logic [63:0] masks [4] = '{'1, '1, 64'h0000_0001_0020_0000, '0};
    boot(900, masks);
    ingress_interleave = 0;
    ack_delay_max = 4;

    // fill the hub's batch slots while the quiet time holds multicast back
    for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
      void'(queue_batch(1, k, 1, 0));
    end
    wait_cycles(100);

    // sixteen posts fill core 9's queue, four more wait for it, and posts for
    // cores 4 and 5 come right behind them
    key = next_key++;
    for (int i = 0; i < 20; i++) begin
      queue_post(0, 9, make_entry(SCOPE_ALL, 4'h0, 16'h0033, key, 20'(i)), i == 19);
    end
    void'(queue_batch(0, 4, 3, 1));
    void'(queue_batch(0, 5, 2, 0));
    for (int k = 0; k < 4; k++) begin
      void'(queue_batch(2, k, 4, 1));
    end
    $display("[%0d] full_queue: core 9 posts 20 entries behind a full hub", cycle);
    wait_cycles(300);
    if (ingress_stall_longest[0] < 100) begin
      fail($sformatf("full_queue: cluster 0 ingress stalled only %0d cycles", ingress_stall_longest[0]));
    end
    $display("[%0d] full_queue: cluster 0 ingress held for %0d cycles so far", cycle, ingress_stall_longest[0]);
    wait_idle(5000, "full_queue");

    // again with traffic on every cluster and slow acks
    ack_delay_min = 100;
    ack_delay_max = 300;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 3; i++) begin
        void'(queue_batch(0, k, 16, -1));
      end
    end
    random_traffic(10, 12, 0, -1);
    wait_idle(20000, "full_queue, slow acks");

    // every tag in use, with the pairs on even and on odd tags
    prime_cores();
    for (int round = 0; round < 10; round++) begin
      tags_exhausted(round);
    end
    tag_reuse(0, 15, 0, SCOPE_CLUSTER);
    tag_reuse(8, 13, 0, SCOPE_CLUSTER);
    tag_reuse(2, 15, 1, SCOPE_CLUSTER);
    tag_reuse(7, 12, 0, SCOPE_CLUSTER);
    tag_reuse(5, 23, 1, SCOPE_CLUSTER);
    tag_reuse(9, 14, 0, SCOPE_DOMAIN2, 1);
    tag_reuse(14, 21, 1, SCOPE_CLUSTER);
    drain_order();
    slots_in_order();
    check_counters("full_queue");
  endtask

  // Ack every lane of every cluster with every tag while nothing is in
  // flight, so that each bit of the clusters' expected-ack tables is seen
  // to drop its ack. The last update has landed, so waiting out the quiet
  // time from now is enough.
  task automatic stray_sweep(input string what);
    wait_cycles(int'(quiet_cycles_register) + 20);
    for (int tag = 0; tag < 32; tag++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
          queue_ack(c, k, tag, null, 1, 0);
        end
      end
    end
    wait_idle(2000, what);
    check_counters(what);
  endtask

  task automatic run_errors();
    int key;
    logic [63:0] a;
    boot(32, default_masks);
    stray_sweep("errors, acks after reset");
    ingress_interleave = 1;
    ack_delay_max = 20;

    // parity errors in ordinary traffic
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < 8; b++) begin
        int core = random_below(CORES_PER_CLUSTER);
        int size = random_range(1, 10);
        key = next_key++;
        for (int i = 0; i < size; i++) begin
          queue_post(c, core, make_entry(SCOPE_ALL, 4'h0, 16'(c), key, 20'(i)), i == size - 1, chance(15));
        end
      end
    end

    // closing entry with a parity error, two errors in one batch, and a lone one
    key = next_key++;
    queue_post(1, 4, make_entry(SCOPE_ALL, 4'h0, 16'h0044, key, 20'h1), 0);
    queue_post(1, 4, make_entry(SCOPE_ALL, 4'h0, 16'h0044, key, 20'h2), 1, 1);
    key = next_key++;
    queue_post(2, 6, make_entry(SCOPE_ALL, 4'h0, 16'h0066, key, 20'h1), 0, 1);
    queue_post(2, 6, make_entry(SCOPE_ALL, 4'h0, 16'h0066, key, 20'h2), 0);
    queue_post(2, 6, make_entry(SCOPE_ALL, 4'h0, 16'h0066, key, 20'h3), 0, 1);
    queue_post(2, 6, make_entry(SCOPE_ALL, 4'h0, 16'h0066, key, 20'h4), 1);
    key = next_key++;
    queue_post(3, 8, make_entry(SCOPE_CLUSTER, 4'h0, 16'h0088, key, 20'h1), 1, 1);

    // acks with tags out of range, sent among the real ones
    for (int i = 0; i < 48; i++) begin
      queue_ack(random_below(CLUSTERS), random_below(CORES_PER_CLUSTER), random_range(BATCHES_IN_FLIGHT, 31),
                null, 1, random_below(800));
    end
    $display("[%0d] errors: traffic with parity errors and stray acks queued", cycle);
    wait_idle(20000, "errors, traffic");
    if (count_parity_errors < 10) begin
      fail($sformatf("errors: only %0d parity errors posted", count_parity_errors));
    end
    check_counters("errors, traffic");

    // with nothing in flight every ack is stray, duplicates of old ones too
    for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
      queue_ack(1, k, k, null, 1, 0);
      queue_ack(3, k, random_below(32), null, 1, random_below(5));
    end
    queue_ack(0, 0, 0, null, 1, 0);
    queue_ack(0, 0, 0, null, 1, 0);
    wait_idle(2000, "errors, idle acks");
    check_counters("errors, idle acks");
    stray_sweep("errors, acks after traffic");

    // traffic still completes after the stray acks
    random_traffic(4, 8, 0, -1);
    wait_idle(10000, "errors, after");
    check_counters("errors, after");
  endtask

  // flits at cluster 1's egress
  int watch_key = -1;
  longint watch_sync_cycle;
  longint watch_entry_cycle;

  always @(posedge clk) begin
    if (watch_key >= 0 && egress_valid[1] && egress_ready[1]) begin
      if (egress_data[1][EGRESS_SYNC_BIT] && watch_sync_cycle < 0) begin
        watch_sync_cycle = cycle;
      end else if (egress_data[1][EGRESS_MASK_LSB +: 16] != '0 && watch_entry_cycle < 0
                   && entry_key(egress_data[1][EGRESS_ENTRY_LSB +: 64]) == watch_key) begin
        watch_entry_cycle = cycle;
      end
    end
  end

  // Hold cluster 0's egress until output 0 runs out of credits with a sync
  // waiting, then upload the next batch behind it. Output 0's FIFO drains
  // one flit a cycle once released, so the next batch must follow the sync
  // in the very next cycle at cluster 1, whose egress never stalls.
  task automatic sync_behind_stall();
    int later_key;
    wait_idle(3000, "egress_stall, before the held sync");
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1;
    end
    egress_hold[0] = 1;
    void'(queue_batch(1, 0, MCAST_CREDITS, SCOPE_ALL));
    wait_cycles(150);
    later_key = queue_batch(2, 0, 1, SCOPE_ALL);
    wait_cycles(150);
    watch_sync_cycle = -1;
    watch_entry_cycle = -1;
    watch_key = later_key;
    egress_hold[0] = 0;
    wait_cycles(100);
    watch_key = -1;
    $display("[%0d] egress_stall: sync at cluster 1 in cycle %0d, next batch in cycle %0d", cycle,
             watch_sync_cycle, watch_entry_cycle);
    if (watch_sync_cycle < 0 || watch_entry_cycle != watch_sync_cycle + 1) begin
      fail("egress_stall: the batch waiting behind a held sync lost a cycle once credits returned");
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 0;
    end
    wait_idle(5000, "egress_stall, batch behind a held sync");
  endtask

  task automatic run_egress_stall();
    logic [63:0] masks [4] = '{64'h0000_0000_0000_FFFF, 64'h0000_FFFF_0000_0000, '1, '1};
    int unsigned count_before [CLUSTERS];
    longint stall_start;
    int held_key;
    boot(32, masks);
    order_checks = 0;
    prime_cores();
    ingress_interleave = 0;
    ack_delay_min = 150;
    ack_delay_max = 200;

    egress_hold[2] = 1;
    stall_start = cycle;
    for (int c = 0; c < CLUSTERS; c++) begin
      count_before[c] = cluster_completions[c];
    end
    $display("[%0d] egress_stall: cluster 2 egress stalled", cycle);

    // a cluster 2 batch that targets cluster 0 only, done while output 2 is full
    held_key = queue_batch(2, 7, 2, int'(SCOPE_DOMAIN0));
    wait_cycles(10);

    // batches of the other clusters for their own cores
    for (int k = 1; k <= 4; k++) begin
      void'(queue_batch(0, k, random_range(2, 4), SCOPE_CLUSTER));
      void'(queue_batch(1, k, random_range(2, 4), SCOPE_CLUSTER));
      void'(queue_batch(3, k, random_range(2, 4), SCOPE_CLUSTER));
    end
    wait_cycles(100);

    // a long batch for cluster 2's cores fills its egress FIFO
    void'(queue_batch(1, 2, 12, SCOPE_DOMAIN1));
    while (cycle - stall_start < 500) begin
      @(negedge clk);
    end
    $display("[%0d] egress_stall: completions during the stall: cluster 0 %0d, 1 %0d, 2 %0d, 3 %0d", cycle,
             cluster_completions[0] - count_before[0], cluster_completions[1] - count_before[1],
             cluster_completions[2] - count_before[2], cluster_completions[3] - count_before[3]);
    if (cluster_completions[0] - count_before[0] < 4 || cluster_completions[1] - count_before[1] < 4
        || cluster_completions[3] - count_before[3] < 4) begin
      fail("egress_stall: other clusters' completions were held behind the stalled egress");
    end
    if (cluster_completions[2] != count_before[2]) begin
      fail("egress_stall: a completion left the stalled egress");
    end
    if (!batch_acked(held_key)) begin
      fail("egress_stall: the cluster 2 batch was not fully acked during the stall, so its held completion was not exercised");
    end
    egress_hold[2] = 0;
    wait_idle(5000, "egress_stall");
    sync_behind_stall();

    // stall each cluster in turn under random traffic
    ack_delay_min = 0;
    ack_delay_max = 40;
    for (int c = 0; c < CLUSTERS; c++) begin
      egress_hold[c] = 1;
      random_traffic(3, 6, 0, -1);
      wait_cycles(200);
      egress_hold[c] = 0;
      wait_idle(8000, $sformatf("egress_stall, cluster %0d", c));
    end

    // Stall cluster 1's egress in most cycles while its own completions and
    // everyone's multicast compete for output 1's last credits.
    ack_delay_max = 3;
    cluster_stall_percent[1] = 85;
    for (int i = 0; i < 40; i++) begin
      void'(queue_batch(i % 2 == 0 ? 1 : random_below(CLUSTERS), random_below(CORES_PER_CLUSTER),
                        random_range(1, 3), -1));
    end
    wait_idle(15000, "egress_stall, output 1 short of credits");
    cluster_stall_percent[1] = 0;
    check_counters("egress_stall");
  endtask

  task automatic run_config();
    logic [63:0] masks [4] = '{64'h0000_0000_0000_000F, 64'h00F0_0000_F000_0F00, 64'hFFFF_0000_0000_0000,
                              64'h8000_0001_0001_0000};
    logic [31:0] status;
    int waits;
    boot(40, masks);
    ack_delay_max = 10;

    // registers as written during rst_n
    expect_register(ADDRESS_CONTROL, 40, "CONTROL");
    for (int d = 0; d < 4; d++) begin
      expect_register(ADDRESS_DOMAIN + 12'(8 * d), masks[d][31:0], $sformatf("DOMAIN%0d_MASK_LO", d));
      expect_register(ADDRESS_DOMAIN + 12'(8 * d + 4), masks[d][63:32], $sformatf("DOMAIN%0d_MASK_HI", d));
    end

    // the first batches after reset use the masks written during it (R5)
    for (int d = 0; d < 4; d++) begin
      void'(queue_batch(d, 2 * d + 1, 3, int'(SCOPE_DOMAIN0) + d));
      void'(queue_batch((d + 1) % 4, 3 * d, 2, int'(SCOPE_DOMAIN0) + d));
    end
    wait_idle(3000, "config, masks from reset");

    // both halves of a mask back to back during traffic (R11)
    ack_delay_min = 5;
    ack_delay_max = 40;
    random_traffic(10, 8, 0, -1);
    wait_cycles(50);
    masks[0] = 64'h0000_00FF_FF00_0000;
    apb_write(ADDRESS_DOMAIN, masks[0][31:0], 0, waits);
    apb_write(ADDRESS_DOMAIN + 4, masks[0][63:32], 0, waits);
    if (waits == 0) begin
      fail("config: second of two back-to-back mask writes was not held");
    end
    $display("[%0d] config: second mask write held %0d pclk cycles", cycle, waits);
    masks[1] = 64'h1234_5678_9ABC_DEF0;
    apb_write(ADDRESS_DOMAIN + 12, masks[1][63:32], 0, waits);
    apb_write(ADDRESS_DOMAIN + 8, masks[1][31:0], 0, waits);
    apb_write(ADDRESS_CONTROL, 48, 0, waits);
    expect_register(ADDRESS_DOMAIN, masks[0][31:0], "DOMAIN0_MASK_LO");
    expect_register(ADDRESS_DOMAIN + 4, masks[0][63:32], "DOMAIN0_MASK_HI");
    expect_register(ADDRESS_DOMAIN + 8, masks[1][31:0], "DOMAIN1_MASK_LO");
    expect_register(ADDRESS_DOMAIN + 12, masks[1][63:32], "DOMAIN1_MASK_HI");
    expect_register(ADDRESS_CONTROL, 48, "CONTROL");
    wait_update_idle();
    wait_idle(10000, "config, writes in traffic");

    // after the update has landed only the new masks may be used
    for (int i = 0; i < 8; i++) begin
      void'(queue_batch(i % 4, i, 2, int'(SCOPE_DOMAIN0) + (i % 2)));
    end
    wait_idle(3000, "config, new masks");
    check_counters("config, snapshot");

    // address map rules
    apb_read(12'h0FC, status, 1);
    if (status !== 0) begin
      fail($sformatf("config: unmapped read gave %h", status));
    end
    apb_read(12'h00C, status, 1);
    apb_write(12'h0FC, 32'hDEAD_BEEF, 1, waits);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 1, waits);
    apb_write(ADDRESS_POSTS, 32'h1234, 1, waits);
    apb_write(ADDRESS_COMPLETIONS, 32'h1234, 1, waits);
    expect_register(ADDRESS_POSTS, count_posts, "POSTS after a write to it");
    expect_register(ADDRESS_CONTROL, 48, "CONTROL after writes elsewhere");

    // APB while the core domain is in reset
    assert_clk_reset();
    repeat (4) @(posedge pclk);
    apb_read(ADDRESS_STATUS, status, 0);
    if (status[1] !== 1'b1) begin
      fail($sformatf("config: STATUS %h while rst_n is held", status));
    end
    masks[2] = 64'h0000_0000_F0F0_F0F0;
    apb_write(ADDRESS_DOMAIN + 16, masks[2][31:0], 0, waits);
    if (waits != 0) begin
      fail($sformatf("config: write during rst_n waited %0d cycles", waits));
    end
    apb_write(ADDRESS_DOMAIN + 20, masks[2][63:32], 0, waits);
    apb_write(ADDRESS_SNAPSHOT, 0, 1, waits);
    expect_register(ADDRESS_DOMAIN + 16, masks[2][31:0], "DOMAIN2_MASK_LO during rst_n");
    expect_register(ADDRESS_CONTROL, 48, "CONTROL during rst_n");
    repeat (2) @(posedge pclk);
    release_clk_reset();
    $display("[%0d] config: rst_n released", cycle);
    wait_update_idle();

    // batches after the reset use the mask written during it
    for (int i = 0; i < 6; i++) begin
      void'(queue_batch(i % 4, 4 + i, 3, SCOPE_DOMAIN2));
    end
    wait_idle(3000, "config, after rst_n");
    check_counters("config, after rst_n");
  endtask

  // Post sixteen entries without a last flag on every core, so that every
  // batch closes by count.
  task automatic full_batches(input string what);
    int key;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        key = next_key++;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_post(c, k, make_entry(4'(random_below(16)), 4'h6, 16'(k), key, 20'(i)), 0);
        end
      end
    end
    wait_idle(20000, {what, ", full batches"});
  endtask

  // Cut a mask update with rst_n at each clk cycle from the pclk edge before
  // its APB write to the return of its acknowledgement, so that the reset
  // lands in every cycle of both crossings. A post on one core of each
  // cluster is presented through the reset and from the first clk cycle
  // after the release. The full update after the release copies the
  // counters as it lands, before ingress opens, so they must read zero
  // though the pclk bank held a snapshot of earlier traffic.
  task automatic reset_in_update_clk();
    logic [31:0] narrow;
    int domain;
    int probe;
    ingress_stall_percent = 0;
    ack_delay_min = 0;
    ack_delay_max = 5;
    write_register(ADDRESS_CONTROL, 32);
    for (int d = 0; d < 4; d++) begin
      write_register(ADDRESS_DOMAIN + 12'(8 * d + 4), '0);
    end
    wait_update_idle();
    for (int offset = 0; offset < 36; offset++) begin
      domain = offset % 4;
      narrow = (32'h3 << (offset % 30)) | 32'h1;
      probe = 16 * (offset % 4) + (offset * 7) % 16;

      // leave a snapshot of this traffic in the pclk bank
      void'(queue_batch(probe / 16, probe % 16, 2, SCOPE_CLUSTER));
      wait_core_idle(probe, 3000);
      write_register(ADDRESS_SNAPSHOT, 0);
      wait_update_idle();
      expect_register(ADDRESS_POSTS, count_posts, "POSTS before the cut");

      // write the mask, and assert rst_n offset clk cycles after the edge before it
      @(posedge pclk);
      #1.0;
      fork
        write_register(ADDRESS_DOMAIN + 12'(8 * domain), narrow, 1);
        begin
          repeat (offset) @(posedge clk);
          #0.2;
          assert_clk_reset();
          fork
            #80.0;
            begin
              repeat (RESET_GRACE_CYCLES + 1) @(posedge clk);
              for (int c = 0; c < CLUSTERS; c++) begin
                void'(queue_batch(c, probe % 16, 1, SCOPE_CLUSTER));
              end
            end
          join
        end
      join
      release_clk_reset();

      // check the counters and the mask after the full update
      wait_update_idle();
      expect_register(ADDRESS_POSTS, 0, "POSTS after rst_n");
      expect_register(ADDRESS_COMPLETIONS, 0, "COMPLETIONS after rst_n");
      expect_register(ADDRESS_DOMAIN + 12'(8 * domain), narrow, "mask after rst_n");
      wait_idle(3000, $sformatf("reset_clk, rst_n %0d clk cycles into an update, posts held through it", offset));
      void'(queue_batch(probe / 16, probe % 16, 2, int'(SCOPE_DOMAIN0) + domain));
      wait_core_idle(probe, 3000);
      $display("[%0d] reset_clk: rst_n %0d clk cycles into an update, first posts flushed, domain %0d mask %h",
               cycle, offset, domain, narrow);
    end
  endtask

  task automatic run_reset_clk();
    int waits;
    logic [31:0] status;
    boot(QUIET_CYCLES_DEFAULT, default_masks);
    ingress_interleave = 1;
    ingress_stall_percent = 20;
    ack_delay_min = 100;
    ack_delay_max = 200;

    // traffic with slow acks, and a batch on core 3 that the reset will cut
    random_traffic(12, 10, 0, -1);
    while (acks_waiting() < 100) begin
      @(negedge clk);
      if (cycle > 20000) begin
        fail("reset_clk: acks never piled up");
        break;
      end
    end
    void'(queue_batch(0, 3, 8, int'(SCOPE_ALL)));
    // Test for null in an if of its own, because a coverage build evaluates
    // every operand of a condition and would dereference the null handle.
    forever begin
      if (open_batch[3] != null) begin
        if (open_batch[3].entries.size() >= 5) begin
          break;
        end
      end
      @(negedge clk);
      if (cycle > 20000) begin
        fail("reset_clk: core 3 never had five entries of its batch in");
        break;
      end
    end
    ingress_hold[0] = 1;
    $display("[%0d] reset_clk: rst_n asserted with %0d batches in flight and %0d acks owed", cycle,
             batches_outstanding(), acks_waiting());
    assert_clk_reset();
    #80.0;
    ingress_hold[0] = 0;
    total_stale_acks = 0;
    release_clk_reset();

    // APB write in the first pclk cycle after release
    write_register(ADDRESS_CONTROL, 32'(QUIET_CYCLES_DEFAULT), 1);
    $display("[%0d] reset_clk: rst_n released after 80 ns", cycle);
    wait_update_idle();
    random_traffic(4, 8, 0, -1);
    wait_idle(20000, "reset_clk, cut batch");
    if (total_stale_acks == 0) begin
      fail("reset_clk: no ack outstanding across rst_n arrived after release");
    end
    $display("[%0d] reset_clk: %0d acks from before the reset were dropped", cycle, total_stale_acks);
    check_counters("reset_clk, first");

    // fill every queue to sixteen entries, which a queue that kept its count
    // across rst_n could not take without a stall that never ends, and close
    // each batch by count
    full_batches("reset_clk, first");

    // again with fast acks at a random point and length, posts still coming
    ack_delay_min = 0;
    ack_delay_max = 30;
    ingress_stall_percent = 70;
    random_traffic(10, 16, 10, -1);
    wait_cycles(60 + random_below(100));
    assert_clk_reset();
    #(80.0 + random_below(70));
    release_clk_reset();
    write_register(ADDRESS_DOMAIN, 32'hFFFF_FFFF, 1);
    $display("[%0d] reset_clk: second rst_n released", cycle);
    apb_read(ADDRESS_STATUS, status, 0);
    wait_update_idle();
    wait_idle(20000, "reset_clk, second");
    full_batches("reset_clk, second");
    check_counters("reset_clk, second");
    reset_in_update_clk();
    check_counters("reset_clk, updates cut");
  endtask

  // Cut a mask update with presetn at each clk cycle from the pclk edge
  // before its APB write to the return of its acknowledgement, while a
  // batch posts and completes in the clk domain. The first APB access after
  // each release starts in the first pclk cycle and must see the reset
  // values. The counter bank, cleared by presetn, must hold the model's
  // counts, that batch included, once the full update has returned.
  task automatic reset_in_update_apb();
    logic [31:0] narrow;
    logic [31:0] data;
    int domain;
    int probe;
    ingress_stall_percent = 0;
    ack_delay_min = 0;
    ack_delay_max = 5;
    for (int offset = 0; offset < 36; offset++) begin
      domain = offset % 4;
      narrow = (32'h5 << (offset % 29)) | 32'h8000_0000;
      probe = 16 * ((offset + 1) % 4) + (offset * 5) % 16;

      // write the mask, and assert presetn offset clk cycles after the edge before it
      @(posedge pclk);
      #1.0;
      fork
        write_register(ADDRESS_DOMAIN + 12'(8 * domain), narrow, 1);
        begin
          repeat (offset) @(posedge clk);
          #0.2;
          assert_apb_reset();
          #80.0;
        end
        begin
          repeat (offset + 10) @(posedge clk);
          void'(queue_batch(probe / 16, probe % 16, 1, SCOPE_CLUSTER));
          wait_core_idle(probe, 3000);
        end
      join

      // every third time, present a read of STATUS before the release, which
      // must wait through presetn
      if (offset % 3 == 2) begin
        apb_setup(ADDRESS_STATUS, 0, '0, 0);
      end
      @(posedge pclk);
      #0.2;
      release_apb_reset();

      // one access in the first pclk cycle after the release
      case (offset % 3)
        0: begin
          apb_setup(ADDRESS_CONTROL, 0, '0, 1);
          first_access_done(data);
          if (data !== 32'(QUIET_CYCLES_DEFAULT)) begin
            fail($sformatf("reset_apb: CONTROL read in the first pclk cycle after presetn gave %h", data));
          end
        end
        1: begin
          apb_setup(ADDRESS_DOMAIN + 12'(8 * domain), 0, '0, 1);
          first_access_done(data);
          if (data !== '1) begin
            fail($sformatf("reset_apb: DOMAIN%0d_MASK_LO read in the first pclk cycle after presetn gave %h",
                           domain, data));
          end
        end
        default: begin
          first_access_done(data);
        end
      endcase

      // the counters come back with the full update
      wait_update_idle();
      expect_register(ADDRESS_POSTS, count_posts, "POSTS after presetn");
      expect_register(ADDRESS_COMPLETIONS, count_completions, "COMPLETIONS after presetn");
      void'(queue_batch(probe / 16, probe % 16, 2, int'(SCOPE_DOMAIN0) + domain));
      wait_core_idle(probe, 3000);
      $display("[%0d] reset_apb: presetn %0d clk cycles into an update, domain %0d back to all ones", cycle,
               offset, domain);
    end
  endtask

  // Finish an access whose setup phase is already on the bus, within the
  // four synchronizer flops and the ready flop after presetn rises.
  // apb_pready during presetn is judged by its own check.
  task automatic first_access_done(output logic [31:0] data);
    int waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 5) begin
        fail("first APB access after presetn never completed");
        break;
      end
    end
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail("first APB access after presetn ended with pslverr");
    end
    apb_idle();
  endtask

  task automatic run_reset_apb();
    logic [63:0] narrow;
    int domain;
    int probe;
    boot(32, default_masks);
    ingress_interleave = 1;
    ingress_stall_percent = 85;
    ack_delay_max = 10;
    random_traffic(25, 6, 0, SCOPE_CLUSTER);

    // A narrow mask lands, then an all-ones write is cut by presetn at each
    // pclk cycle of its update. The mask in use must end up all ones.
    for (int offset = 0; offset < 12; offset++) begin
      domain = offset % 4;
      narrow = (64'h3 << (offset * 5)) | (64'h1 << (63 - offset));
      write_domain(domain, narrow);
      wait_update_idle();
      probe = 16 * (offset % 4) + offset;
      void'(queue_batch(probe / 16, probe % 16, 1, int'(SCOPE_DOMAIN0) + domain));
      wait_core_idle(probe, 3000);

      write_register(ADDRESS_DOMAIN + 12'(8 * domain), 32'hFFFF_FFFF);
      repeat (offset) @(posedge pclk);
      #0.3;
      assert_apb_reset();
      repeat (8) @(posedge pclk);
      #0.2;
      release_apb_reset();
      write_register(ADDRESS_CONTROL, 32, 1);
      expect_register(ADDRESS_DOMAIN + 12'(8 * domain + 4), '1, "mask HI after presetn");
      wait_update_idle();
      void'(queue_batch(probe / 16, probe % 16, 1, int'(SCOPE_DOMAIN0) + domain));
      wait_core_idle(probe, 3000);
      $display("[%0d] reset_apb: presetn %0d pclk cycles into an update, domain %0d back to all ones", cycle,
               offset, domain);
    end
    wait_idle(20000, "reset_apb");
    check_counters("reset_apb");
    reset_in_update_apb();
    check_counters("reset_apb, updates cut");
  endtask

  task automatic run_reset_both();
    int probe;
    boot(32, default_masks);
    ingress_interleave = 1;
    ingress_stall_percent = 50;
    ack_delay_max = 20;
    write_domain(1, 64'h0000_0F00_0000_00F0);
    wait_update_idle();
    random_traffic(20, 8, 10, -1);
    wait_cycles(200);

    // both together at the minimum length
    assert_clk_reset();
    assert_apb_reset();
    #80.0;
    release_clk_reset();
    release_apb_reset();
    write_register(ADDRESS_CONTROL, 32, 1);
    $display("[%0d] reset_both: both resets released together", cycle);
    wait_update_idle();

    // the first write landed, the mask is back to all ones in both domains
    expect_register(ADDRESS_CONTROL, 32, "CONTROL written in the first pclk cycle after both resets");
    expect_register(ADDRESS_DOMAIN + 8, '1, "DOMAIN1_MASK_LO after both resets");
    expect_register(ADDRESS_DOMAIN + 12, '1, "DOMAIN1_MASK_HI after both resets");
    probe = 16 * random_below(4) + random_below(16);
    void'(queue_batch(probe / 16, probe % 16, 2, SCOPE_DOMAIN1));
    wait_core_idle(probe, 3000);
    wait_cycles(300);

    // overlapping, rst_n first
    assert_clk_reset();
    #31.0;
    assert_apb_reset();
    #49.0;
    release_clk_reset();
    #31.0;
    release_apb_reset();
    write_register(ADDRESS_CONTROL, 32, 1);
    $display("[%0d] reset_both: overlapping resets, rst_n first", cycle);
    wait_update_idle();
    wait_cycles(300);

    // overlapping, presetn first
    assert_apb_reset();
    #23.0;
    assert_clk_reset();
    #57.0;
    release_apb_reset();
    #23.0;
    release_clk_reset();
    write_register(ADDRESS_CONTROL, 32, 1);
    $display("[%0d] reset_both: overlapping resets, presetn first", cycle);
    wait_update_idle();
    wait_idle(20000, "reset_both, overlapping");
    check_counters("reset_both, overlapping");

    // presetn cuts the full update that follows each rst_n release
    for (int offset = 0; offset < 8; offset++) begin
      random_traffic(2, 4, 0, -1);
      assert_clk_reset();
      #80.0;
      release_clk_reset();
      repeat (offset) @(posedge pclk);
      #0.4;
      assert_apb_reset();
      repeat (8) @(posedge pclk);
      #0.3;
      release_apb_reset();
      write_register(ADDRESS_CONTROL, 32, 1);
      probe = 16 * (offset % 4) + 2 * offset;
      void'(queue_batch(probe / 16, probe % 16, 2, SCOPE_DOMAIN3));
      wait_update_idle();
      wait_idle(4000, $sformatf("reset_both, presetn %0d pclk cycles after rst_n release", offset));
    end
    check_counters("reset_both");
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    logic [31:0] name_hash;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end

    // seed from +seed, else from the run's name
    name_hash = 32'h811C_9DC5;
    for (int i = 0; i < test_name.len(); i++) begin
      name_hash = (name_hash ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      seed_random(seed * 32'h9E37_79B1 ^ name_hash);
    end else begin
      seed = name_hash;
      seed_random(seed);
    end
    pclk_offset_ns = 0.37 + 0.001 * real'(random_below(9000));
    $display("[0] %s: seed %0d, clk period %0.3f ns, pclk offset %0.3f ns", test_name, seed, period_ns,
             pclk_offset_ns);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single_cluster": run_single_cluster();
      "random": run_random();
      "duplicates": run_duplicates();
      "full_queue": run_full_queue();
      "errors": run_errors();
      "egress_stall": run_egress_stall();
      "config": run_config();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// Known control outputs after reset

`timescale 1ns/1ps

module reset_tb;

  import tse_pkg::*;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RUN_PCLK_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] apb_prdata;
  logic [CLUSTERS-1:0] ingress_ready;
  logic [CLUSTERS-1:0] egress_valid;
  logic [CLUSTERS-1:0] ack_ready;

  tse_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .ingress0_valid (1'b0),
    .ingress0_ready (ingress_ready[0]),
    .ingress0_data  ('0),
    .egress0_valid  (egress_valid[0]),
    .egress0_ready  (1'b0),
    .egress0_data   (),
    .ack0_valid     (1'b0),
    .ack0_ready     (ack_ready[0]),
    .ack0_data      ('0),
    .ingress1_valid (1'b0),
    .ingress1_ready (ingress_ready[1]),
    .ingress1_data  ('0),
    .egress1_valid  (egress_valid[1]),
    .egress1_ready  (1'b0),
    .egress1_data   (),
    .ack1_valid     (1'b0),
    .ack1_ready     (ack_ready[1]),
    .ack1_data      ('0),
    .ingress2_valid (1'b0),
    .ingress2_ready (ingress_ready[2]),
    .ingress2_data  ('0),
    .egress2_valid  (egress_valid[2]),
    .egress2_ready  (1'b0),
    .egress2_data   (),
    .ack2_valid     (1'b0),
    .ack2_ready     (ack_ready[2]),
    .ack2_data      ('0),
    .ingress3_valid (1'b0),
    .ingress3_ready (ingress_ready[3]),
    .ingress3_data  ('0),
    .egress3_valid  (egress_valid[3]),
    .egress3_ready  (1'b0),
    .egress3_data   (),
    .ack3_valid     (1'b0),
    .ack3_ready     (ack_ready[3]),
    .ack3_data      ('0)
  );

  // Gather the control signals, ports first, then the links and partitions
  localparam int GROUPS = 24;
  logic [7:0] group_value [GROUPS];
  string      group_name [GROUPS];

  `define CONTROL(index, name, value) \
    assign group_value[index] = 8'(value); \
    initial group_name[index] = name;

  `CONTROL(0, "apb_pready", apb_pready)
  `CONTROL(1, "apb_pslverr", apb_pslverr)
  `CONTROL(2, "ingress_ready", ingress_ready)
  `CONTROL(3, "egress_valid", egress_valid)
  `CONTROL(4, "ack_ready", ack_ready)
  `CONTROL(5, "config_ingress_enable", dut.config_ingress_enable)
  `CONTROL(6, "config_quiet", dut.config_quiet)
  `CONTROL(7, "update_request", dut.update_request)
  `CONTROL(8, "update_ack", dut.update_ack)
  `CONTROL(9, "cluster_upload_request", dut.cluster_upload_request)
  `CONTROL(10, "cluster_upload_valid", dut.cluster_upload_valid)
  `CONTROL(11, "cluster_mcast_credit", dut.cluster_mcast_credit)
  `CONTROL(12, "cluster_ack_valid", dut.cluster_ack_valid)
  `CONTROL(13, "hub_upload_request", dut.hub_upload_request)
  `CONTROL(14, "hub_upload_valid", dut.hub_upload_valid)
  `CONTROL(15, "hub_mcast_credit", dut.hub_mcast_credit)
  `CONTROL(16, "hub_ack_valid", dut.hub_ack_valid)
  `CONTROL(17, "hub_upload_grant", dut.hub_upload_grant)
  `CONTROL(18, "hub_mcast_valid", dut.hub_mcast_valid)
  `CONTROL(19, "cluster_upload_grant", dut.cluster_upload_grant)
  `CONTROL(20, "cluster_mcast_valid", dut.cluster_mcast_valid)
  `CONTROL(21, "u_hub.event_completion", dut.u_hub.event_completion)
  `CONTROL(22, "u_cluster0..3 event_post, event_parity_error", {dut.u_cluster0.event_post,
      dut.u_cluster1.event_post, dut.u_cluster2.event_post, dut.u_cluster3.event_post,
      dut.u_cluster0.event_parity_error, dut.u_cluster1.event_parity_error,
      dut.u_cluster2.event_parity_error, dut.u_cluster3.event_parity_error})
  `CONTROL(23, "u_cluster0..3 event_duplicate, event_stray_acks != 0", {dut.u_cluster0.event_duplicate,
      dut.u_cluster1.event_duplicate, dut.u_cluster2.event_duplicate, dut.u_cluster3.event_duplicate,
      |dut.u_cluster0.event_stray_acks, |dut.u_cluster1.event_stray_acks,
      |dut.u_cluster2.event_stray_acks, |dut.u_cluster3.event_stray_acks})

  int  unknown_samples [GROUPS];
  real first_unknown [GROUPS];
  bit  checking = 1'b0;

  // Sample every group at each falling edge of either clock
  task automatic sample();
    for (int group = 0; group < GROUPS; group++) begin
      if ($isunknown(group_value[group])) begin
        if (unknown_samples[group] == 0) begin
          first_unknown[group] = $realtime;
        end
        unknown_samples[group]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  initial begin
    automatic int failures = 0;

    // Hold both resets for the minimum length, clocks running
    $display("reset: both resets low for %0d pclk cycles (%0.1f ns), every other input 0",
             RESET_PCLK_CYCLES, RESET_PCLK_CYCLES * PCLK_PERIOD);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    // Check from the last pclk edge in reset on, through the quiet time and
    // the first update
    checking = 1'b1;
    $display("reset: checking %0d control groups from %0.3f ns", GROUPS, $realtime);
    #(PCLK_PERIOD / 2);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);
    for (int cycle = 1; cycle <= RUN_PCLK_CYCLES; cycle++) begin
      @(posedge pclk);
      if (cycle % 100 == 0) begin
        $display("reset: %0d pclk cycles after release", cycle);
      end
    end
    checking = 1'b0;

    // Report each group
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_samples[group] == 0) begin
        $display("reset: PASS %s known", group_name[group]);
      end else begin
        failures++;
        $display("reset: FAIL %s unknown in %0d samples, first at %0.3f ns", group_name[group],
                 unknown_samples[group], first_unknown[group]);
      end
    end
    if (!dut.config_quiet && dut.config_ingress_enable) begin
      $display("reset: first update landed and the quiet time ended");
    end else begin
      failures++;
      $display("reset: FAIL the first update or the quiet time did not end within the run");
    end

    if (failures > 0) begin
      $error("reset: FAIL, %0d findings", failures);
    end else begin
      $display("reset: PASS, every control signal known after reset");
    end
    $finish;
  end

endmodule

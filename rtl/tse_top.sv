// Duiker-TSE top level

module tse_top
  import tse_pkg::*;
(
  // clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // mesh, cluster 0
  input  logic                       ingress0_valid,
  output logic                       ingress0_ready,
  input  logic [INGRESS_BITS-1:0]    ingress0_data,
  output logic                       egress0_valid,
  input  logic                       egress0_ready,
  output logic [EGRESS_BITS-1:0]     egress0_data,
  input  logic                       ack0_valid,
  output logic                       ack0_ready,
  input  logic [ACK_BITS-1:0]        ack0_data,

  // mesh, cluster 1
  input  logic                       ingress1_valid,
  output logic                       ingress1_ready,
  input  logic [INGRESS_BITS-1:0]    ingress1_data,
  output logic                       egress1_valid,
  input  logic                       egress1_ready,
  output logic [EGRESS_BITS-1:0]     egress1_data,
  input  logic                       ack1_valid,
  output logic                       ack1_ready,
  input  logic [ACK_BITS-1:0]        ack1_data,

  // mesh, cluster 2
  input  logic                       ingress2_valid,
  output logic                       ingress2_ready,
  input  logic [INGRESS_BITS-1:0]    ingress2_data,
  output logic                       egress2_valid,
  input  logic                       egress2_ready,
  output logic [EGRESS_BITS-1:0]     egress2_data,
  input  logic                       ack2_valid,
  output logic                       ack2_ready,
  input  logic [ACK_BITS-1:0]        ack2_data,

  // mesh, cluster 3
  input  logic                       ingress3_valid,
  output logic                       ingress3_ready,
  input  logic [INGRESS_BITS-1:0]    ingress3_data,
  output logic                       egress3_valid,
  input  logic                       egress3_ready,
  output logic [EGRESS_BITS-1:0]     egress3_data,
  input  logic                       ack3_valid,
  output logic                       ack3_ready,
  input  logic [ACK_BITS-1:0]        ack3_data
);

  // synchronized resets
  logic clk_rst_n;
  logic clk_presetn;
  logic pclk_rst_n;
  logic pclk_presetn;

  // update handshake
  logic                update_request;
  logic                update_ack;
  logic [15:0]         quiet_cycles;
  logic [4*CORES-1:0]  domain_mask;
  logic [5*32-1:0]     counter_values;
  logic [5*32-1:0]     counter_snapshot;

  // configuration
  logic                config_ingress_enable;
  logic                config_quiet;
  logic [4*CORES-1:0]  config_domain_mask;

  // links at the cluster pins
  logic [CLUSTERS-1:0]     cluster_upload_request;
  logic [CLUSTERS-1:0]     cluster_upload_grant;
  logic [CLUSTERS-1:0]     cluster_upload_valid;
  logic [UPLOAD_BITS-1:0]  cluster_upload_data [CLUSTERS];
  logic [CLUSTERS-1:0]     cluster_mcast_valid;
  logic [EGRESS_BITS-1:0]  cluster_mcast_data [CLUSTERS];
  logic [CLUSTERS-1:0]     cluster_mcast_credit;
  logic [CLUSTERS-1:0]     cluster_ack_valid;
  logic [ACK_BITS-1:0]     cluster_ack_data [CLUSTERS];

  // links at the hub pins
  logic [CLUSTERS-1:0]     hub_upload_request;
  logic [CLUSTERS-1:0]     hub_upload_grant;
  logic [CLUSTERS-1:0]     hub_upload_valid;
  logic [UPLOAD_BITS-1:0]  hub_upload_data [CLUSTERS];
  logic [CLUSTERS-1:0]     hub_mcast_valid;
  logic [EGRESS_BITS-1:0]  hub_mcast_data [CLUSTERS];
  logic [CLUSTERS-1:0]     hub_mcast_credit;
  logic [CLUSTERS-1:0]     hub_ack_valid;
  logic [ACK_BITS-1:0]     hub_ack_data [CLUSTERS];

  // events
  logic [CLUSTERS-1:0]     event_post;
  logic [CLUSTERS-1:0]     event_parity_error;
  logic [CLUSTERS-1:0]     event_duplicate;
  logic [5*CLUSTERS-1:0]   event_stray_acks;
  logic                    event_completion;

  // scan
  logic [CLUSTER_SCAN_CHAINS-1:0] cluster_scan_out [CLUSTERS];
  logic [HUB_SCAN_CHAINS-1:0]     hub_scan_out;
  logic                           unused_scan_in;

  // reset synchronizers
  tse_reset_sync u_rst_clk (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (clk_rst_n)
  );

  tse_reset_sync u_rst_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (pclk_rst_n)
  );

  tse_reset_sync u_preset_pclk (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (pclk_presetn)
  );

  tse_reset_sync u_preset_clk (
    .clk         (clk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (clk_presetn)
  );

  // APB registers, pclk half of the handshake
  tse_apb_regs u_apb (
    .pclk             (pclk),
    .presetn          (pclk_presetn),
    .core_rst_n       (pclk_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .update_request   (update_request),
    .update_ack       (update_ack),
    .quiet_cycles     (quiet_cycles),
    .domain_mask      (domain_mask),
    .counter_snapshot (counter_snapshot)
  );

  // clk half of the handshake
  tse_top_config u_config (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .presetn               (clk_presetn),
    .scan_en               (scan_en),
    .update_request        (update_request),
    .update_ack            (update_ack),
    .quiet_cycles          (quiet_cycles),
    .domain_mask           (domain_mask),
    .counter_values        (counter_values),
    .counter_snapshot      (counter_snapshot),
    .config_ingress_enable (config_ingress_enable),
    .config_quiet          (config_quiet),
    .config_domain_mask    (config_domain_mask)
  );

  tse_top_counters u_counters (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .event_post         (event_post),
    .event_parity_error (event_parity_error),
    .event_duplicate    (event_duplicate),
    .event_stray_acks   (event_stray_acks),
    .event_completion   (event_completion),
    .counter_values     (counter_values)
  );

  // stations, cluster to hub
  tse_station #(
    .VALID_BITS (4),
    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
  ) u_station_up0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({cluster_upload_request[0], cluster_upload_valid[0], cluster_mcast_credit[0], cluster_ack_valid[0]}),
    .data_in   ({cluster_upload_data[0], cluster_ack_data[0]}),
    .valid_out ({hub_upload_request[0], hub_upload_valid[0], hub_mcast_credit[0], hub_ack_valid[0]}),
    .data_out  ({hub_upload_data[0], hub_ack_data[0]})
  );

  tse_station #(
    .VALID_BITS (4),
    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
  ) u_station_up1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({cluster_upload_request[1], cluster_upload_valid[1], cluster_mcast_credit[1], cluster_ack_valid[1]}),
    .data_in   ({cluster_upload_data[1], cluster_ack_data[1]}),
    .valid_out ({hub_upload_request[1], hub_upload_valid[1], hub_mcast_credit[1], hub_ack_valid[1]}),
    .data_out  ({hub_upload_data[1], hub_ack_data[1]})
  );

  tse_station #(
    .VALID_BITS (4),
    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
  ) u_station_up2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({cluster_upload_request[2], cluster_upload_valid[2], cluster_mcast_credit[2], cluster_ack_valid[2]}),
    .data_in   ({cluster_upload_data[2], cluster_ack_data[2]}),
    .valid_out ({hub_upload_request[2], hub_upload_valid[2], hub_mcast_credit[2], hub_ack_valid[2]}),
    .data_out  ({hub_upload_data[2], hub_ack_data[2]})
  );

  tse_station #(
    .VALID_BITS (4),
    .DATA_BITS  (UPLOAD_BITS + ACK_BITS)
  ) u_station_up3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({cluster_upload_request[3], cluster_upload_valid[3], cluster_mcast_credit[3], cluster_ack_valid[3]}),
    .data_in   ({cluster_upload_data[3], cluster_ack_data[3]}),
    .valid_out ({hub_upload_request[3], hub_upload_valid[3], hub_mcast_credit[3], hub_ack_valid[3]}),
    .data_out  ({hub_upload_data[3], hub_ack_data[3]})
  );

  // stations, hub to cluster
  tse_station #(
    .VALID_BITS (2),
    .DATA_BITS  (EGRESS_BITS)
  ) u_station_down0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({hub_upload_grant[0], hub_mcast_valid[0]}),
    .data_in   (hub_mcast_data[0]),
    .valid_out ({cluster_upload_grant[0], cluster_mcast_valid[0]}),
    .data_out  (cluster_mcast_data[0])
  );

  tse_station #(
    .VALID_BITS (2),
    .DATA_BITS  (EGRESS_BITS)
  ) u_station_down1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({hub_upload_grant[1], hub_mcast_valid[1]}),
    .data_in   (hub_mcast_data[1]),
    .valid_out ({cluster_upload_grant[1], cluster_mcast_valid[1]}),
    .data_out  (cluster_mcast_data[1])
  );

  tse_station #(
    .VALID_BITS (2),
    .DATA_BITS  (EGRESS_BITS)
  ) u_station_down2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({hub_upload_grant[2], hub_mcast_valid[2]}),
    .data_in   (hub_mcast_data[2]),
    .valid_out ({cluster_upload_grant[2], cluster_mcast_valid[2]}),
    .data_out  (cluster_mcast_data[2])
  );

  tse_station #(
    .VALID_BITS (2),
    .DATA_BITS  (EGRESS_BITS)
  ) u_station_down3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  ({hub_upload_grant[3], hub_mcast_valid[3]}),
    .data_in   (hub_mcast_data[3]),
    .valid_out ({cluster_upload_grant[3], cluster_mcast_valid[3]}),
    .data_out  (cluster_mcast_data[3])
  );

  // partitions

  tse_cluster u_cluster0 (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[3:0]),
    .scan_out              (cluster_scan_out[0]),
    .ingress_valid         (ingress0_valid),
    .ingress_ready         (ingress0_ready),
    .ingress_data          (ingress0_data),
    .egress_valid          (egress0_valid),
    .egress_ready          (egress0_ready),
    .egress_data           (egress0_data),
    .ack_valid             (ack0_valid),
    .ack_ready             (ack0_ready),
    .ack_data              (ack0_data),
    .hub_upload_request    (cluster_upload_request[0]),
    .hub_upload_grant      (cluster_upload_grant[0]),
    .hub_upload_valid      (cluster_upload_valid[0]),
    .hub_upload_data       (cluster_upload_data[0]),
    .hub_mcast_valid       (cluster_mcast_valid[0]),
    .hub_mcast_data        (cluster_mcast_data[0]),
    .hub_mcast_credit      (cluster_mcast_credit[0]),
    .hub_ack_valid         (cluster_ack_valid[0]),
    .hub_ack_data          (cluster_ack_data[0]),
    .config_ingress_enable (config_ingress_enable),
    .config_quiet          (config_quiet),
    .event_post            (event_post[0]),
    .event_parity_error    (event_parity_error[0]),
    .event_duplicate       (event_duplicate[0]),
    .event_stray_acks      (event_stray_acks[4:0])
  );

  tse_cluster u_cluster1 (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[7:4]),
    .scan_out              (cluster_scan_out[1]),
    .ingress_valid         (ingress1_valid),
    .ingress_ready         (ingress1_ready),
    .ingress_data          (ingress1_data),
    .egress_valid          (egress1_valid),
    .egress_ready          (egress1_ready),
    .egress_data           (egress1_data),
    .ack_valid             (ack1_valid),
    .ack_ready             (ack1_ready),
    .ack_data              (ack1_data),
    .hub_upload_request    (cluster_upload_request[1]),
    .hub_upload_grant      (cluster_upload_grant[1]),
    .hub_upload_valid      (cluster_upload_valid[1]),
    .hub_upload_data       (cluster_upload_data[1]),
    .hub_mcast_valid       (cluster_mcast_valid[1]),
    .hub_mcast_data        (cluster_mcast_data[1]),
    .hub_mcast_credit      (cluster_mcast_credit[1]),
    .hub_ack_valid         (cluster_ack_valid[1]),
    .hub_ack_data          (cluster_ack_data[1]),
    .config_ingress_enable (config_ingress_enable),
    .config_quiet          (config_quiet),
    .event_post            (event_post[1]),
    .event_parity_error    (event_parity_error[1]),
    .event_duplicate       (event_duplicate[1]),
    .event_stray_acks      (event_stray_acks[9:5])
  );

  tse_cluster u_cluster2 (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[11:8]),
    .scan_out              (cluster_scan_out[2]),
    .ingress_valid         (ingress2_valid),
    .ingress_ready         (ingress2_ready),
    .ingress_data          (ingress2_data),
    .egress_valid          (egress2_valid),
    .egress_ready          (egress2_ready),
    .egress_data           (egress2_data),
    .ack_valid             (ack2_valid),
    .ack_ready             (ack2_ready),
    .ack_data              (ack2_data),
    .hub_upload_request    (cluster_upload_request[2]),
    .hub_upload_grant      (cluster_upload_grant[2]),
    .hub_upload_valid      (cluster_upload_valid[2]),
    .hub_upload_data       (cluster_upload_data[2]),
    .hub_mcast_valid       (cluster_mcast_valid[2]),
    .hub_mcast_data        (cluster_mcast_data[2]),
    .hub_mcast_credit      (cluster_mcast_credit[2]),
    .hub_ack_valid         (cluster_ack_valid[2]),
    .hub_ack_data          (cluster_ack_data[2]),
    .config_ingress_enable (config_ingress_enable),
    .config_quiet          (config_quiet),
    .event_post            (event_post[2]),
    .event_parity_error    (event_parity_error[2]),
    .event_duplicate       (event_duplicate[2]),
    .event_stray_acks      (event_stray_acks[14:10])
  );

  tse_cluster u_cluster3 (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[15:12]),
    .scan_out              (cluster_scan_out[3]),
    .ingress_valid         (ingress3_valid),
    .ingress_ready         (ingress3_ready),
    .ingress_data          (ingress3_data),
    .egress_valid          (egress3_valid),
    .egress_ready          (egress3_ready),
    .egress_data           (egress3_data),
    .ack_valid             (ack3_valid),
    .ack_ready             (ack3_ready),
    .ack_data              (ack3_data),
    .hub_upload_request    (cluster_upload_request[3]),
    .hub_upload_grant      (cluster_upload_grant[3]),
    .hub_upload_valid      (cluster_upload_valid[3]),
    .hub_upload_data       (cluster_upload_data[3]),
    .hub_mcast_valid       (cluster_mcast_valid[3]),
    .hub_mcast_data        (cluster_mcast_data[3]),
    .hub_mcast_credit      (cluster_mcast_credit[3]),
    .hub_ack_valid         (cluster_ack_valid[3]),
    .hub_ack_data          (cluster_ack_data[3]),
    .config_ingress_enable (config_ingress_enable),
    .config_quiet          (config_quiet),
    .event_post            (event_post[3]),
    .event_parity_error    (event_parity_error[3]),
    .event_duplicate       (event_duplicate[3]),
    .event_stray_acks      (event_stray_acks[19:15])
  );

  tse_hub u_hub (
    .clk                     (clk),
    .rst_n                   (clk_rst_n),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (scan_in[19:16]),
    .scan_out                (hub_scan_out),
    .cluster0_upload_request (hub_upload_request[0]),
    .cluster0_upload_grant   (hub_upload_grant[0]),
    .cluster0_upload_valid   (hub_upload_valid[0]),
    .cluster0_upload_data    (hub_upload_data[0]),
    .cluster0_mcast_valid    (hub_mcast_valid[0]),
    .cluster0_mcast_data     (hub_mcast_data[0]),
    .cluster0_mcast_credit   (hub_mcast_credit[0]),
    .cluster0_ack_valid      (hub_ack_valid[0]),
    .cluster0_ack_data       (hub_ack_data[0]),
    .cluster1_upload_request (hub_upload_request[1]),
    .cluster1_upload_grant   (hub_upload_grant[1]),
    .cluster1_upload_valid   (hub_upload_valid[1]),
    .cluster1_upload_data    (hub_upload_data[1]),
    .cluster1_mcast_valid    (hub_mcast_valid[1]),
    .cluster1_mcast_data     (hub_mcast_data[1]),
    .cluster1_mcast_credit   (hub_mcast_credit[1]),
    .cluster1_ack_valid      (hub_ack_valid[1]),
    .cluster1_ack_data       (hub_ack_data[1]),
    .cluster2_upload_request (hub_upload_request[2]),
    .cluster2_upload_grant   (hub_upload_grant[2]),
    .cluster2_upload_valid   (hub_upload_valid[2]),
    .cluster2_upload_data    (hub_upload_data[2]),
    .cluster2_mcast_valid    (hub_mcast_valid[2]),
    .cluster2_mcast_data     (hub_mcast_data[2]),
    .cluster2_mcast_credit   (hub_mcast_credit[2]),
    .cluster2_ack_valid      (hub_ack_valid[2]),
    .cluster2_ack_data       (hub_ack_data[2]),
    .cluster3_upload_request (hub_upload_request[3]),
    .cluster3_upload_grant   (hub_upload_grant[3]),
    .cluster3_upload_valid   (hub_upload_valid[3]),
    .cluster3_upload_data    (hub_upload_data[3]),
    .cluster3_mcast_valid    (hub_mcast_valid[3]),
    .cluster3_mcast_data     (hub_mcast_data[3]),
    .cluster3_mcast_credit   (hub_mcast_credit[3]),
    .cluster3_ack_valid      (hub_ack_valid[3]),
    .cluster3_ack_data       (hub_ack_data[3]),
    .config_domain_mask      (config_domain_mask),
    .config_quiet            (config_quiet),
    .event_completion        (event_completion)
  );

  // Pass the partition chains through and tie the top's own chains low
  // until they are stitched.
  assign scan_out = {4'b0000, hub_scan_out, cluster_scan_out[3], cluster_scan_out[2],
                     cluster_scan_out[1], cluster_scan_out[0]};
  assign unused_scan_in = ^scan_in[23:20];

endmodule

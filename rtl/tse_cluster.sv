// Queue cluster partition

module tse_cluster
  import tse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // scan
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]  scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]  scan_out,

  // mesh ingress
  input  logic                            ingress_valid,
  output logic                            ingress_ready,
  input  logic [INGRESS_BITS-1:0]         ingress_data,

  // mesh egress
  output logic                            egress_valid,
  input  logic                            egress_ready,
  output logic [EGRESS_BITS-1:0]          egress_data,

  // mesh acks
  input  logic                            ack_valid,
  output logic                            ack_ready,
  input  logic [ACK_BITS-1:0]             ack_data,

  // hub side
  output logic                            hub_upload_request,
  input  logic                            hub_upload_grant,
  output logic                            hub_upload_valid,
  output logic [UPLOAD_BITS-1:0]          hub_upload_data,
  input  logic                            hub_mcast_valid,
  input  logic [EGRESS_BITS-1:0]          hub_mcast_data,
  output logic                            hub_mcast_credit,
  output logic                            hub_ack_valid,
  output logic [ACK_BITS-1:0]             hub_ack_data,

  // configuration from the top
  input  logic                            config_ingress_enable,
  input  logic                            config_quiet,

  // event pulses
  output logic                            event_post,
  output logic                            event_parity_error,
  output logic                            event_duplicate,
  output logic [4:0]                      event_stray_acks
);

  logic                         rst_n_q;
  logic                         config_ingress_enable_q;
  logic                         config_quiet_q;

  logic                         post_valid;
  logic [3:0]                   post_core;
  logic                         post_last;
  logic [ENTRY_BITS-1:0]        post_entry;
  logic                         post_accept;

  logic                         read_valid;
  logic [3:0]                   read_core;
  logic                         read_last;
  logic                         read_first;
  logic [ENTRY_BITS-1:0]        read_entry;

  logic                         sync_valid;
  logic [TAG_BITS-1:0]          sync_tag;
  logic [CORES_PER_CLUSTER-1:0] sync_mask;

  // reset and configuration port flops
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      config_ingress_enable_q <= 1'b0;
      config_quiet_q <= 1'b1;
    end else begin
      config_ingress_enable_q <= config_ingress_enable;
      config_quiet_q <= config_quiet;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  tse_cluster_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .scan_en               (scan_en),
    .config_ingress_enable (config_ingress_enable_q),
    .ingress_valid         (ingress_valid),
    .ingress_ready         (ingress_ready),
    .ingress_data          (ingress_data),
    .post_valid            (post_valid),
    .post_core             (post_core),
    .post_last             (post_last),
    .post_entry            (post_entry),
    .post_accept           (post_accept),
    .event_post            (event_post),
    .event_parity_error    (event_parity_error)
  );

  tse_cluster_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .post_valid         (post_valid),
    .post_core          (post_core),
    .post_last          (post_last),
    .post_entry         (post_entry),
    .post_accept        (post_accept),
    .hub_upload_request (hub_upload_request),
    .hub_upload_grant   (hub_upload_grant),
    .read_valid         (read_valid),
    .read_core          (read_core),
    .read_last          (read_last),
    .read_first         (read_first),
    .read_entry         (read_entry)
  );

  tse_cluster_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_core        (read_core),
    .read_last        (read_last),
    .read_first       (read_first),
    .read_entry       (read_entry),
    .hub_upload_valid (hub_upload_valid),
    .hub_upload_data  (hub_upload_data),
    .event_duplicate  (event_duplicate)
  );

  tse_cluster_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .hub_mcast_valid  (hub_mcast_valid),
    .hub_mcast_data   (hub_mcast_data),
    .hub_mcast_credit (hub_mcast_credit),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_data      (egress_data),
    .sync_valid       (sync_valid),
    .sync_tag         (sync_tag),
    .sync_mask        (sync_mask)
  );

  tse_cluster_acks u_acks (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .config_quiet     (config_quiet_q),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready),
    .ack_data         (ack_data),
    .sync_valid       (sync_valid),
    .sync_tag         (sync_tag),
    .sync_mask        (sync_mask),
    .hub_ack_valid    (hub_ack_valid),
    .hub_ack_data     (hub_ack_data),
    .event_stray_acks (event_stray_acks)
  );

endmodule

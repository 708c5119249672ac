// Batch hub partition

module tse_hub
  import tse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [HUB_SCAN_CHAINS-1:0] scan_in,
  output logic [HUB_SCAN_CHAINS-1:0] scan_out,

  // cluster 0
  input  logic                       cluster0_upload_request,
  output logic                       cluster0_upload_grant,
  input  logic                       cluster0_upload_valid,
  input  logic [UPLOAD_BITS-1:0]     cluster0_upload_data,
  output logic                       cluster0_mcast_valid,
  output logic [EGRESS_BITS-1:0]     cluster0_mcast_data,
  input  logic                       cluster0_mcast_credit,
  input  logic                       cluster0_ack_valid,
  input  logic [ACK_BITS-1:0]        cluster0_ack_data,

  // cluster 1
  input  logic                       cluster1_upload_request,
  output logic                       cluster1_upload_grant,
  input  logic                       cluster1_upload_valid,
  input  logic [UPLOAD_BITS-1:0]     cluster1_upload_data,
  output logic                       cluster1_mcast_valid,
  output logic [EGRESS_BITS-1:0]     cluster1_mcast_data,
  input  logic                       cluster1_mcast_credit,
  input  logic                       cluster1_ack_valid,
  input  logic [ACK_BITS-1:0]        cluster1_ack_data,

  // cluster 2
  input  logic                       cluster2_upload_request,
  output logic                       cluster2_upload_grant,
  input  logic                       cluster2_upload_valid,
  input  logic [UPLOAD_BITS-1:0]     cluster2_upload_data,
  output logic                       cluster2_mcast_valid,
  output logic [EGRESS_BITS-1:0]     cluster2_mcast_data,
  input  logic                       cluster2_mcast_credit,
  input  logic                       cluster2_ack_valid,
  input  logic [ACK_BITS-1:0]        cluster2_ack_data,

  // cluster 3
  input  logic                       cluster3_upload_request,
  output logic                       cluster3_upload_grant,
  input  logic                       cluster3_upload_valid,
  input  logic [UPLOAD_BITS-1:0]     cluster3_upload_data,
  output logic                       cluster3_mcast_valid,
  output logic [EGRESS_BITS-1:0]     cluster3_mcast_data,
  input  logic                       cluster3_mcast_credit,
  input  logic                       cluster3_ack_valid,
  input  logic [ACK_BITS-1:0]        cluster3_ack_data,
  // configuration from the top
  input  logic [4*CORES-1:0]         config_domain_mask,
  input  logic                       config_quiet,

  // event pulses
  output logic                       event_completion
);

  // register the inputs at the port
  logic                   reset_n;
  logic [CLUSTERS-1:0]    request_q;
  logic [CLUSTERS-1:0]    upload_valid_q;
  logic [UPLOAD_BITS-1:0] upload_data_q [CLUSTERS];
  logic [CLUSTERS-1:0]    credit_q;
  logic [CLUSTERS-1:0]    ack_valid_q;
  logic [ACK_BITS-1:0]    ack_data_q [CLUSTERS];
  logic [4*CORES-1:0]     domain_mask_q;
  logic                   quiet_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= '0;
      upload_valid_q <= '0;
      credit_q <= '0;
      ack_valid_q <= '0;
      quiet_q <= 1'b1;
    end else begin
      request_q <= {cluster3_upload_request, cluster2_upload_request, cluster1_upload_request, cluster0_upload_request};
      upload_valid_q <= {cluster3_upload_valid, cluster2_upload_valid, cluster1_upload_valid, cluster0_upload_valid};
      credit_q <= {cluster3_mcast_credit, cluster2_mcast_credit, cluster1_mcast_credit, cluster0_mcast_credit};
      ack_valid_q <= {cluster3_ack_valid, cluster2_ack_valid, cluster1_ack_valid, cluster0_ack_valid};
      quiet_q <= config_quiet;
    end
  end

  always_ff @(posedge clk) begin
    upload_data_q[0] <= cluster0_upload_data;
    upload_data_q[1] <= cluster1_upload_data;
    upload_data_q[2] <= cluster2_upload_data;
    upload_data_q[3] <= cluster3_upload_data;
    ack_data_q[0] <= cluster0_ack_data;
    ack_data_q[1] <= cluster1_ack_data;
    ack_data_q[2] <= cluster2_ack_data;
    ack_data_q[3] <= cluster3_ack_data;
    domain_mask_q <= config_domain_mask;
  end

  // upload ports and batch slots
  logic [CLUSTERS-1:0]   grant;
  logic [1:0]            write_enable;
  logic [6:0]            write_address [2];
  logic [ENTRY_BITS-1:0] write_data [2];
  logic                  release_valid;
  logic [3:0]            release_slot;
  logic                  head_valid;
  logic [3:0]            head_slot;
  logic [3:0]            head_last_index;
  logic [5:0]            head_originator;
  logic                  head_pop;

  tse_hub_upload u_upload (
    .clk             (clk),
    .reset_n         (reset_n),
    .request         (request_q),
    .upload_valid    (upload_valid_q),
    .upload_data     (upload_data_q),
    .grant           (grant),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_last_index (head_last_index),
    .head_originator (head_originator),
    .head_pop        (head_pop)
  );

  // batch SRAM banks
  logic [1:0]            read_enable;
  logic [6:0]            read_address;
  logic [ENTRY_BITS-1:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tse_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  // multicast
  logic [BATCHES_IN_FLIGHT-1:0] in_flight;
  logic                         alloc_valid;
  logic [TAG_BITS-1:0]          alloc_tag;
  logic [5:0]                   alloc_originator;
  logic                         flit_valid;
  logic                         flit_sync;
  logic [TAG_BITS-1:0]          flit_tag;
  logic [ENTRY_BITS-1:0]        flit_entry;
  logic [CORES-1:0]             flit_targets;
  logic                         flit_taken;

  tse_hub_mcast u_mcast (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .config_quiet       (quiet_q),
    .config_domain_mask (domain_mask_q),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_last_index    (head_last_index),
    .head_originator    (head_originator),
    .head_pop           (head_pop),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .in_flight          (in_flight),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_originator   (alloc_originator),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .flit_valid         (flit_valid),
    .flit_sync          (flit_sync),
    .flit_tag           (flit_tag),
    .flit_entry         (flit_entry),
    .flit_targets       (flit_targets),
    .flit_taken         (flit_taken)
  );

  // retire
  logic [CLUSTERS-1:0] credit_ok;
  logic                completion_valid;
  logic [TAG_BITS-1:0] completion_tag;
  logic [3:0]          completion_core;
  logic [CLUSTERS-1:0] completion_cluster;

  tse_hub_retire u_retire (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .ack_valid             (ack_valid_q),
    .ack_data              (ack_data_q),
    .alloc_valid           (alloc_valid),
    .alloc_tag             (alloc_tag),
    .alloc_originator      (alloc_originator),
    .in_flight             (in_flight),
    .target_valid          (flit_taken & ~flit_sync),
    .target_tag            (flit_tag),
    .target_set            (flit_targets),
    .sync_valid            (flit_taken & flit_sync),
    .sync_tag              (flit_tag),
    .credit_ok             (credit_ok),
    .completion_valid      (completion_valid),
    .completion_tag        (completion_tag),
    .completion_core       (completion_core),
    .completion_cluster    (completion_cluster)
  );

  // output registers
  logic [CLUSTERS-1:0]    mcast_valid;
  logic [EGRESS_BITS-1:0] mcast_data [CLUSTERS];

  tse_hub_output u_output (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .credit_return         (credit_q),
    .flit_valid            (flit_valid),
    .flit_sync             (flit_sync),
    .flit_tag              (flit_tag),
    .flit_entry            (flit_entry),
    .flit_targets          (flit_targets),
    .flit_taken            (flit_taken),
    .completion_valid      (completion_valid),
    .completion_tag        (completion_tag),
    .completion_core       (completion_core),
    .completion_cluster    (completion_cluster),
    .credit_ok             (credit_ok),
    .mcast_valid           (mcast_valid),
    .mcast_data            (mcast_data),
    .event_completion      (event_completion)
  );

  // drive the partition outputs
  assign cluster0_upload_grant = grant[0];
  assign cluster1_upload_grant = grant[1];
  assign cluster2_upload_grant = grant[2];
  assign cluster3_upload_grant = grant[3];
  assign cluster0_mcast_valid = mcast_valid[0];
  assign cluster1_mcast_valid = mcast_valid[1];
  assign cluster2_mcast_valid = mcast_valid[2];
  assign cluster3_mcast_valid = mcast_valid[3];
  assign cluster0_mcast_data = mcast_data[0];
  assign cluster1_mcast_data = mcast_data[1];
  assign cluster2_mcast_data = mcast_data[2];
  assign cluster3_mcast_data = mcast_data[3];

  // tie off scan until the chains are stitched
  // The scan mode and scan inputs are unread inside the partition.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = scan_mode | (|scan_in);

endmodule

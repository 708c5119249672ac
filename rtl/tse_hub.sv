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

endmodule

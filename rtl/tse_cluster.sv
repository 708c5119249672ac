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

endmodule

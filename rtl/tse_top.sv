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

endmodule

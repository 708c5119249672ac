// Duiker-TSE shared definitions

package tse_pkg;

  // sizing
  localparam int BATCHES_IN_FLIGHT = 24;
  localparam int TAG_BITS = 5;
  localparam int CLUSTERS = 4;
  localparam int CORES_PER_CLUSTER = 16;
  localparam int CORES = CLUSTERS * CORES_PER_CLUSTER;
  localparam int QUEUE_DEPTH = 16;
  localparam int BATCH_SLOTS = 16;
  localparam int SLOTS_PER_BANK = 8;
  localparam int EGRESS_FIFO_DEPTH = 10;
  localparam int MCAST_CREDITS = EGRESS_FIFO_DEPTH;

  // scan chains per level
  localparam int CLUSTER_SCAN_CHAINS = 4;
  localparam int HUB_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 3;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = CLUSTERS * CLUSTER_SCAN_CHAINS + HUB_SCAN_CHAINS
                                   + TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

  // flit widths
  localparam int ENTRY_BITS = 64;
  localparam int INGRESS_BITS = 80;
  localparam int UPLOAD_BITS = 69;
  localparam int EGRESS_BITS = 96;
  localparam int ACK_BITS = 96;

  // entry fields
  localparam int ENTRY_PAGE_LSB = 0;
  localparam int ENTRY_ASID_LSB = 40;
  localparam int ENTRY_SIZE_LSB = 56;
  localparam int ENTRY_SCOPE_LSB = 60;

  // scope codes; any other code targets every core
  localparam logic [3:0] SCOPE_ALL = 4'h0;
  localparam logic [3:0] SCOPE_CLUSTER = 4'h1;
  localparam logic [3:0] SCOPE_DOMAIN0 = 4'h2;
  localparam logic [3:0] SCOPE_DOMAIN1 = 4'h3;
  localparam logic [3:0] SCOPE_DOMAIN2 = 4'h4;
  localparam logic [3:0] SCOPE_DOMAIN3 = 4'h5;

  // size code that invalidates every page of every ASID
  localparam logic [3:0] SIZE_ALL_PAGES = 4'hF;
  localparam logic [63:0] FLUSH_ALL_ENTRY = {SCOPE_ALL, SIZE_ALL_PAGES, 16'h0000, 40'h00_0000_0000};

  // ingress flit fields
  localparam int INGRESS_CORE_LSB = 64;
  localparam int INGRESS_LAST_BIT = 68;
  localparam int INGRESS_PARITY_LSB = 69;

  // upload flit fields (cluster to hub)
  localparam int UPLOAD_CORE_LSB = 64;
  localparam int UPLOAD_LAST_BIT = 68;

  // egress flit fields (hub to cluster to mesh)
  localparam int EGRESS_CPL_TAG_LSB = 0;
  localparam int EGRESS_CPL_CORE_LSB = 5;
  localparam int EGRESS_CPL_VALID_BIT = 9;
  localparam int EGRESS_ENTRY_LSB = 10;
  localparam int EGRESS_TAG_LSB = 74;
  localparam int EGRESS_SYNC_BIT = 79;
  localparam int EGRESS_MASK_LSB = 80;

  // ack flit: core k has its tag at [6k+4:6k] and its valid at 6k+5
  localparam int ACK_LANE_BITS = 6;

  // configuration defaults
  localparam logic [15:0] QUIET_CYCLES_DEFAULT = 16'd512;

endpackage

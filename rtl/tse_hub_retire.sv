// Batch retire unit

module tse_hub_retire
  import tse_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // acks from the four cluster ports
  input  logic [CLUSTERS-1:0]          ack_valid,
  input  logic [ACK_BITS-1:0]          ack_data [CLUSTERS],

  // tag allocation
  input  logic                         alloc_valid,
  input  logic [TAG_BITS-1:0]          alloc_tag,
  input  logic [5:0]                   alloc_originator,
  output logic [BATCHES_IN_FLIGHT-1:0] in_flight,

  // targets and sync as they leave for the clusters
  input  logic                         target_valid,
  input  logic [TAG_BITS-1:0]          target_tag,
  input  logic [CORES-1:0]             target_set,
  input  logic                         sync_valid,
  input  logic [TAG_BITS-1:0]          sync_tag,

  // a completion for cluster c can be sent next cycle
  input  logic [CLUSTERS-1:0]          credit_ok,

  // registered pick
  output logic                         completion_valid,
  output logic [TAG_BITS-1:0]          completion_tag,
  output logic [3:0]                   completion_core,
  output logic [CLUSTERS-1:0]          completion_cluster
);

  localparam int TAGS = BATCHES_IN_FLIGHT;

  logic [TAGS-1:0]     in_flight_q;
  logic [TAGS-1:0]     sync_sent_q;
  logic [TAGS-1:0]     pick_q;
  logic [5:0]          originator_q [TAGS];
  logic [CLUSTERS-1:0] cluster_q [TAGS];
  logic [TAGS-1:0]     older_q [TAGS];
  logic [TAGS-1:0]     blocker_q [TAGS];
  logic [CORES-1:0]    pending_q [TAGS];

  logic [TAGS-1:0]     alloc_select;
  logic [TAGS-1:0]     target_select;
  logic [TAGS-1:0]     sync_select;

  // decode tag selects
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      alloc_select[t] = alloc_valid & (alloc_tag == TAG_BITS'(t));
      target_select[t] = target_valid & (target_tag == TAG_BITS'(t));
      sync_select[t] = sync_valid & (sync_tag == TAG_BITS'(t));
    end
  end

  // decode ack lanes into clear vectors
  // Lanes with a tag of TAGS or above match no row and are ignored.
  logic [CORES-1:0] clear [TAGS];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
          clear[t][c*CORES_PER_CLUSTER+k] = ack_valid[c]
                                            & ack_data[c][ACK_LANE_BITS*k+TAG_BITS]
                                            & (ack_data[c][ACK_LANE_BITS*k +: TAG_BITS] == TAG_BITS'(t));
        end
      end
    end
  end

  // test remaining targets for zero
  logic [TAGS-1:0] drained;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      drained[t] = ~|(pending_q[t] & ~clear[t]);
    end
  end

  // qualify from state alone
  // These terms depend on registers only, so they settle while the ack
  // decode and the zero test are still in progress.
  logic [TAGS-1:0] blocked;
  logic [TAGS-1:0] credit_held;
  logic [TAGS-1:0] ready;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      blocked[t] = |(blocker_q[t] & in_flight_q);
      credit_held[t] = |(credit_ok & cluster_q[t]);
      ready[t] = in_flight_q[t] & sync_sent_q[t] & ~blocked[t] & credit_held[t];
    end
  end

  // pick the oldest eligible batch
  logic [TAGS-1:0] eligible;
  logic [TAGS-1:0] pick;

  always_comb begin
    eligible = ready & drained;
    for (int t = 0; t < TAGS; t++) begin
      pick[t] = eligible[t] & ~|(eligible & older_q[t]);
    end
  end

  // track tags in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_q <= '0;
      sync_sent_q <= '0;
      pick_q <= '0;
    end else begin
      in_flight_q <= (in_flight_q & ~pick) | alloc_select;
      sync_sent_q <= (sync_sent_q & ~alloc_select) | sync_select;
      pick_q <= pick;
    end
  end

  assign in_flight = in_flight_q;

  // pending vectors, one gated row per tag
  // A row clocks only while its tag is in flight. A row is always zero when
  // its tag completes, so allocation needs no clear.
  for (genvar t = 0; t < TAGS; t++) begin : g_pending
    logic             row_clk;
    logic [CORES-1:0] row_q;

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_flight_q[t] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        row_q <= '0;
      end else begin
        row_q <= (row_q & ~clear[t]) | (target_set & {CORES{target_select[t]}});
      end
    end

    assign pending_q[t] = row_q;
  end

  // order, originator and its cluster, written at allocation only
  // Row t of older_q lists the tags allocated before t, and row t of
  // blocker_q those of them with the same originator. Allocating tag a
  // clears column a everywhere, so a reused tag never inherits the order of
  // its previous batch.
  logic             alloc_clk;
  logic [TAGS-1:0]  same_originator;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      same_originator[t] = (originator_q[t] == alloc_originator);
    end
  end

  tse_clock_gate u_alloc_gate (
    .clk       (clk),
    .enable    (alloc_valid),
    .scan_en   (scan_en),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (alloc_select[t]) begin
        older_q[t] <= in_flight_q;
        blocker_q[t] <= in_flight_q & same_originator;
        originator_q[t] <= alloc_originator;
        cluster_q[t] <= CLUSTERS'(1) << alloc_originator[5:4];
      end else begin
        older_q[t] <= older_q[t] & ~alloc_select;
        blocker_q[t] <= blocker_q[t] & ~alloc_select;
      end
    end
  end

  // encode the registered pick
  // The cluster select comes straight from the one-hot pick, because it
  // feeds the credit check of the next pick.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      completion_cluster[c] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        completion_cluster[c] = completion_cluster[c] | (pick_q[t] & cluster_q[t][c]);
      end
    end
    completion_valid = |pick_q;
    completion_tag = '0;
    completion_core = '0;
    for (int t = 0; t < TAGS; t++) begin
      completion_tag = completion_tag | (TAG_BITS'(t) & {TAG_BITS{pick_q[t]}});
      completion_core = completion_core | (originator_q[t][3:0] & {4{pick_q[t]}});
    end
  end

  // check invariants
  logic [TAGS-1:0] alloc_row_busy;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      alloc_row_busy[t] = alloc_select[t] & (|pending_q[t]);
    end
  end

  // Arm the checks once reset has been held for several cycles. From a
  // random start state the registered reset chain, up to five flops deep,
  // can show a short false reset before the real one arrives.
  localparam int ARM_CYCLES = 7;
  int unsigned reset_cycles = 0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      if (reset_cycles >= ARM_CYCLES - 1) begin
        checks_armed <= 1'b1;
      end
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  one_completion: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    $onehot0(pick_q));

  alloc_tag_range: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    alloc_valid |-> (int'(alloc_tag) < TAGS));

  alloc_free_tag: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    alloc_valid |-> ((alloc_select & in_flight_q) == '0));

  alloc_row_clear: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    alloc_row_busy == '0);

  target_tag_live: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    target_valid |-> ((int'(target_tag) < TAGS) && ((target_select & in_flight_q) != '0)));

  sync_tag_live: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    sync_valid |-> ((int'(sync_tag) < TAGS) && ((sync_select & in_flight_q & ~sync_sent_q) != '0)));

endmodule

// Mesh stop agent for one cluster

module tse_mesh_agent
  import tse_pkg::*;
  import tse_ref_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    ingress_valid,
  input  logic                    ingress_ready,
  output logic [INGRESS_BITS-1:0] ingress_data,

  input  logic                    egress_valid,
  output logic                    egress_ready,
  input  logic [EGRESS_BITS-1:0]  egress_data,

  output logic                    ack_valid,
  input  logic                    ack_ready,
  output logic [ACK_BITS-1:0]     ack_data
);

  // ingress state
  int ingress_core = -1;
  int next_core;
  int sticky_core = -1;
  bit ingress_bad_parity;
  int ready_low_run;

  // egress state
  longint egress_first_cycle;
  bit egress_waiting;
  logic [EGRESS_BITS-1:0] egress_previous;

  // ack state
  ack_c ack_lane [CORES_PER_CLUSTER];

  initial begin
    ingress_valid = 0;
    ingress_data = '0;
    egress_ready = 0;
    ack_valid = 0;
    ack_data = '0;
  end

  // Drive junk on a data bus while its valid is low, because the design
  // must not read it then. The junk has its own generator, so the traffic
  // of a run does not change with it.
  function automatic logic [127:0] junk_bits();
    return {junk64(), junk64()};
  endfunction

  function automatic logic [7:0] even_parity(logic [63:0] entry);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) begin
      parity[i] = ^entry[8 * i +: 8];
    end
    return parity;
  endfunction

  function automatic logic [INGRESS_BITS-1:0] ingress_flit(int core, post_c item, bit bad_parity);
    logic [7:0] parity = even_parity(item.entry);
    logic [2:0] reserved = 3'(random_below(8));
    int flipped = random_below(8);
    if (bad_parity) begin
      parity[flipped] = ~parity[flipped];
    end
    return {reserved, parity, item.last, 4'(core), item.entry};
  endfunction

  // Pick the next core to post for: any core at random when interleaving,
  // else stay on one core until its batch is out.
  function automatic int pick_core();
    int start = random_below(CORES_PER_CLUSTER);
    int core;
    if (!ingress_interleave && sticky_core >= 0 && post_queue[CLUSTER][sticky_core].size() != 0) begin
      return sticky_core;
    end
    for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
      core = ingress_interleave ? (start + i) % CORES_PER_CLUSTER : (next_core + i) % CORES_PER_CLUSTER;
      if (post_queue[CLUSTER][core].size() != 0) begin
        return core;
      end
    end
    return -1;
  endfunction

  // ingress driver
  always @(posedge clk) begin
    post_c item;
    if (ingress_valid && ingress_ready && outputs_judged) begin
      item = post_queue[CLUSTER][ingress_core].pop_front();
      post(CLUSTER, ingress_core, item.entry, item.last, ingress_bad_parity);
      if (item.last) begin
        sticky_core = -1;
        next_core = (ingress_core + 1) % CORES_PER_CLUSTER;
      end else begin
        sticky_core = ingress_core;
      end
      ingress_core = -1;
    end

    if (ingress_valid && !ingress_ready) begin
      ready_low_run++;
      if (ready_low_run > ingress_stall_longest[CLUSTER]) begin
        ingress_stall_longest[CLUSTER] = ready_low_run;
      end
    end else begin
      ready_low_run = 0;
    end

    // Posts stay presented through rst_n; the design must not take them.
    if (ingress_hold[CLUSTER]) begin
      if (ingress_core < 0) begin
        ingress_valid <= 0;
        ingress_data <= INGRESS_BITS'(junk_bits());
      end
    end else if (ingress_core < 0) begin
      ingress_core = chance(ingress_stall_percent) ? -1 : pick_core();
      if (ingress_core >= 0) begin
        item = post_queue[CLUSTER][ingress_core][0];

        // The first post after rst_n is replaced anyway, so keep its parity good.
        ingress_bad_parity = item.bad_parity
                             && !first_post_pending[CLUSTER * CORES_PER_CLUSTER + ingress_core];
        ingress_data <= ingress_flit(ingress_core, item, ingress_bad_parity);
        ingress_valid <= 1;
      end else begin
        ingress_valid <= 0;
        ingress_data <= INGRESS_BITS'(junk_bits());
      end
    end
  end

  // egress monitor
  always @(posedge clk) begin
    instance_c owner;
    logic [15:0] mask;
    int tag;

    if (egress_valid && !egress_waiting) begin
      egress_first_cycle = cycle;
    end

    // check the hold rule on the previous stalled flit
    if (egress_waiting && !reset_checks && rst_n) begin
      if (!egress_valid) begin
        fail($sformatf("cluster %0d: egress_valid dropped while egress_ready was low", CLUSTER));
      end else if (egress_data != egress_previous) begin
        fail($sformatf("cluster %0d: egress data changed while egress_ready was low", CLUSTER));
      end
    end

    if (egress_valid && egress_ready) begin
      if (reset_checks) begin
        fail($sformatf("cluster %0d: egress transfer while rst_n holds the design", CLUSTER));
      end else begin
        owner = egress_flit(CLUSTER, egress_data, egress_first_cycle);
        if (owner != null) begin
          mask = egress_data[EGRESS_MASK_LSB +: 16];
          tag = int'(egress_data[EGRESS_TAG_LSB +: TAG_BITS]);
          for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
            if (mask[k]) begin
              queue_ack(CLUSTER, k, tag, owner, 0, random_range(ack_delay_min, ack_delay_max));
            end
          end
        end
      end
    end
    egress_waiting = egress_valid && !egress_ready;
    egress_previous = egress_data;

    // take no flit before the reset has acted
    if (egress_hold[CLUSTER] || !outputs_judged) begin
      egress_ready <= 0;
    end else begin
      egress_ready <= !chance(egress_stall_percent + cluster_stall_percent[CLUSTER]);
    end
  end

  // ack driver
  always @(posedge clk) begin
    logic [ACK_BITS-1:0] flit;
    bit any;

    if (ack_valid && ack_ready && outputs_judged) begin
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        if (ack_lane[k] != null) begin
          ack_taken(CLUSTER, k, ack_lane[k]);
          ack_lane[k] = null;
        end
      end
    end

    if (!(ack_valid && !ack_ready)) begin
      flit = '0;
      any = 0;
      for (int k = 0; k < CORES_PER_CLUSTER; k++) begin
        if (!ack_hold[CLUSTER] && ack_queue[CLUSTER][k].size() != 0 && ack_queue[CLUSTER][k][0].due <= cycle) begin
          ack_lane[k] = ack_queue[CLUSTER][k].pop_front();
          flit[ACK_LANE_BITS * k +: ACK_LANE_BITS] = {1'b1, 5'(ack_lane[k].tag)};
          any = 1;
        end
      end
      ack_valid <= any;
      ack_data <= any ? flit : ACK_BITS'(junk_bits());
    end
  end

  // Outputs are known once the first reset has acted.
  known_controls: assert property (@(posedge clk) disable iff (!outputs_judged)
                                   !$isunknown({ingress_ready, egress_valid, ack_ready}))
    else $error("cluster %0d: a ready or valid output is unknown", CLUSTER);

  known_egress: assert property (@(posedge clk) disable iff (!outputs_judged)
                                 egress_valid |-> !$isunknown(egress_data))
    else $error("cluster %0d: egress data unknown while valid", CLUSTER);

  // The ports must be clear by the fourth clk edge after rst_n falls: two
  // plain flops behind the reset synchronizer, the partition's port register
  // and the synchronous clear itself. Edges are counted only after the fall,
  // because a fall in the same time step as an edge may or may not be seen
  // by the design at that edge.
  localparam int RESET_CLEAR_EDGES = 4;
  realtime reset_fall_time;
  int reset_edges = -1;

  always @(negedge rst_n) begin
    if (outputs_judged) begin
      reset_fall_time = $realtime;
      reset_edges = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = -1;
    end else if (reset_edges >= 0 && $realtime > reset_fall_time) begin
      reset_edges++;
      if (reset_edges > RESET_CLEAR_EDGES && (ingress_ready || ack_ready || egress_valid)) begin
        fail($sformatf("cluster %0d: ingress_ready %b ack_ready %b egress_valid %b at clk edge %0d after rst_n fell",
                       CLUSTER, ingress_ready, ack_ready, egress_valid, reset_edges));
      end
    end
  end

  // Ingress stays closed until the first update after rst_n lands. That
  // update starts only after the pclk half has left reset through its four
  // synchronizer flops, so ingress_ready must stay low for 40 ns.
  localparam real FIRST_UPDATE_NS = 40.0;
  realtime release_time = -1.0;

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  always @(posedge clk) begin
    if (outputs_judged && rst_n && release_time >= 0 && $realtime - release_time < FIRST_UPDATE_NS
        && ingress_ready) begin
      fail($sformatf("cluster %0d: ingress_ready high %0.1f ns after rst_n release, before any update could land",
                     CLUSTER, $realtime - release_time));
    end
  end

  // ports held by rst_n
  always @(posedge clk) begin
    if (ack_ready_expected && rst_n && !ack_ready) begin
      fail($sformatf("cluster %0d: ack_ready low out of reset", CLUSTER));
    end
    if (reset_checks) begin
      if (ingress_ready) begin
        fail($sformatf("cluster %0d: ingress_ready high while rst_n holds the design", CLUSTER));
      end
      if (egress_valid) begin
        fail($sformatf("cluster %0d: egress_valid high while rst_n holds the design", CLUSTER));
      end
      if (ack_ready) begin
        fail($sformatf("cluster %0d: ack_ready high while rst_n holds the design", CLUSTER));
      end
    end
  end

endmodule

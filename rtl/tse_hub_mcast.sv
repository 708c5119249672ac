// Batch multicast pipeline

module tse_hub_mcast
  import tse_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // configuration, registered at the port
  input  logic                         config_quiet,
  input  logic [4*CORES-1:0]           config_domain_mask,

  // oldest waiting batch
  input  logic                         head_valid,
  input  logic [3:0]                   head_slot,
  input  logic [3:0]                   head_last_index,
  input  logic [5:0]                   head_originator,
  output logic                         head_pop,
  output logic                         release_valid,
  output logic [3:0]                   release_slot,

  // tags
  input  logic [BATCHES_IN_FLIGHT-1:0] in_flight,
  output logic                         alloc_valid,
  output logic [TAG_BITS-1:0]          alloc_tag,
  output logic [5:0]                   alloc_originator,

  // batch SRAM read ports
  output logic [1:0]                   read_enable,
  output logic [6:0]                   read_address,
  input  logic [ENTRY_BITS-1:0]        read_data [2],

  // flit offered to the outputs
  output logic                         flit_valid,
  output logic                         flit_sync,
  output logic [TAG_BITS-1:0]          flit_tag,
  output logic [ENTRY_BITS-1:0]        flit_entry,
  output logic [CORES-1:0]             flit_targets,
  input  logic                         flit_taken
);

  localparam int TAGS = BATCHES_IN_FLIGHT;

  // issue stage state
  logic                a_active_q;
  logic                a_sync_q;
  logic [3:0]          a_slot_q;
  logic [3:0]          a_last_index_q;
  logic [3:0]          a_index_q;
  logic [TAG_BITS-1:0] a_tag_q;
  logic [5:0]          a_originator_q;
  logic                a_alloc_q;

  // read data stage state
  logic                b_valid_q;
  logic                b_sync_q;
  logic                b_bank_q;
  logic [TAG_BITS-1:0] b_tag_q;
  logic [1:0]          b_cluster_q;

  // flit stage state
  logic                c_valid_q;
  logic                c_sync_q;
  logic [TAG_BITS-1:0] c_tag_q;
  logic [ENTRY_BITS-1:0] c_entry_q;
  logic [CORES-1:0]    c_targets_q;
  logic [CORES-1:0]    union_q;

  // advance the stages back to front
  logic c_ready;
  logic b_ready;
  logic a_issue;
  logic a_read;
  logic a_sync;
  logic c_load;

  assign c_ready = ~c_valid_q | flit_taken;
  assign b_ready = ~b_valid_q | c_ready;
  assign a_issue = a_active_q & b_ready;
  assign a_read = a_issue & ~a_sync_q;
  assign a_sync = a_issue & a_sync_q;
  assign c_load = b_valid_q & c_ready;

  // find the lowest free tag
  logic                free_any;
  logic [TAG_BITS-1:0] free_tag;

  always_comb begin
    free_any = ~&in_flight;
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!in_flight[t]) begin
        free_tag = TAG_BITS'(t);
      end
    end
  end

  // start the next batch as the previous one issues its sync
  // The retire unit records the tag one cycle after the start, from the
  // issue stage registers. No start can fall in that cycle, because every
  // batch holds the issue stage for at least two cycles.
  logic start;

  assign start = (~a_active_q | a_sync) & head_valid & ~config_quiet & free_any;
  assign head_pop = start;
  assign alloc_valid = a_alloc_q;
  assign alloc_tag = a_tag_q;
  assign alloc_originator = a_originator_q;
  assign release_valid = a_sync;
  assign release_slot = a_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_active_q <= 1'b0;
      a_sync_q <= 1'b0;
      a_slot_q <= '0;
      a_last_index_q <= '0;
      a_index_q <= '0;
      a_tag_q <= '0;
      a_originator_q <= '0;
    end else if (start) begin
      a_active_q <= 1'b1;
      a_sync_q <= 1'b0;
      a_slot_q <= head_slot;
      a_last_index_q <= head_last_index;
      a_index_q <= '0;
      a_tag_q <= free_tag;
      a_originator_q <= head_originator;
    end else if (a_sync) begin
      a_active_q <= 1'b0;
      a_sync_q <= 1'b0;
    end else if (a_read) begin
      if (a_index_q == a_last_index_q) begin
        a_sync_q <= 1'b1;
      end else begin
        a_index_q <= a_index_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_alloc_q <= 1'b0;
    end else begin
      a_alloc_q <= start;
    end
  end

  // read one entry a cycle
  assign read_enable[0] = a_read & ~a_slot_q[3];
  assign read_enable[1] = a_read & a_slot_q[3];
  assign read_address = {a_slot_q[2:0], a_index_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid_q <= 1'b0;
      b_sync_q <= 1'b0;
      b_bank_q <= 1'b0;
      b_tag_q <= '0;
      b_cluster_q <= '0;
    end else if (b_ready) begin
      b_valid_q <= a_issue;
      b_sync_q <= a_sync_q;
      b_bank_q <= a_slot_q[3];
      b_tag_q <= a_tag_q;
      b_cluster_q <= a_originator_q[5:4];
    end
  end

  // compute the target set of the entry
  // The SRAM holds its read word until the next read, so a stalled entry
  // stays valid on read_data.
  logic [ENTRY_BITS-1:0] entry;
  logic [3:0]            scope;
  logic [CORES-1:0]      targets;

  assign entry = read_data[b_bank_q];
  assign scope = entry[ENTRY_SCOPE_LSB +: 4];

  always_comb begin
    case (scope)
      SCOPE_CLUSTER: begin
        targets = '0;
        targets[b_cluster_q*CORES_PER_CLUSTER +: CORES_PER_CLUSTER] = '1;
      end
      SCOPE_DOMAIN0: targets = config_domain_mask[0*CORES +: CORES];
      SCOPE_DOMAIN1: targets = config_domain_mask[1*CORES +: CORES];
      SCOPE_DOMAIN2: targets = config_domain_mask[2*CORES +: CORES];
      SCOPE_DOMAIN3: targets = config_domain_mask[3*CORES +: CORES];
      default: targets = '1;
    endcase
  end

  // load the flit stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid_q <= 1'b0;
      c_sync_q <= 1'b0;
      c_tag_q <= '0;
    end else begin
      if (c_ready) begin
        c_valid_q <= b_valid_q;
      end
      if (c_load) begin
        c_sync_q <= b_sync_q;
        c_tag_q <= b_tag_q;
      end
    end
  end

  // entry, targets and union of the batch, gated on a load
  // The sync takes the union of all entries before it and clears it for the
  // next batch.
  logic flit_clk;

  tse_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (c_load | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!reset_n) begin
      c_entry_q <= '0;
      c_targets_q <= '0;
      union_q <= '0;
    end else if (b_sync_q) begin
      c_entry_q <= '0;
      c_targets_q <= union_q;
      union_q <= '0;
    end else begin
      c_entry_q <= entry;
      c_targets_q <= targets;
      union_q <= union_q | targets;
    end
  end

  assign flit_valid = c_valid_q;
  assign flit_sync = c_sync_q;
  assign flit_tag = c_tag_q;
  assign flit_entry = c_entry_q;
  assign flit_targets = c_targets_q;

  // check invariants
  a_flit_held: assert property (@(posedge clk) disable iff (!reset_n)
    (c_valid_q && !flit_taken) |=> (c_valid_q && $stable(c_entry_q) && $stable(c_targets_q) && $stable(c_tag_q)));

  a_taken_valid: assert property (@(posedge clk) disable iff (!reset_n)
    flit_taken |-> c_valid_q);

  a_start_spaced: assert property (@(posedge clk) disable iff (!reset_n)
    a_alloc_q |-> !start);

  a_union_empty_at_start: assert property (@(posedge clk) disable iff (!reset_n)
    (start && !a_active_q && !b_valid_q && !c_valid_q) |-> (union_q == '0));

endmodule

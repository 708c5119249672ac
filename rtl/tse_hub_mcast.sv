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
  logic                  issue_active_q;
  logic                  issue_sync_q;
  logic [3:0]            issue_slot_q;
  logic [3:0]            issue_last_index_q;
  logic [3:0]            issue_index_q;
  logic [TAG_BITS-1:0]   issue_tag_q;
  logic [5:0]            issue_originator_q;
  logic                  issue_alloc_q;

  // read data stage state
  logic                  data_valid_q;
  logic                  data_sync_q;
  logic                  data_bank_q;
  logic [TAG_BITS-1:0]   data_tag_q;
  logic [1:0]            data_cluster_q;

  // flit stage state
  logic                  flit_valid_q;
  logic                  flit_sync_q;
  logic [TAG_BITS-1:0]   flit_tag_q;
  logic [ENTRY_BITS-1:0] flit_entry_q;
  logic [CORES-1:0]      flit_targets_q;
  logic [CORES-1:0]      union_q;

  // advance the stages back to front
  logic flit_ready;
  logic data_ready;
  logic issue;
  logic issue_read;
  logic issue_sync;
  logic flit_load;

  assign flit_ready = ~flit_valid_q | flit_taken;
  assign data_ready = ~data_valid_q | flit_ready;
  assign issue = issue_active_q & data_ready;
  assign issue_read = issue & ~issue_sync_q;
  assign issue_sync = issue & issue_sync_q;
  assign flit_load = data_valid_q & flit_ready;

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

  assign start = (~issue_active_q | issue_sync) & head_valid & ~config_quiet & free_any;
  assign head_pop = start;
  assign alloc_valid = issue_alloc_q;
  assign alloc_tag = issue_tag_q;
  assign alloc_originator = issue_originator_q;
  assign release_valid = issue_sync;
  assign release_slot = issue_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active_q <= 1'b0;
      issue_sync_q <= 1'b0;
      issue_slot_q <= '0;
      issue_last_index_q <= '0;
      issue_index_q <= '0;
      issue_tag_q <= '0;
      issue_originator_q <= '0;
    end else if (start) begin
      issue_active_q <= 1'b1;
      issue_sync_q <= 1'b0;
      issue_slot_q <= head_slot;
      issue_last_index_q <= head_last_index;
      issue_index_q <= '0;
      issue_tag_q <= free_tag;
      issue_originator_q <= head_originator;
    end else if (issue_sync) begin
      issue_active_q <= 1'b0;
      issue_sync_q <= 1'b0;
    end else if (issue_read) begin
      if (issue_index_q == issue_last_index_q) begin
        issue_sync_q <= 1'b1;
      end else begin
        issue_index_q <= issue_index_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_alloc_q <= 1'b0;
    end else begin
      issue_alloc_q <= start;
    end
  end

  // read one entry a cycle
  assign read_enable[0] = issue_read & ~issue_slot_q[3];
  assign read_enable[1] = issue_read & issue_slot_q[3];
  assign read_address = {issue_slot_q[2:0], issue_index_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid_q <= 1'b0;
      data_sync_q <= 1'b0;
      data_bank_q <= 1'b0;
      data_tag_q <= '0;
      data_cluster_q <= '0;
    end else if (data_ready) begin
      data_valid_q <= issue;
      data_sync_q <= issue_sync_q;
      data_bank_q <= issue_slot_q[3];
      data_tag_q <= issue_tag_q;
      data_cluster_q <= issue_originator_q[5:4];
    end
  end

  // compute the target set of the entry
  // The SRAM holds its read word until the next read, so a stalled entry
  // stays valid on read_data.
  logic [ENTRY_BITS-1:0] entry;
  logic [3:0]            scope;
  logic [CORES-1:0]      targets;

  assign entry = read_data[data_bank_q];
  assign scope = entry[ENTRY_SCOPE_LSB +: 4];

  always_comb begin
    case (scope)
      SCOPE_CLUSTER: begin
        for (int c = 0; c < CLUSTERS; c++) begin
          targets[c*CORES_PER_CLUSTER +: CORES_PER_CLUSTER] = {CORES_PER_CLUSTER{data_cluster_q == 2'(c)}};
        end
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
      flit_valid_q <= 1'b0;
      flit_sync_q <= 1'b0;
      flit_tag_q <= '0;
    end else begin
      if (flit_ready) begin
        flit_valid_q <= data_valid_q;
      end
      if (flit_load) begin
        flit_sync_q <= data_sync_q;
        flit_tag_q <= data_tag_q;
      end
    end
  end

  // entry, targets and union of the batch, gated on a load
  // The sync takes the union of all entries before it and clears it for the
  // next batch.
  logic flit_clk;

  tse_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (flit_load | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!reset_n) begin
      flit_entry_q <= '0;
      flit_targets_q <= '0;
      union_q <= '0;
    end else if (data_sync_q) begin
      flit_entry_q <= '0;
      flit_targets_q <= union_q;
      union_q <= '0;
    end else begin
      flit_entry_q <= entry;
      flit_targets_q <= targets;
      union_q <= union_q | targets;
    end
  end

  assign flit_valid = flit_valid_q;
  assign flit_sync = flit_sync_q;
  assign flit_tag = flit_tag_q;
  assign flit_entry = flit_entry_q;
  assign flit_targets = flit_targets_q;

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

  // check invariants
  flit_held: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    (flit_valid_q && !flit_taken) |=> (flit_valid_q && $stable(flit_entry_q) && $stable(flit_targets_q) && $stable(flit_tag_q)));

  start_spaced: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    issue_alloc_q |-> !start);

  union_empty_at_start: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    (start && !issue_active_q && !data_valid_q && !flit_valid_q) |-> (union_q == '0));

endmodule

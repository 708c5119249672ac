// Cluster output registers and credits

module tse_hub_output
  import tse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // credit pulses, registered at the port
  input  logic [CLUSTERS-1:0]    credit_return,

  // flit from the multicast
  input  logic                   flit_valid,
  input  logic                   flit_sync,
  input  logic [TAG_BITS-1:0]    flit_tag,
  input  logic [ENTRY_BITS-1:0]  flit_entry,
  input  logic [CORES-1:0]       flit_targets,
  output logic                   flit_taken,

  // registered completion pick
  input  logic                   completion_valid,
  input  logic [TAG_BITS-1:0]    completion_tag,
  input  logic [3:0]             completion_core,
  input  logic [CLUSTERS-1:0]    completion_cluster,
  output logic [CLUSTERS-1:0]    credit_ok,

  // partition outputs
  output logic [CLUSTERS-1:0]    mcast_valid,
  output logic [EGRESS_BITS-1:0] mcast_data [CLUSTERS],
  output logic                   event_completion
);

  logic [3:0]          credits_q [CLUSTERS];
  logic [CLUSTERS-1:0] has_credit;
  logic [CLUSTERS-1:0] has_two_credits;
  logic [CLUSTERS-1:0] spend;

  // decide what each output register loads
  // An entry or sync needs a credit on every output. A completion joins
  // the flit on its own output, or goes alone on the credit that the retire
  // pick checked for it one cycle earlier.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      has_credit[c] = (credits_q[c] != 4'd0);
      has_two_credits[c] = (credits_q[c] > 4'd1);
    end
    flit_taken = flit_valid & (&has_credit);
    spend = {CLUSTERS{flit_taken}} | completion_cluster;
  end

  // offer credits to the retire pick
  // A pick spends its credit one cycle later, so it may take only a credit
  // that this cycle's loads leave over.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      credit_ok[c] = has_two_credits[c] | (has_credit[c] & ~spend[c]);
    end
  end

  // count credits per output
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!reset_n) begin
        credits_q[c] <= 4'(MCAST_CREDITS);
      end else begin
        credits_q[c] <= credits_q[c] - {3'd0, spend[c]} + {3'd0, credit_return[c]};
      end
    end
  end

  // load the output registers
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_output
    logic                   out_clk;
    logic                   valid_q;
    logic [EGRESS_BITS-1:0] data_q;
    logic [15:0]            mask;
    logic [EGRESS_BITS-1:0] flit;

    always_comb begin
      mask = flit_targets[c*CORES_PER_CLUSTER +: CORES_PER_CLUSTER];
      flit = '0;
      if (flit_taken) begin
        flit[EGRESS_MASK_LSB +: 16] = mask;
        flit[EGRESS_SYNC_BIT] = flit_sync;
        flit[EGRESS_TAG_LSB +: TAG_BITS] = flit_tag;
        flit[EGRESS_ENTRY_LSB +: ENTRY_BITS] = flit_entry;
      end
      if (completion_cluster[c]) begin
        flit[EGRESS_CPL_VALID_BIT] = 1'b1;
        flit[EGRESS_CPL_CORE_LSB +: 4] = completion_core;
        flit[EGRESS_CPL_TAG_LSB +: TAG_BITS] = completion_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= spend[c];
      end
    end

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (spend[c] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!reset_n) begin
        data_q <= '0;
      end else begin
        data_q <= flit;
      end
    end

    assign mcast_valid[c] = valid_q;
    assign mcast_data[c] = data_q;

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

    // check credit range
    credit_range: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      credits_q[c] <= 4'(MCAST_CREDITS));

    credit_not_negative: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      spend[c] |-> (credits_q[c] != 4'd0));

    credit_not_above: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      (credit_return[c] && !spend[c]) |-> (credits_q[c] != 4'(MCAST_CREDITS)));
  end

  // count completions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_completion <= 1'b0;
    end else begin
      event_completion <= completion_valid;
    end
  end

endmodule
